# Router markers over the global route's congestion
#
# Usage: python3 scripts/picture_markers.py --run RUN [--gcells TSV] [--markers RPT] [--png PNG]
#
# TSV is written by scripts/picture_data.py gcells from the globally routed
# database, and RPT is the detailed router's report of its last pass. The
# python must have the klayout module.

import argparse
import collections
import sys

from picture_canvas import Canvas, grouped, plain_name, shown_path
from route_markers import read_markers

# Upper bounds of the congestion classes and their colours
CLASSES = [
    (0.5, 0xeeeeee, "below 50%"),
    (0.6, 0xffffb2, "50 to 60%"),
    (0.7, 0xfed976, "60 to 70%"),
    (0.8, 0xfeb24c, "70 to 80%"),
    (0.9, 0xfd8d3c, "80 to 90%"),
    (1.0, 0xf03b20, "90 to 99%"),
    (None, 0x99000d, "100% (full)"),
]
MARKER_COLOURS = [0x000000, 0x1f4fff, 0x00d8ff, 0x00c000, 0xff00ff, 0x808080]
INSET_SCALE = 4.0


def read_gcells(path):
    die = None
    macros = []
    gcells = []
    layers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die" and len(fields) == 5:
                die = [float(value) for value in fields[1:]]
            elif fields[0] == "macro" and len(fields) == 7:
                macros.append((plain_name(fields[1]), [float(value) for value in fields[3:]]))
            elif fields[0] == "gcell" and len(fields) == 9:
                values = [float(value) for value in fields[1:]]
                shares = [used / total for used, total in ((values[4], values[5]), (values[6], values[7])) if total > 0]
                gcells.append((values[:4], max(shares)))
            elif fields[0] == "layers" and len(fields) == 3:
                layers[fields[1]] = fields[2].replace(",", ", ")
            else:
                sys.exit(f"picture_markers: {path}:{number}: unparsed line")
    if die is None or not gcells:
        sys.exit(f"picture_markers: {path} gives no die or no gcells")
    return die, macros, gcells, layers


def class_of(share):
    for number, (bound, colour, label) in enumerate(CLASSES):
        if bound is None or share < bound - 1e-9:
            return number
    return len(CLASSES) - 1


# Find the window of the given size that holds the most markers, on a 5 um grid
def busiest_window(markers, width, height):
    best = None
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for kind, layer, box in markers]
    for x, y in centres:
        left = 5.0 * round((x - width / 2) / 5.0)
        bottom = 5.0 * round((y - height / 2) / 5.0)
        count = sum(1 for cx, cy in centres if left <= cx <= left + width and bottom <= cy <= bottom + height)
        if best is None or count > best[0]:
            best = (count, left, bottom)
    return best[1], best[2], best[1] + width, best[2] + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--gcells", default="build/pictures/gcells.tsv")
    parser.add_argument("--database", default="build/flow/grt/kilgore_rfo.odb",
                        help="database that the gcells came from, for the caption")
    parser.add_argument("--markers", default="build/flow/route/route_drc.rpt")
    parser.add_argument("--window", help="inset as X0,Y0,X1,Y1 in um, by default around the most markers")
    parser.add_argument("--png")
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()
    png = arguments.png or f"runs/{arguments.run}_route_markers.png"

    die, macros, gcells, layers = read_gcells(arguments.gcells)
    markers = read_markers(arguments.markers)
    print(f"picture_markers: {len(gcells)} gcells, {len(markers)} markers in {arguments.markers}")
    if arguments.window:
        window = [float(value) for value in arguments.window.split(",")]
    elif markers:
        window = busiest_window(markers, 20.0, 25.0)
    else:
        window = None

    margin = 3.0
    canvas = Canvas(die[0] - margin, die[2] + margin, arguments.width)
    fills = [canvas.style(fill=colour) for bound, colour, label in CLASSES]
    grey = canvas.style(fill=0x606060)
    covered = canvas.style(fill=0xd4d4d4)
    black = canvas.style(fill=0x000000)
    kinds = [kind for kind, count in collections.Counter(kind for kind, layer, box in markers).most_common()]
    marker_frame = canvas.style(fill=0xffffff)
    marker_fills = {kind: canvas.style(fill=MARKER_COLOURS[number % len(MARKER_COLOURS)])
                    for number, kind in enumerate(kinds)}

    # Colour each gcell outside the macros by the share of tracks in use in its fuller direction
    def open_area(box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        return not any(macro[0] <= x <= macro[2] and macro[1] <= y <= macro[3] for name, macro in macros)

    gcells = [(box, share) for box, share in gcells if open_area(box)]
    counts = collections.Counter()
    for box, share in gcells:
        number = class_of(share)
        counts[number] += 1
        canvas.box(fills[number], *box)
    canvas.frame(black, *die, 0.3)
    for name, box in macros:
        canvas.box(covered, *box)
        canvas.frame(grey, *box, 0.3)

    # Mark each marker with a white-framed square around its centre. Markers
    # often lie on one spot, so each type is smaller than the one before and
    # drawn above it, and the frames lie below every square.
    def mark(kind, x, y, side, place):
        half = side * (1.0 - 0.22 * kinds.index(kind)) / 2
        border = 0.08 * side
        x0, y0 = place(x - half, y - half)
        x1, y1 = place(x + half, y + half)
        frame0, frame1 = place(x - half - border, y - half - border), place(x + half + border, y + half + border)
        canvas.box(marker_frame, *frame0, *frame1)
        canvas.box(marker_fills[kind], x0, y0, x1, y1)

    for kind, layer, box in markers:
        mark(kind, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 1.4, lambda x, y: (x, y))

    # Write the title above the die
    canvas.text(canvas.black, f"kilgore_rfo run {arguments.run}: router markers over global route congestion",
                die[0], die[3] + 3.0, 4.5, bold=True)

    # Draw the busiest window enlarged below the die
    size = 2.6
    y = die[1] - 6.0
    inset_right = die[0]
    inside = 0
    if window is not None:
        wx0, wy0, wx1, wy1 = window
        canvas.frame(black, wx0 - 0.5, wy0 - 0.5, wx1 + 0.5, wy1 + 0.5, 0.5)
        canvas.text(canvas.black, "inset", wx1 + 1.0, wy1, size, valign=0, bold=True)
        left = die[0] + 9.0
        top = y - 2.0
        bottom = top - (wy1 - wy0) * INSET_SCALE

        def place(x, y):
            return left + (x - wx0) * INSET_SCALE, bottom + (y - wy0) * INSET_SCALE

        def clipped(style, box):
            if box[0] < wx1 and box[2] > wx0 and box[1] < wy1 and box[3] > wy0:
                x0, y0 = place(max(box[0], wx0), max(box[1], wy0))
                x1, y1 = place(min(box[2], wx1), min(box[3], wy1))
                canvas.box(style, x0, y0, x1, y1)

        for box, share in gcells:
            clipped(fills[class_of(share)], box)
        for name, box in macros:
            clipped(covered, box)
        for kind, layer, box in markers:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if wx0 <= centre[0] <= wx1 and wy0 <= centre[1] <= wy1:
                mark(kind, *centre, 0.8, place)
                inside += 1
        right, top_right = place(wx1, wy1)
        canvas.frame(black, left - 0.4, bottom - 0.4, right + 0.4, top_right + 0.4, 0.4)

        # Label the edges every 5 um
        for tick in range(int(wx0), int(wx1) + 1, 5):
            canvas.text(canvas.black, f"{tick}", place(tick, wy0)[0], bottom - 1.2, 2.2, halign=1, valign=0)
        for tick in range(int(wy0), int(wy1) + 1, 5):
            canvas.text(canvas.black, f"{tick}", left - 1.2, place(wx0, tick)[1], 2.2, halign=2, valign=1)
        note = f"inset, x {wx0:g} to {wx1:g} um, y {wy0:g} to {wy1:g} um, enlarged {INSET_SCALE:g} times"
        canvas.text(canvas.black, note, left, bottom - 5.0, 2.2, valign=0)
        inset_right = right + 6.0

    # Write the legends and the caption beside the inset
    x = inset_right
    width = die[2] - x
    canvas.text(canvas.black, "Tracks in use", x, y, size, valign=0, bold=True)
    entries = [(fills[number], f"{label}, {grouped(counts[number])} gcells")
               for number, (bound, colour, label) in enumerate(CLASSES)]
    legend_bottom = canvas.legend(entries, x, y - 1.6 * size, 0.0, size, 1)
    column = x + width / 2
    canvas.text(canvas.black, f"Router markers ({len(markers)})", column, y, size, valign=0, bold=True)
    entries = [(marker_fills[kind], f"{kind}  {sum(1 for item in markers if item[0] == kind)}") for kind in kinds]
    marker_bottom = canvas.legend(entries, column, y - 1.6 * size, 0.0, size, 1)
    gcell_size = collections.Counter(round(box[2] - box[0], 3) for box, share in gcells).most_common(1)[0][0]
    fullest = max(share for box, share in gcells)
    caption = (f"Each {gcell_size:g} um gcell is coloured by the share of its routing tracks that the global route uses "
               "or that supply rails, straps and other blockages take, "
               f"from the gcell grid of {shown_path(arguments.database)}. "
               f"The horizontal ({layers.get('horizontal', '')}) and the vertical ({layers.get('vertical', '')}) "
               "layers are summed apart, and the fuller direction is shown. "
               f"The fullest gcell outside the macros is at {fullest * 100:.0f}%. "
               f"Squares are the markers that the detailed router left after its last pass "
               f"({shown_path(arguments.markers)}), by type, and markers on one spot nest inside each other"
               + (f". The inset holds {inside} of them." if window is not None else ".")
               + " Macros are filled grey and not rated, because their obstructions take most of their tracks."
               + " Drawn by scripts/picture_markers.py.")
    canvas.paragraph(canvas.black, caption, x, min(legend_bottom, marker_bottom) - 1.5, width, size)
    canvas.save(png, margin)


if __name__ == "__main__":
    main()
