#!/usr/bin/env python3
"""Turn the routed wires of the kept nets into fixed special wiring.

Reads the placed ECO database's DEF, the technology LEF and the list of
changed nets, and writes a Tcl file for openroad that gives every other
routed signal net its own wires as special shapes, so that the detailed
router sees them as fixed and routes the changed nets alone.

Usage: hold_wires.py TECH_LEF DEF CHANGED_NETS TCL
"""

import re
import sys


def fail(message):
    print(f"hold_wires: FAIL {message}")
    sys.exit(1)


def read_widths(lef_path):
    """Default wire width of each routing layer, in database units."""
    widths = {}
    units = None
    layer = None
    routing = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                routing = False
            elif words[0] == "TYPE" and layer and words[1].rstrip(";") == "ROUTING":
                routing = True
            elif words[0] == "WIDTH" and routing and layer and layer not in widths and len(words) >= 2:
                widths[layer] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not units:
        fail(f"{lef_path} gives no DATABASE MICRONS")
    if not widths:
        fail(f"{lef_path} gives no routing layer width")
    return {name: round(float(value) * units) for name, value in widths.items()}


def nets_section(def_path):
    """Yield each net's statement of the DEF's NETS section, as one string."""
    inside = False
    statement = []
    with open(def_path) as source:
        for line in source:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                return
            stripped = line.strip()
            if stripped.startswith("- ") and statement:
                fail(f"unterminated net statement before: {stripped[:60]}")
            statement.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(statement)
                statement = []
    fail(f"{def_path} has no complete NETS section")


def rule_widths(def_path):
    """Widths of the design's non-default rules, by rule and layer."""
    rules = {}
    rule = None
    with open(def_path) as source:
        inside = False
        for line in source:
            if line.startswith("NONDEFAULTRULES"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NONDEFAULTRULES"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                rule = words[1]
                rules[rule] = {}
            for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", line):
                rules[rule][match.group(1)] = int(match.group(2))
    return rules


def shapes(net_name, routing, widths, rule):
    """Rectangles and vias of one net's regular wiring."""
    found = []
    for path in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(\s*[^()]*\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens.pop(0)
        tapered = False
        if tokens and tokens[0] == "TAPER":
            tapered = True
            tokens.pop(0)
        if layer not in widths:
            fail(f"net {net_name} uses layer {layer}, which has no width")
        width = widths[layer] if tapered or rule is None else rule.get(layer, widths[layer])
        points = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("() ").split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
            elif token == "RECT":
                if not points or index + 1 >= len(tokens):
                    fail(f"net {net_name}: a RECT without a point")
                x, y, _ = points[-1]
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("() ").split())
                found.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 1
            elif re.fullmatch(r"[A-Za-z]\w*", token):
                if not points:
                    fail(f"net {net_name}: via {token} without a point")
                found.append(("via", token, points[-1][0], points[-1][1]))
            else:
                fail(f"net {net_name}: unparsed routing token {token}")
            index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            if y1 == y2:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                found.append(("rect", layer, low, y1 - half, high, y1 + half))
            elif x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                found.append(("rect", layer, x1 - half, low, x1 + half, high))
            else:
                fail(f"net {net_name}: a diagonal segment on {layer}")
    return found


def main():
    if len(sys.argv) != 5:
        fail("usage: hold_wires.py TECH_LEF DEF CHANGED_NETS TCL")
    lef_path, def_path, changed_path, tcl_path = sys.argv[1:]
    widths = read_widths(lef_path)
    rules = rule_widths(def_path)
    with open(changed_path) as listing:
        changed = {line.strip() for line in listing if line.strip()}

    held = 0
    skipped = 0
    boxes = 0
    seen_changed = 0
    with open(tcl_path, "w") as out:
        out.write("# Generated by eco/hold_wires.py: the kept nets' wires as fixed special wiring\n")
        for statement in nets_section(def_path):
            match = re.match(r"- (\S+)", statement)
            if not match:
                fail(f"unparsed net statement: {statement[:60]}")
            name = match.group(1)
            if name in changed:
                seen_changed += 1
                continue
            if "+ USE POWER" in statement or "+ USE GROUND" in statement:
                continue
            routed = re.search(r"\+ ROUTED (.*?)(?=\+ [A-Z]|;\s*$)", statement)
            if not routed:
                skipped += 1
                continue
            rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
            rule = None
            if rule_match:
                if rule_match.group(1) not in rules:
                    fail(f"net {name} names the unknown rule {rule_match.group(1)}")
                rule = rules[rule_match.group(1)]
            found = shapes(name, routed.group(1), widths, rule)
            out.write("h {%s}\n" % name)
            for shape in found:
                if shape[0] == "rect":
                    out.write("r %s %d %d %d %d\n" % shape[1:])
                else:
                    out.write("v %s %d %d\n" % shape[1:])
            out.write("e\n")
            held += 1
            boxes += len(found)
        out.write("# %d nets held, %d shapes\n" % (held, boxes))
    if seen_changed != len(changed):
        fail(f"the DEF holds {seen_changed} of the {len(changed)} changed nets")
    print(f"hold_wires: {held} nets held with {boxes} shapes, {skipped} unrouted nets left regular, "
          f"{len(changed)} changed nets left to route")


if __name__ == "__main__":
    main()
