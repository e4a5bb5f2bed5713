# Router markers by region
#
# Usage: python3 scripts/route_markers.py BOXES.tsv ROUTE_DRC.rpt [BIN_UM]
#
# BOXES.tsv lists the die, the macros and the pins (scripts/route_boxes.tcl
# writes it). Each marker of the detailed router's report is counted in one
# region: a macro channel (between the pin edges of a facing pair), within
# 2 um of a macro, within 3 um of the die edge, or the logic band.

import collections
import re
import sys


def read_boxes(path):
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                scale = float(fields[5])
                die = [float(value) / scale for value in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([float(value) / scale for value in fields[1:5]])
    if die is None or not macros:
        sys.exit(f"route_markers: {path} gives no die or no macros")
    return die, macros


def read_markers(path):
    markers = []
    kind = None
    pattern = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:") or text.startswith("aggressors:") or text.startswith("victims:"):
                continue
            elif text.startswith("bbox"):
                match = pattern.match(text)
                if not match or kind is None:
                    sys.exit(f"route_markers: {path}:{number}: unparsed line: {text}")
                box = [float(match.group(index)) for index in range(1, 5)]
                markers.append((kind, match.group(5), box))
                kind = None
            else:
                sys.exit(f"route_markers: {path}:{number}: unparsed line: {text}")
    return markers


def region(box, die, macros):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    for macro in macros:
        if macro[0] <= x <= macro[2] and macro[1] <= y <= macro[3]:
            return "over a macro"
    for first in macros:
        for second in macros:
            gap = second[0] - first[2]
            if 0 < gap <= 12 and first[2] <= x <= second[0] and max(first[1], second[1]) <= y <= min(first[3], second[3]):
                return "macro channel"
    for macro in macros:
        if macro[0] - 2 <= x <= macro[2] + 2 and macro[1] - 2 <= y <= macro[3] + 2:
            return "within 2 um of a macro"
    if x < die[0] + 3 or x > die[2] - 3 or y < die[1] + 3 or y > die[3] - 3:
        return "within 3 um of the die edge"
    return "logic band"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: route_markers.py BOXES.tsv ROUTE_DRC.rpt [BIN_UM]")
    die, macros = read_boxes(sys.argv[1])
    markers = read_markers(sys.argv[2])
    size = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0
    print(f"route_markers: {len(markers)} markers in {sys.argv[2]}")

    # Count by region and layer
    by_region = collections.Counter()
    by_layer = collections.defaultdict(collections.Counter)
    bins = collections.Counter()
    for kind, layer, box in markers:
        name = region(box, die, macros)
        by_region[name] += 1
        by_layer[name][layer] += 1
        bins[(int((box[0] + box[2]) / 2 // size), int((box[1] + box[3]) / 2 // size))] += 1
    for name, count in by_region.most_common():
        layers = ", ".join(f"{layer} {number}" for layer, number in sorted(by_layer[name].items()))
        print(f"{name:30s} {count:7d}   {layers}")

    # List the densest bins
    print(f"densest {size:g} um bins (x, y of the lower left corner):")
    for (column, row), count in bins.most_common(12):
        print(f"  {column * size:6.0f} {row * size:6.0f}  {count}")


if __name__ == "__main__":
    main()
