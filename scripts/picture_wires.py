# Routed signal wires picture
#
# Usage: python3 scripts/picture_wires.py --run RUN [--def DEF] [--png PNG] [--width PIXELS]
#        python3 scripts/picture_wires.py --run RUN --mark NAMES [--nets NETS] [--margin UM] [--def DEF] [--png PNG]
#
# The supply nets are left out because the DEF reader is told not to make
# special wiring, so the M5 and M6 straps no longer hide the logic. With
# --mark the picture is a window around the cells that NAMES lists, one a
# line, and the wires of the nets that NETS lists are drawn over the other
# wires, which are greyed. The python must have the klayout module.

import argparse
import collections
import glob
import os
import sys

import klayout.db as kdb

from picture_canvas import Canvas, grouped, plain_name, shown_path

LAYER_COLOURS = {
    "M1": 0x808080,
    "M2": 0x2166ac,
    "M3": 0xd6604d,
    "M4": 0x1b9e3e,
    "M5": 0xe6ab02,
    "M6": 0x7b3294,
    "M7": 0x00c0e0,
    "M8": 0x000000,
    "M9": 0x000000,
}
MACRO_LEFS = ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64", "fakeram7_64x28")
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")
MARK_COLOUR = 0x00ffff
HALO_COLOUR = 0x000000
NET_COLOUR = 0xe00000


def read_def(path, platform, net_names=False):
    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    ) + [os.path.join(platform, "lef", name + ".lef") for name in MACRO_LEFS]
    lefdef.read_lef_with_def = False
    lefdef.produce_special_routing = False
    lefdef.produce_pins = False
    lefdef.produce_lef_pins = False
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.produce_labels = False
    lefdef.produce_lef_labels = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_cell_outlines = True
    lefdef.instance_property_name = "name"
    if net_names:
        lefdef.net_property_name = "net"
    layout = kdb.Layout()
    layout.read(path, options)
    return layout


def read_names(path, kind):
    try:
        with open(path) as handle:
            names = {plain_name(line.strip()) for line in handle if line.strip()}
    except OSError as error:
        sys.exit(f"picture_wires: {error}")
    if not names:
        sys.exit(f"picture_wires: {path} names no {kind}")
    return names


# Window around the marked cells, with the changed nets' wires over the
# other wires
def draw_marked(arguments, layout, top, die, macros, png):
    marked = read_names(arguments.mark, "cell")
    changed = read_names(arguments.nets, "net") if arguments.nets else set()

    # Find the marked cells and the other logic cells by instance name
    found = {}
    cells = []
    for inst in top.each_inst():
        if not inst.has_prop_id():
            continue
        name = plain_name(str(inst.property("name")))
        box = inst.dbbox()
        if name in marked:
            found[name] = box
        elif box.height() <= 5.0 and not inst.cell.name.startswith(PHYSICAL_CELLS):
            cells.append(box)
    missing = sorted(marked - set(found))
    if missing:
        sys.exit(f"picture_wires: {len(missing)} marked cells are not in {arguments.design}, the first {missing[0]}")
    bounds = kdb.DBox()
    for box in found.values():
        bounds += box
    window = bounds.enlarged(arguments.margin, arguments.margin) & die
    print(f"picture_wires: {len(found)} marked cells, window {window}")

    # Scale the text and the spacing with the window, as they are set for the whole die
    scale = window.width() / die.width()
    margin = 3.0 * scale
    canvas = Canvas(window.left - margin, window.right + margin, arguments.width, oversampling=3, line=2)
    frame = kdb.Region(window.to_itype(layout.dbu))

    def clipped(boxes):
        region = kdb.Region()
        for box in boxes:
            region.insert(box.to_itype(layout.dbu))
        return region & frame

    # Draw the other logic cells and the macros as the ground
    ground = canvas.style(fill=0xececec, frame=0xc8c8c8, width=1)
    canvas.top.shapes(ground).insert(clipped(box for box in cells if box.overlaps(window)))
    black = canvas.style(fill=0x000000)
    macro_frames = kdb.Region()
    for box in macros:
        if box.overlaps(window):
            outer = kdb.Region(box.to_itype(layout.dbu))
            inner = kdb.Region(box.enlarged(-0.4 * scale, -0.4 * scale).to_itype(layout.dbu))
            macro_frames += outer - inner
    canvas.top.shapes(black).insert(macro_frames & frame)

    # Split the wires in the window by net, and measure the changed nets' wires
    other_wires = kdb.Region()
    changed_wires = kdb.Region()
    routed = set()
    length = 0.0
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    for name in sorted((name for name in layers if name in LAYER_COLOURS), key=lambda name: int(name[1:])):
        for shape in top.shapes(layers[name]).each_touching(window):
            net = plain_name(str(shape.property("net") or ""))
            if net in changed:
                changed_wires.insert(shape.polygon)
                routed.add(net)
                box = shape.dbbox() & window
                length += max(box.width(), box.height())
            else:
                other_wires.insert(shape.polygon)
    print(f"picture_wires: {len(routed)} of {len(changed)} changed nets have wires in the window, {length:.1f} um")
    grey = canvas.style(fill=0xc4c4c4, width=1)
    canvas.top.shapes(grey).insert(other_wires & frame)

    # Draw the marked cells over a halo of six pixels, then the changed
    # nets' wires over them, each wire a pixel wide
    halo = canvas.style(fill=HALO_COLOUR)
    mark = canvas.style(fill=MARK_COLOUR)
    spread = 6 * canvas.pixel
    canvas.top.shapes(halo).insert(clipped(box.enlarged(spread, spread) for box in found.values()))
    canvas.top.shapes(mark).insert(clipped(found.values()))
    wires = canvas.style(fill=NET_COLOUR, width=3)
    canvas.top.shapes(wires).insert(changed_wires & frame)

    # Write the title, the legend and the caption
    size = 2.6 * scale
    canvas.text(canvas.black, f"kilgore_rfo run {arguments.run}: {arguments.marked} and changed nets",
                window.left, window.top + 3.0 * scale, 4.5 * scale, bold=True)
    entries = [(mark, f"{arguments.marked}  {grouped(len(found))}")]
    if changed:
        entries.append((wires, f"changed nets, {len(routed)} of {len(changed)} with wires here"))
    entries += [(grey, "other signal and clock wires"), (ground, "other logic cells")]
    y = canvas.legend(entries, window.left, window.bottom - 4.0 * scale, window.width() / 2, size, 2)
    caption = (f"Window of {shown_path(arguments.design)} from x {window.left:.1f} to {window.right:.1f} um "
               f"and y {window.bottom:.1f} to {window.top:.1f} um, the extent of the {grouped(len(found))} cells "
               f"named in {shown_path(arguments.mark)} with a margin of {arguments.margin:g} um. "
               "The marked cells are cyan with a black halo. ")
    if routed:
        caption += (f"The wires of the {grouped(len(changed))} nets named in {shown_path(arguments.nets)} are red "
                    f"and drawn over the cells, {length:,.0f} um of them in the window. ")
    elif changed:
        caption += (f"None of the {grouped(len(changed))} nets named in {shown_path(arguments.nets)} has a wire "
                    "in the window, as in a database that is placed and not yet routed. ")
    caption += ("Every other signal and clock wire is grey on every layer, and wires are clipped at the window. "
                "The supply nets, the vias and the filler, tap and decap cells are not drawn, and macros are "
                "outlined in black. Drawn by scripts/picture_wires.py.")
    canvas.paragraph(canvas.black, caption, window.left, y - 1.5 * scale, window.width(), size)
    canvas.save(png, margin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="design", default="build/flow/final/kilgore_rfo.def")
    parser.add_argument("--platform",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--mark", help="file of cell names, which the picture is a window around")
    parser.add_argument("--nets", help="file of net names whose wires are drawn over the others")
    parser.add_argument("--marked", default="ECO cells (release 1.1)", help="what the marked cells are, for the title and legend")
    parser.add_argument("--margin", type=float, default=5.0, help="margin of the window around the marked cells in um")
    parser.add_argument("--png")
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()
    if arguments.nets and not arguments.mark:
        parser.error("--nets needs --mark")
    png = arguments.png or f"runs/{arguments.run}_" + ("eco_zoom.png" if arguments.mark else "routed_signals.png")

    # Read the routed DEF without supply wiring
    if not os.path.isfile(arguments.design):
        sys.exit(f"picture_wires: {arguments.design} is missing")
    print(f"picture_wires: reading {arguments.design}")
    layout = read_def(arguments.design, arguments.platform, net_names=bool(arguments.nets))
    top = layout.top_cell()
    die = top.dbbox()
    outline = [index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"]
    for index in outline:
        if not top.shapes(index).is_empty():
            die = kdb.Region(top.shapes(index)).bbox().to_dtype(layout.dbu)

    # Find the macros, which are the cells taller than a few rows
    macros = []
    for cell in layout.each_cell():
        if cell.dbbox().height() > 5.0 and cell.cell_index() != top.cell_index():
            for parent in cell.each_parent_inst():
                macros.append(parent.child_inst().dbbox())
    if not macros:
        sys.exit(f"picture_wires: no macros found in {arguments.design}")
    print(f"picture_wires: {len(macros)} macros")
    if arguments.mark:
        draw_marked(arguments, layout, top, die, macros, png)
        return

    # Copy the wires of each metal layer, lowest first, and measure them. The
    # wires are drawn two thirds of a pixel wide, so the density of each layer
    # shows through the layers above it.
    margin = 3.0
    canvas = Canvas(die.left - margin, die.right + margin, arguments.width, oversampling=3, line=2)
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    metals = sorted((name for name in layers if name in LAYER_COLOURS), key=lambda name: int(name[1:]))
    scale = kdb.ICplxTrans(layout.dbu / canvas.layout.dbu)
    entries = []
    for name in metals:
        shapes = top.shapes(layers[name])
        if shapes.is_empty():
            continue
        length = 0.0
        across = collections.Counter()
        for shape in shapes.each():
            box = shape.dbbox()
            length += max(box.width(), box.height())
            across["horizontal" if box.width() >= box.height() else "vertical"] += 1
        style = canvas.style(fill=LAYER_COLOURS[name], width=1)
        canvas.top.shapes(style).insert(shapes, scale)
        direction = across.most_common(1)[0][0]
        entries.append((style, f"{name}  mostly {direction}, {length / 1000:,.0f} mm"))
        print(f"picture_wires: {name} {shapes.size()} shapes, {length / 1000:.1f} mm")
    if not entries:
        sys.exit(f"picture_wires: no signal wires in {arguments.design}")

    # Outline the die and the macros
    black = canvas.style(fill=0x000000)
    canvas.frame(black, die.left, die.bottom, die.right, die.top, 0.3)
    for box in macros:
        canvas.frame(black, box.left, box.bottom, box.right, box.top, 0.4)

    # Write the title, the legend and the caption
    canvas.text(canvas.black, f"kilgore_rfo run {arguments.run}: routed signal wires",
                die.left, die.top + 3.0, 4.5, bold=True)
    size = 2.6
    y = canvas.legend(entries, die.left, die.bottom - 4.0, 86.0, size, 3)
    caption = (f"Signal and clock wires of {shown_path(arguments.design)}, drawn from the lowest layer up, "
               "so each layer covers the ones below it. The length of a layer is summed over its wire shapes, "
               "with their end extensions. "
               "The supply nets (VDD, VSS) and the vias are not drawn. Macros are outlined in black. "
               "Drawn by scripts/picture_wires.py.")
    canvas.paragraph(canvas.black, caption, die.left, y - 1.5, die.width(), size)
    canvas.save(png, margin)


if __name__ == "__main__":
    main()
