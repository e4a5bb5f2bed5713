# Placement picture by unit
#
# Usage: python3 scripts/picture_placement.py --run RUN [--cells TSV] [--mark NAMES] [--marked WHAT] [--png PNG]
#        [--width PIXELS]
#
# TSV is written by scripts/picture_data.py cells from a placed or later
# database. NAMES lists the cells that a release adds, one a line, as
# scripts/picture_data.py added writes them, and WHAT names them in the
# legend and caption. The python must have the
# klayout module.

import argparse
import collections
import re
import sys

from picture_canvas import Canvas, grouped, hierarchy, plain_name, shown_path

COLLARS = "BIST collars"
TOP_LEVEL = "top level"
CLOCK_TREE = "clock tree"
REPAIR = "repair buffers"
COLOURS = {
    "u_filter": 0x008856,
    COLLARS: 0xf3c300,
    "u_tracker": 0xbe0032,
    "u_llc_if": 0xe68fac,
    "u_inval": 0x875692,
    "u_mesh_out": 0x882d17,
    "u_mesh_in": 0x0067a5,
    "u_resolve": 0x8fc1ee,
    "u_hint_queue": 0xf38400,
    "u_regs": 0x8db600,
    "u_issue": 0x00a0a0,
    "u_mbist": 0xf99379,
    TOP_LEVEL: 0xff00ff,
    CLOCK_TREE: 0x404040,
    REPAIR: 0xb4b4b4,
}
SPARE_COLOURS = [0x604e97, 0xc2b280, 0x654522, 0xdcd300, 0x2b3d26, 0xb3446c]
CLOCK_NAMES = re.compile(r"(clkbuf|clkload|delaybuf)")
REPAIR_NAMES = re.compile(r"(hold|wire|load_slew|input|output|rebuffer|split|clone|max_cap|max_length)\d+$")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL")
MARK_COLOUR = 0x00ffff
HALO_COLOUR = 0x000000


def classify(name, source):
    path = hierarchy(name)
    if CLOCK_NAMES.match(path[-1]):
        return CLOCK_TREE
    if source == "TIMING" and REPAIR_NAMES.match(path[-1]):
        return REPAIR
    if any("collar" in part for part in path[:-1]):
        return COLLARS
    if len(path) == 1:
        return TOP_LEVEL
    return path[0]


def read_names(path):
    try:
        with open(path) as handle:
            names = {plain_name(line.strip()) for line in handle if line.strip()}
    except OSError as error:
        sys.exit(f"picture_placement: {error}")
    if not names:
        sys.exit(f"picture_placement: {path} names no cell")
    return names


def read_cells(path, wanted=frozenset()):
    die = None
    macros = []
    cells = collections.defaultdict(list)
    found = {}
    physical = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die" and len(fields) == 5:
                die = [float(value) for value in fields[1:]]
            elif fields[0] == "macro" and len(fields) == 7:
                macros.append((plain_name(fields[1]), [float(value) for value in fields[3:]]))
            elif fields[0] == "cell" and len(fields) == 9:
                if fields[3] in PHYSICAL_TYPES:
                    physical += 1
                    continue
                cells[classify(fields[1], fields[4])].append([float(value) for value in fields[5:]])
                if wanted and plain_name(fields[1]) in wanted:
                    found[plain_name(fields[1])] = [float(value) for value in fields[5:]]
            else:
                sys.exit(f"picture_placement: {path}:{number}: unparsed line")
    if die is None or not cells:
        sys.exit(f"picture_placement: {path} gives no die or no cells")
    missing = sorted(wanted - set(found))
    if missing:
        sys.exit(f"picture_placement: {len(missing)} marked cells are not in {path}, the first {missing[0]}")
    return die, macros, cells, physical, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--cells", default="build/pictures/cells.tsv")
    parser.add_argument("--database", default="build/flow/final/kilgore_rfo.odb",
                        help="database that the cells came from, for the caption")
    parser.add_argument("--mark", help="file of cell names drawn on top, the cells that a release adds")
    parser.add_argument("--marked", default="ECO cells (release 1.1)", help="what the marked cells are, for the legend")
    parser.add_argument("--png")
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()
    png = arguments.png or f"runs/{arguments.run}_placement_units.png"

    wanted = read_names(arguments.mark) if arguments.mark else frozenset()
    die, macros, cells, physical, marked = read_cells(arguments.cells, wanted)
    total = sum(len(boxes) for boxes in cells.values())
    print(f"picture_placement: {total} cells in {len(cells)} groups, {len(macros)} macros")
    margin = 3.0
    canvas = Canvas(die[0] - margin, die[2] + margin, arguments.width)

    # Give each unit its own colour, and the buffers neutral ones
    spare = sorted(name for name in cells if name not in COLOURS)
    colours = dict(COLOURS)
    colours.update({name: SPARE_COLOURS[number % len(SPARE_COLOURS)] for number, name in enumerate(spare)})
    layers = {}
    for name in sorted(cells, key=lambda name: -len(cells[name])):
        layers[name] = canvas.style(fill=colours[name])
        for x0, y0, x1, y1 in cells[name]:
            canvas.box(layers[name], x0, y0, x1, y1)

    # Outline the die and the macros, and name the macros
    outline = canvas.style(fill=0x000000)
    canvas.frame(outline, *die, 0.3)
    for name, box in macros:
        canvas.frame(outline, *box, 0.3)
        canvas.label(canvas.black, name, box, 2.4)

    # Draw the marked cells on top, each grown by two pixels and over a halo
    # six pixels wide, so that a single cell still shows at the scale of the die
    title = f"kilgore_rfo run {arguments.run}: placement by unit"
    if marked:
        halo = canvas.style(fill=HALO_COLOUR)
        mark = canvas.style(fill=MARK_COLOUR)
        for x0, y0, x1, y1 in marked.values():
            spread = 6 * canvas.pixel
            canvas.box(halo, x0 - spread, y0 - spread, x1 + spread, y1 + spread)
            spread = 2 * canvas.pixel
            canvas.box(mark, x0 - spread, y0 - spread, x1 + spread, y1 + spread)
        title += f", {arguments.marked.split(' (')[0]} marked"
        print(f"picture_placement: {len(marked)} cells marked from {arguments.mark}")

    # Write the title above the die
    canvas.text(canvas.black, title, die[0], die[3] + 3.0, 4.5, bold=True)

    # Write the legend and the caption below the die
    size = 2.6
    entries = [(layers[name], f"{name}  {grouped(len(cells[name]))}") for name in layers]
    if marked:
        entries.append((mark, f"{arguments.marked}  {grouped(len(marked))}"))
    y = canvas.legend(entries, die[0], die[1] - 4.0, 64.0, size, 4)
    caption = (f"Standard cells of {shown_path(arguments.database)} ({grouped(total)}), "
               "coloured by unit (the first level of the instance name), with the cell count of each. "
               "BIST collars are shown apart from the unit that holds them. Clock tree buffers are dark grey, "
               "and the buffers that timing, hold and port repair added light grey. "
               f"Filler and tap cells ({grouped(physical)}) are not drawn. "
               "Macros are outlined in black with their instance names. ")
    if marked:
        caption += (f"The {grouped(len(marked))} cells named in {shown_path(arguments.mark)}, the {arguments.marked}, "
                    "are drawn again on top in cyan, grown by two pixels and with a black halo, "
                    "and are also counted in their units. ")
    caption += "Drawn by scripts/picture_placement.py."
    canvas.paragraph(canvas.black, caption, die[0], y - 1.5, die[2] - die[0], size)
    canvas.save(png, margin)


if __name__ == "__main__":
    main()
