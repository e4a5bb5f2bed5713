"""Regular wiring of DEF nets as rectangles and vias, on the layer of each segment.

A DEF path changes layer at each via: after VIA23 on M2 it goes on along M3.
Release 1.1's eco/hold_wires.py keeps every segment of a path on the path's
first layer; it stays as it is so that make rebuilds release 1.1 byte for
byte, and the later releases read their wires through this module.
"""

import re
import sys


def fail(message):
    print(f"def_routing: FAIL {message}")
    sys.exit(1)


def read_via_layers(lef_path, def_path, routing_layers):
    """Bottom and top routing layer of each via of the technology LEF and of the DEF's VIAS section."""
    vias = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER" and words[1].rstrip(";") in routing_layers:
                vias[name].append(words[1].rstrip(";"))
    with open(def_path) as source:
        inside = False
        for line in source:
            if line.startswith("VIAS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END VIAS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                continue
            layers = []
            listed = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
            if listed:
                layers = [listed.group(1), listed.group(2)]
            else:
                for layer in re.findall(r"\+ RECT (\S+)", line):
                    if layer in routing_layers and layer not in layers:
                        layers.append(layer)
            vias[match.group(1)] = layers
    order = {layer: index for index, layer in enumerate(routing_layers)}
    found = {}
    for via, layers in vias.items():
        layers = sorted(set(layers), key=lambda layer: order[layer])
        if len(layers) == 2:
            found[via] = tuple(layers)
    if not found:
        fail(f"no via with two routing layers in {lef_path} or {def_path}")
    return found


def shapes(net_name, routing, widths, rule, via_layers):
    """Rectangles and vias of one net's regular wiring, each segment on its own layer."""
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
        points = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("() ").split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                width = widths[layer] if tapered or rule is None else rule.get(layer, widths[layer])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if points and points[-1][3] == layer:
                    (x1, y1, e1, _), half = points[-1], width // 2
                    if y1 == y:
                        low, high = (x1 - e1, x + extension) if x1 <= x else (x - extension, x1 + e1)
                        found.append(("rect", layer, low, y - half, high, y + half))
                    elif x1 == x:
                        low, high = (y1 - e1, y + extension) if y1 <= y else (y - extension, y1 + e1)
                        found.append(("rect", layer, x - half, low, x + half, high))
                    else:
                        fail(f"net {net_name}: a diagonal segment on {layer}")
                points.append((x, y, extension, layer))
            elif token == "RECT":
                if not points or index + 1 >= len(tokens):
                    fail(f"net {net_name}: a RECT without a point")
                x, y = points[-1][0], points[-1][1]
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("() ").split())
                found.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 1
            elif re.fullmatch(r"[A-Za-z]\w*", token):
                if not points:
                    fail(f"net {net_name}: via {token} without a point")
                if token not in via_layers:
                    fail(f"net {net_name}: via {token} has no two routing layers")
                bottom, top = via_layers[token]
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    fail(f"net {net_name}: via {token} does not touch {layer}")
                found.append(("via", token, points[-1][0], points[-1][1]))

                # The path goes on from the via's point, on the via's other layer
                x, y = points[-1][0], points[-1][1]
                width = widths[layer] if tapered or rule is None else rule.get(layer, widths[layer])
                points.append((x, y, width // 2, layer))
            else:
                fail(f"net {net_name}: unparsed routing token {token}")
            index += 1
    return found
