# Routed signal wires picture
#
# Usage: python3 scripts/picture_wires.py --run RUN [--def DEF] [--png PNG] [--width PIXELS]
#
# The supply nets are left out because the DEF reader is told not to make
# special wiring, so the M5 and M6 straps no longer hide the logic. The
# python must have the klayout module.

import argparse
import collections
import glob
import os
import sys

import klayout.db as kdb

from picture_canvas import Canvas, shown_path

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


def read_def(path, platform):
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
    layout = kdb.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="design", default="build/flow/final/kilgore_rfo.def")
    parser.add_argument("--platform",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--png")
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()
    png = arguments.png or f"runs/{arguments.run}_routed_signals.png"

    # Read the routed DEF without supply wiring
    if not os.path.isfile(arguments.design):
        sys.exit(f"picture_wires: {arguments.design} is missing")
    print(f"picture_wires: reading {arguments.design}")
    layout = read_def(arguments.design, arguments.platform)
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
