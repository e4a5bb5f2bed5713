# Global route usage in square bins over the die
#
# Usage: openroad -python -no_init -threads 1 -exit scripts/bin_map.py DB SIZE [X0 Y0 X1 Y1]
# Prints the worst ten bins of SIZE um by their fullest layer, and with a
# window also that window's usage by layer.

import os
import sys

import odb


def usage(grid, layer, columns, rows, covered=frozenset()):
    used = 0
    total = 0
    for column in columns:
        for row in rows:
            if (column, row) in covered:
                continue
            used += grid.getUsage(layer, column, row)
            total += grid.getCapacity(layer, column, row)
    return used, total


def main():
    if len(sys.argv) not in (3, 7):
        sys.exit("usage: bin_map.py DB SIZE [X0 Y0 X1 Y1]")
    path = sys.argv[1]
    size = float(sys.argv[2])
    if not os.path.isfile(path):
        sys.exit(f"bin_map: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("bin_map: the database holds no gcell grid")
    grid_x = list(grid.getGridX())
    grid_y = list(grid.getGridY())
    layers = [layer for layer in database.getTech().getLayers()
              if layer.getType() == "ROUTING" and layer.getName() in ("M2", "M3", "M4", "M5", "M6", "M7")]
    names = " ".join(f"{layer.getName():>6}" for layer in layers)

    # Leave out the gcells under macros, whose blockages read as full
    covered = set()
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for column, x in enumerate(grid_x):
            if box.xMin() <= x + (grid_x[1] - grid_x[0]) / 2 < box.xMax():
                for row, y in enumerate(grid_y):
                    if box.yMin() <= y + (grid_y[1] - grid_y[0]) / 2 < box.yMax():
                        covered.add((column, row))

    # Window by layer
    if len(sys.argv) == 7:
        x0, y0, x1, y1 = (float(value) * scale for value in sys.argv[3:7])
        columns = [index for index, x in enumerate(grid_x) if x0 <= x < x1]
        rows = [index for index, y in enumerate(grid_y) if y0 <= y < y1]
        figures = []
        for layer in layers:
            used, total = usage(grid, layer, columns, rows)
            figures.append(100.0 * used / total if total else 0.0)
        print(f"bin_map: window x {x0 / scale:g}-{x1 / scale:g} y {y0 / scale:g}-{y1 / scale:g} um: "
              + ", ".join(f"{layer.getName()} {figure:.1f}%" for layer, figure in zip(layers, figures)))

    # Usage of every bin, ranked by its fullest layer
    step = size * scale
    bins = []
    for bin_x in range(int(grid_x[-1] // step) + 1):
        columns = [index for index, x in enumerate(grid_x) if bin_x * step <= x < (bin_x + 1) * step]
        for bin_y in range(int(grid_y[-1] // step) + 1):
            rows = [index for index, y in enumerate(grid_y) if bin_y * step <= y < (bin_y + 1) * step]
            free = sum(1 for column in columns for row in rows if (column, row) not in covered)
            if free < 0.5 * len(columns) * len(rows):
                continue
            figures = []
            for layer in layers:
                used, total = usage(grid, layer, columns, rows, covered)
                figures.append(100.0 * used / total if total else 0.0)
            bins.append((max(figures), bin_x * size, bin_y * size, figures))
    bins.sort(key=lambda item: -item[0])
    print(f"bin_map: worst ten {size:g} um bins of {len(bins)} outside the macros")
    print(f"{'x':>6} {'y':>6} {names}")
    for worst, x, y, figures in bins[:10]:
        print(f"{x:6.0f} {y:6.0f} " + " ".join(f"{figure:5.1f}%" for figure in figures))
    over = [sum(1 for item in bins if item[3][index] >= 90.0) for index in range(len(layers))]
    print("bin_map: bins at 90% or more by layer: " + ", ".join(f"{layer.getName()} {count}" for layer, count in zip(layers, over)))


main()
