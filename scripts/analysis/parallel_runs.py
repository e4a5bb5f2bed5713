#!/usr/bin/env python3
"""Same-layer parallel runs between victim nets and other nets in two DEFs"""

import argparse
import re
import sys


def read_segments(path, wanted):
    """Return {net: [(layer, x1, y1, x2, y2)]} for the wanted nets, straight wires only."""
    segments = {}
    inside = False
    current = None
    with open(path) as file:
        for line in file:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                current = name if name in wanted else None
                if current:
                    segments[current] = []
            if not current:
                continue
            match = re.search(r"(?:ROUTED|NEW) (M\d+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)", text)
            if match:
                layer, x1, y1, x2, y2 = match.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                segments[current].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return segments


def runs(victim, aggressor, reach):
    """Yield (layer, overlap_um, spacing_um, span) for parallel same-layer pieces within reach dbu."""
    for layer, ax1, ay1, ax2, ay2 in victim:
        for other_layer, bx1, by1, bx2, by2 in aggressor:
            if layer != other_layer:
                continue
            if ay1 == ay2 and by1 == by2 and abs(ay1 - by1) <= reach:
                overlap = min(ax2, bx2) - max(ax1, bx1)
                if overlap > 0:
                    yield layer, overlap / 1000, abs(ay1 - by1) / 1000, f"x {max(ax1, bx1) / 1000:.2f}-{min(ax2, bx2) / 1000:.2f} y {by1 / 1000:.3f}"
            elif ax1 == ax2 and bx1 == bx2 and abs(ax1 - bx1) <= reach:
                overlap = min(ay2, by2) - max(ay1, by1)
                if overlap > 0:
                    yield layer, overlap / 1000, abs(ax1 - bx1) / 1000, f"y {max(ay1, by1) / 1000:.2f}-{min(ay2, by2) / 1000:.2f} x {bx1 / 1000:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--victims", required=True, nargs="+")
    parser.add_argument("--aggressors", required=True, nargs="+")
    parser.add_argument("--reach", type=int, default=300, help="largest centre spacing, dbu")
    arguments = parser.parse_args()
    wanted = set(arguments.victims) | set(arguments.aggressors)
    for label, path in (("release 1.1", arguments.before), ("release 1.2", arguments.after)):
        print(f"# {label}: {path}", flush=True)
        segments = read_segments(path, wanted)
        for victim in arguments.victims:
            for aggressor in arguments.aggressors:
                found = list(runs(segments.get(victim, []), segments.get(aggressor, []), arguments.reach))
                total = sum(item[1] for item in found)
                if found:
                    print(f"{victim} beside {aggressor}: {total:.2f} um")
                    for layer, overlap, spacing, span in sorted(found, key=lambda item: -item[1])[:4]:
                        print(f"    {layer} {overlap:6.2f} um at {spacing:.3f} um, {span}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
