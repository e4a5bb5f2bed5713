# Global route usage by layer in one window
#
# Usage: openroad -python -no_init -threads 1 -exit scripts/bin_usage.py DB X0 Y0 X1 Y1 [MARKERS]
# Gives, for each routing layer, the tracks used and available over the gcells
# of the window (um), and with a router marker report also the markers in it.

import os
import re
import sys

import odb


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit("usage: bin_usage.py DB X0 Y0 X1 Y1 [MARKERS]")
    path = sys.argv[1]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[2:6])
    if not os.path.isfile(path):
        sys.exit(f"bin_usage: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("bin_usage: the database holds no gcell grid")

    # Gcells whose lower left corner lies in the window
    columns = [index for index, x in enumerate(grid.getGridX()) if x0 * scale <= x < x1 * scale]
    rows = [index for index, y in enumerate(grid.getGridY()) if y0 * scale <= y < y1 * scale]
    if not columns or not rows:
        sys.exit("bin_usage: no gcell in the window")

    # Sum usage and capacity by layer
    print(f"bin_usage: {path}, window x {x0:g}-{x1:g} y {y0:g}-{y1:g} um, {len(columns)} x {len(rows)} gcells")
    print(f"{'layer':6} {'used':>7} {'tracks':>7} {'usage':>7} {'full':>5}")
    for layer in database.getTech().getLayers():
        if layer.getType() != "ROUTING":
            continue
        used = 0
        total = 0
        full = 0
        for column in columns:
            for row in rows:
                capacity = grid.getCapacity(layer, column, row)
                usage = grid.getUsage(layer, column, row)
                used += usage
                total += capacity
                if capacity and usage >= capacity:
                    full += 1
        if total:
            print(f"{layer.getName():6} {used:7.0f} {total:7.0f} {100.0 * used / total:6.1f}% {full:5d}")

    # Markers in the window
    if len(sys.argv) == 7:
        inside = 0
        with open(sys.argv[6]) as report:
            for line in report:
                match = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\)", line)
                if match and x0 <= float(match.group(1)) < x1 and y0 <= float(match.group(2)) < y1:
                    inside += 1
        print(f"bin_usage: {inside} router markers in the window")


main()
