# Cells, macros and gcells of a database for the layout pictures
#
# Usage: openroad -python -no_init -threads 1 -exit scripts/picture_data.py cells|gcells DB OUT.tsv
#        openroad -python -no_init -threads 1 -exit scripts/picture_data.py added DB START_DB OUT.txt
#
# added lists the logic cells of DB that START_DB does not hold, one name a
# line. Filler, tap and other physical cells are left out, because a new
# fill may reuse or drop the start database's filler names.
#
# Lengths are in um. A gcell line gives the used and total tracks of its
# horizontal and of its vertical routing layers. The global router counts a
# track that a blockage or a supply strap takes as used, so the share is of
# every track, not only of the free ones.

import os
import sys

import odb

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL")


def write_outline(block, output):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    output.write(f"die\t{die.xMin() / scale}\t{die.yMin() / scale}\t{die.xMax() / scale}\t{die.yMax() / scale}\n")
    count = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            output.write(f"macro\t{inst.getName()}\t{inst.getMaster().getName()}\t"
                         f"{box.xMin() / scale}\t{box.yMin() / scale}\t{box.xMax() / scale}\t{box.yMax() / scale}\n")
            count += 1
    print(f"picture_data: {count} macros")


def write_cells(block, output):
    scale = block.getDbUnitsPerMicron()
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = inst.getBBox()
        output.write(f"cell\t{inst.getName()}\t{master.getName()}\t{master.getType()}\t{inst.getSourceType()}\t"
                     f"{box.xMin() / scale}\t{box.yMin() / scale}\t{box.xMax() / scale}\t{box.yMax() / scale}\n")
        count += 1
    print(f"picture_data: {count} cells")


def write_gcells(block, output):
    scale = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("picture_data: the database holds no gcell grid, so it was not globally routed")
    columns = list(grid.getGridX())
    rows = list(grid.getGridY())
    die = block.getDieArea()
    if die.xMax() > columns[-1]:
        columns.append(die.xMax())
    if die.yMax() > rows[-1]:
        rows.append(die.yMax())

    # Sum the tracks of each direction over the routing layers
    layers = {"HORIZONTAL": [], "VERTICAL": []}
    for layer in block.getDataBase().getTech().getLayers():
        if layer.getType() == "ROUTING" and layer.getDirection() in layers:
            layers[layer.getDirection()].append(layer)
    count = 0
    routed = set()
    for column in range(len(columns) - 1):
        for row in range(len(rows) - 1):
            sums = []
            for direction in ("HORIZONTAL", "VERTICAL"):
                used = 0
                total = 0
                for layer in layers[direction]:
                    capacity = grid.getCapacity(layer, column, row)
                    if capacity > 0:
                        routed.add(layer.getName())
                    used += grid.getUsage(layer, column, row)
                    total += capacity
                sums += [used, total]
            if sums[1] + sums[3] == 0:
                continue
            output.write(f"gcell\t{columns[column] / scale}\t{rows[row] / scale}\t"
                         f"{columns[column + 1] / scale}\t{rows[row + 1] / scale}\t"
                         + "\t".join(f"{value:g}" for value in sums) + "\n")
            count += 1
    for direction, members in layers.items():
        names = [layer.getName() for layer in members if layer.getName() in routed]
        output.write(f"layers\t{direction.lower()}\t{','.join(names)}\n")
    if count == 0:
        sys.exit("picture_data: the gcell grid holds no capacity")
    print(f"picture_data: {count} gcells of {len(columns) - 1} x {len(rows) - 1}")


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"picture_data: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        sys.exit(f"picture_data: {path} holds no design")
    print(f"picture_data: read {path}")
    return chip.getBlock()


def logic_cells(block):
    return {inst.getName() for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES}


def write_added(block, start_path, out):
    names = logic_cells(block)
    start = logic_cells(read_block(start_path))
    added = sorted(names - start)
    print(f"picture_data: {len(names)} logic cells, {len(start)} in the start database, "
          f"{len(added)} added, {len(start - names)} gone")
    if not added:
        sys.exit(f"picture_data: no cell is added to {start_path}")
    with open(out, "w") as output:
        output.writelines(name + "\n" for name in added)
    print(f"picture_data: wrote {out}")


def main():
    if not (len(sys.argv) == 4 and sys.argv[1] in ("cells", "gcells")
            or len(sys.argv) == 5 and sys.argv[1] == "added"):
        sys.exit("usage: picture_data.py cells|gcells DB OUT.tsv, or picture_data.py added DB START_DB OUT.txt")
    kind, path = sys.argv[1:3]
    out = sys.argv[-1]

    # Read the database
    block = read_block(path)

    # List the cells that the start database lacks
    if kind == "added":
        write_added(block, sys.argv[3], out)
        return

    # Write the outline and the cells or gcells
    with open(out, "w") as output:
        write_outline(block, output)
        if kind == "cells":
            write_cells(block, output)
        else:
            write_gcells(block, output)
    print(f"picture_data: wrote {out}")


main()
