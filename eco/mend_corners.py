#!/usr/bin/env python3
"""Mend corner spacing markers on rerouted wires with line-end patches.

The ECO's router holds the start wires as fixed special wiring and does not
check the corner spacing between them and the wires that it routes (run
eco_r11), so a rerouted wire can end on the track beside a held wire's end,
18 nm across and 0 to 8 nm along from it, within the 20 nm corner-to-corner
rule. This script extends the rerouted wire's end past the other end, so
that the two run side by side at the tracks' spacing instead of meeting
corner to corner, as a patch rectangle of the wire's own width.

Reads the technology LEF (default wire widths and the standard vias'
enclosures), the routed database's DEF, the router checker's markers that
touch rerouted nets (markers.txt of eco/check_route.tcl) and the list of
rerouted nets, and writes a DEF NETS section with each patched net's whole
routing plus its patches (for eco/copy_wires.py) and the list of those nets.
A marker that is not corner spacing, or whose rerouted end is not found,
is left as it is and counted.

Usage: mend_corners.py TECH_LEF DEF MARKERS REROUTED OUT_DEF OUT_NETS
"""

import re
import sys

from hold_wires import nets_section, read_widths, rule_widths, shapes

# How far a patched end runs past the other wire's end, in database units
OVERLAP = 10
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}


def fail(message):
    print(f"mend_corners: FAIL {message}")
    sys.exit(1)


def via_enclosures(lef_path):
    """The metal rectangles of each via that the technology LEF defines."""
    vias = {}
    name = None
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and words[:1] == ["RECT"] and layer.startswith("M"):
                values = [round(float(value) * 1000) for value in words[1:5]]
                vias[name].append((layer, *values))
    if not vias:
        fail(f"{lef_path} defines no via")
    return vias


def read_markers(path):
    markers = []
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if not line:
                continue
            match = re.match(r"(.*?)/(M\d): (.*) at \((\S+), (\S+)\) - \((\S+), (\S+)\)$", line)
            if not match:
                fail(f"unparsed marker: {line}")
            kind, layer, nets, *box = match.groups()
            names = [name.strip("{}") for name in nets.split()]
            markers.append((kind, layer, names, tuple(round(float(value) * 1000) for value in box)))
    return markers


def patch_for(rects, layer, box):
    """The patch that carries a rerouted end past the marker, or None."""
    vertical = layer in VERTICAL
    x1, y1, x2, y2 = box
    # across the tracks, then along them
    a1, a2, b1, b2 = (x1, x2, y1, y2) if vertical else (y1, y2, x1, x2)
    column = {}
    for shape_layer, rx1, ry1, rx2, ry2 in rects:
        if shape_layer != layer:
            continue
        alo, ahi, blo, bhi = (rx1, rx2, ry1, ry2) if vertical else (ry1, ry2, rx1, rx2)
        if ahi == a1 or alo == a2:
            column.setdefault((alo, ahi), []).append((blo, bhi))
    for (alo, ahi), spans in column.items():
        # the wire's end at the marker's near side, on the marker's track
        ends_low = [bhi for blo, bhi in spans if blo < b1 <= bhi]
        if ends_low and max(ends_low) == b1:
            patch = (alo, ahi, b1 - 1, b2 + OVERLAP)
        else:
            ends_high = [blo for blo, bhi in spans if blo <= b2 < bhi]
            if not ends_high or min(ends_high) != b2:
                continue
            patch = (alo, ahi, b1 - OVERLAP, b2 + 1)
        alo, ahi, blo, bhi = patch
        return (alo, blo, ahi, bhi) if vertical else (blo, alo, bhi, ahi)
    return None


def main():
    if len(sys.argv) != 7:
        fail("usage: mend_corners.py TECH_LEF DEF MARKERS REROUTED OUT_DEF OUT_NETS")
    lef_path, def_path, markers_path, rerouted_path, out_def, out_nets = sys.argv[1:]
    widths = read_widths(lef_path)
    rules = rule_widths(def_path)
    vias = via_enclosures(lef_path)
    with open(rerouted_path) as listing:
        rerouted = {line.strip() for line in listing if line.strip()}
    markers = read_markers(markers_path)
    wanted = {name for kind, layer, names, box in markers for name in names if name in rerouted}

    statements = {}
    for statement in nets_section(def_path):
        name = re.match(r"- (\S+)", statement).group(1)
        if name in wanted:
            statements[name] = statement
    if len(statements) != len(wanted):
        fail(f"{def_path} holds {len(statements)} of the {len(wanted)} rerouted nets of the markers")

    net_rects = {}
    for name, statement in statements.items():
        rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        rule = rules.get(rule_match.group(1)) if rule_match else None
        routed = re.search(r"\+ ROUTED (.*?)(?=\+ [A-Z]|;\s*$)", statement)
        if not routed:
            fail(f"net {name} has no routed wire in {def_path}")
        rects = []
        for shape in shapes(name, routed.group(1), widths, rule):
            if shape[0] == "rect":
                rects.append(shape[1:])
            else:
                for layer, dx1, dy1, dx2, dy2 in vias.get(shape[1], []):
                    rects.append((layer, shape[2] + dx1, shape[3] + dy1, shape[2] + dx2, shape[3] + dy2))
        net_rects[name] = rects

    patches = {}
    left = 0
    for kind, layer, names, box in markers:
        patch = None
        if kind == "Corner Spacing":
            for name in names:
                if name in net_rects:
                    patch = patch_for(net_rects[name], layer, box)
                    if patch:
                        patches.setdefault(name, []).append((layer, patch))
                        break
        if not patch:
            left += 1

    with open(out_def, "w") as out:
        out.write("# Generated by eco/mend_corners.py: rerouted nets with line-end patches\n")
        out.write(f"NETS {len(patches)} ;\n")
        for name, added in patches.items():
            steps = " ".join(
                "NEW %s ( %d %d ) RECT ( 0 0 %d %d )" % (layer, x1, y1, x2 - x1, y2 - y1)
                for layer, (x1, y1, x2, y2) in added)
            out.write(re.sub(r";\s*$", " " + steps + " ;", statements[name]) + "\n")
        out.write("END NETS\n")
    with open(out_nets, "w") as out:
        out.write("".join(name + "\n" for name in patches))
    print(f"mend_corners: {sum(len(added) for added in patches.values())} patches on {len(patches)} nets "
          f"for {len(markers)} markers; {left} markers left as they are")


if __name__ == "__main__":
    main()
