# Nets through one window of the global route
#
# Usage: openroad -python -no_init -threads 1 -exit scripts/bin_nets.py DB X0 Y0 X1 Y1 OUT
# Writes OUT.nets.tsv, one line a net whose guides cross the window (um), and
# OUT.groups.tsv, the wire in the window summed by driver and sink units.
# Wire is counted in gcell edges along each layer's direction, the unit that
# the global router's usage counts.

import collections
import os
import re
import sys

import odb

# Cells that repair and the tree added carry no unit in their names
ADDED = re.compile(r"^(hold|load_slew|wire|rebuffer|split|clone|input|output|clkbuf|clkload|scan_in_buffer)")


def unit_of(inst):
    name = inst.getName()
    if "/" in name:
        return name.split("/")[0]
    match = ADDED.match(name)
    return "+" + match.group(1) if match else "+other"


def is_buffer(inst):
    master = inst.getMaster().getName()
    return ADDED.match(inst.getName()) is not None and re.match(r"^(BUF|HB|INV)", master) is not None


def drivers(net):
    found = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return found


def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def source_unit(net, depth=0):
    # Follow added buffers back to the cell or port that drives them
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return "port:" + bterm.getName()
    for iterm in drivers(net):
        inst = iterm.getInst()
        if is_buffer(inst) and depth < 40:
            upstream = input_net(inst)
            if upstream is not None:
                return source_unit(upstream, depth + 1)
        return unit_of(inst)
    return "none"


def sink_units(net, found, depth=0):
    # Follow added buffers forward to the cells and ports that they feed
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found["port"] += 1
    for iterm in sinks(net):
        inst = iterm.getInst()
        if is_buffer(inst) and depth < 40:
            downstream = output_net(inst)
            if downstream is not None:
                sink_units(downstream, found, depth + 1)
                continue
        found[unit_of(inst)] += 1
    return found


def name_pattern(name):
    return re.sub(r"\\?\[\d+\\?\]", "[*]", re.sub(r"_\d+_", "_N_", name.split("$")[0]))


def source_of(net, depth=0):
    # Follow buffers and inverters back to the register, port or gate that
    # decides the value
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return "port " + name_pattern(bterm.getName())
    for iterm in drivers(net):
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isSequential():
            return "reg " + name_pattern(inst.getName())
        if re.match(r"^(BUF|HB|INV)", master.getName()) and depth < 40:
            upstream = input_net(inst)
            if upstream is not None:
                return source_of(upstream, depth + 1)
        return "gate " + unit_of(inst) + " " + re.sub(r"x\d.*", "", master.getName())
    return "none"


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: bin_nets.py DB X0 Y0 X1 Y1 OUT")
    path = sys.argv[1]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[2:6])
    out = sys.argv[6]
    if not os.path.isfile(path):
        sys.exit(f"bin_nets: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("bin_nets: the database holds no gcell grid")
    grid_x = grid.getGridX()
    grid_y = grid.getGridY()
    pitch_x = grid_x[1] - grid_x[0]
    pitch_y = grid_y[1] - grid_y[0]
    wx0, wy0, wx1, wy1 = (round(value * scale) for value in (x0, y0, x1, y1))
    layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
    print(f"bin_nets: {path}, window x {x0:g}-{x1:g} y {y0:g}-{y1:g} um, gcells {pitch_x} x {pitch_y} dbu")

    # Walk every net's guides
    rows = []
    checked = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        guides = net.getGuides()
        if not guides:
            continue
        checked += 1
        wire = collections.Counter()
        crosses = False
        for guide in guides:
            box = guide.getBox()
            if box.xMax() <= wx0 or box.xMin() >= wx1 or box.yMax() <= wy0 or box.yMin() >= wy1:
                continue
            crosses = True
            layer = guide.getLayer()
            # The wire runs between the centres of the guide's end gcells
            if layer.getDirection() == "HORIZONTAL":
                low = max(box.xMin() + pitch_x / 2, wx0)
                high = min(box.xMax() - pitch_x / 2, wx1)
                wire[layer.getName()] += max(0.0, high - low) / pitch_x
            else:
                low = max(box.yMin() + pitch_y / 2, wy0)
                high = min(box.yMax() - pitch_y / 2, wy1)
                wire[layer.getName()] += max(0.0, high - low) / pitch_y
        if not crosses:
            continue

        # Pins inside the window and the net's box
        inside = 0
        xs = []
        ys = []
        for iterm in net.getITerms():
            found, px, py = iterm.getAvgXY()
            if not found:
                px, py = iterm.getInst().getLocation()
            xs.append(px)
            ys.append(py)
            if wx0 <= px < wx1 and wy0 <= py < wy1:
                inside += 1
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                box = pin.getBBox()
                xs.append(box.xCenter())
                ys.append(box.yCenter())
        box = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale) if xs else (0, 0, 0, 0)

        driver = drivers(net)
        driver_name = driver[0].getInst().getName() if driver else ""
        driver_unit = unit_of(driver[0].getInst()) if driver else ("port" if net.getBTerms() else "none")
        source = source_unit(net)
        targets = sink_units(net, collections.Counter())
        clock = net.getSigType() == "CLOCK" or any(
            iterm.getInst().isBlock() is False and iterm.getMTerm().getSigType() == "CLOCK" for iterm in sinks(net))
        rows.append({
            "net": net.getName(),
            "type": "clock" if clock else "signal",
            "driver": driver_name,
            "driver_unit": driver_unit,
            "source_unit": source,
            "source": source_of(net),
            "sink_units": ",".join(f"{unit}:{count}" for unit, count in sorted(targets.items())),
            "fanout": len(sinks(net)) + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"),
            "inside": inside,
            "box": box,
            "wire": wire,
        })
    print(f"bin_nets: {checked} nets with guides, {len(rows)} cross the window")

    # Write one line a net
    with open(out + ".nets.tsv", "w") as table:
        table.write("net\ttype\tdriver\tdriver_unit\tsource_unit\tsource\tsink_units\tfanout\tpins_inside\tx0\ty0\tx1\ty1\t"
                    + "\t".join(layers) + "\n")
        for row in sorted(rows, key=lambda item: -sum(item["wire"].values())):
            table.write("\t".join(str(row[key]) for key in
                                  ("net", "type", "driver", "driver_unit", "source_unit", "source", "sink_units", "fanout", "inside"))
                        + "\t" + "\t".join(f"{value:.1f}" for value in row["box"])
                        + "\t" + "\t".join(f"{row['wire'][layer]:.1f}" for layer in layers) + "\n")

    # Sum the wire by source unit, sink units and whether the net has pins in the window
    groups = collections.defaultdict(lambda: [0, collections.Counter(), 0])
    totals = collections.Counter()
    for row in rows:
        sink_set = "+".join(sorted({item.split(":")[0] for item in row["sink_units"].split(",") if item}))
        key = (row["type"], "local" if row["inside"] else "through", row["source_unit"], sink_set)
        groups[key][0] += 1
        groups[key][1].update(row["wire"])
        groups[key][2] += row["fanout"]
        totals.update(row["wire"])
    with open(out + ".groups.tsv", "w") as table:
        table.write("type\tpins\tsource_unit\tsink_units\tnets\tfanout\t" + "\t".join(layers) + "\n")
        for key, (count, wire, fanout) in sorted(groups.items(), key=lambda item: -sum(item[1][1].values())):
            table.write("\t".join(key) + f"\t{count}\t{fanout}\t" + "\t".join(f"{wire[layer]:.0f}" for layer in layers) + "\n")
    # Sum the wire by the register or gate that decides each net
    sources = collections.defaultdict(lambda: [0, collections.Counter()])
    for row in rows:
        key = (row["type"], "local" if row["inside"] else "through", row["source"])
        sources[key][0] += 1
        sources[key][1].update(row["wire"])
    with open(out + ".sources.tsv", "w") as table:
        table.write("type\tpins\tsource\tnets\t" + "\t".join(layers) + "\n")
        for key, (count, wire) in sorted(sources.items(), key=lambda item: -sum(item[1][1].values())):
            table.write("\t".join(key) + f"\t{count}\t" + "\t".join(f"{wire[layer]:.0f}" for layer in layers) + "\n")

    print("bin_nets: wire in the window by layer (gcell edges): "
          + ", ".join(f"{layer} {totals[layer]:.0f}" for layer in layers if totals[layer]))
    print(f"bin_nets: wrote {out}.nets.tsv, {out}.groups.tsv and {out}.sources.tsv")


main()
