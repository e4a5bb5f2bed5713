#!/usr/bin/env python3
"""Stage delays of one path on two databases"""

import argparse
import re
import sys

from rerouted_nets import read_nets

PIN_LINE = re.compile(r"^\s+(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) ([\^v]) (\S+) \((\S+)\)$")
TOTAL_LINE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)$")
SLACK_LINE = re.compile(r"^\s+(-?[\d.]+)\s+slack")


def read_path(path, start_clock_pin):
    """Return the path's pin rows, by part (launch, data, capture), and its totals."""
    rows = []
    totals = {}
    part = "launch"
    with open(path) as file:
        for line in file:
            if "data arrival time" in line:
                part = "capture"
                continue
            match = PIN_LINE.match(line.rstrip("\n"))
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                rows.append({"part": part, "pin": pin, "cell": cell, "cap": float(cap) if cap else None,
                             "slew": float(slew), "delay": float(delay), "time": float(time),
                             "output": fanout is not None or cell == "in"})
                if part == "launch" and pin == start_clock_pin:
                    part = "data"
                continue
            match = TOTAL_LINE.match(line)
            if match:
                totals[match.group(3)] = float(match.group(1))
                continue
            match = SLACK_LINE.match(line)
            if match:
                totals["slack"] = float(match.group(1))
    return rows, totals


def read_nets_table(path):
    nets = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or line.startswith("net\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            nets[fields[0]] = {"cap": float(fields[2] or 0), "eco_pins": int(fields[5]), "loads": fields[6].split(",")}
    return nets


def wire_length(elements):
    total = 0
    for element in elements:
        points = re.findall(r"\((-?\d+) (-?\d+)[^)]*\)", element)
        if "RECT" in element or len(points) < 2:
            continue
        (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points[:2]]
        total += abs(x2 - x1) + abs(y2 - y1)
    return total / 1000.0


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="folder of path_delays.tcl on the start database")
    parser.add_argument("--final", required=True, help="folder of path_delays.tcl on the ECO database")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--rerouted", required=True, help="the ECO route's list of rerouted nets")
    parser.add_argument("--start-clock-pin", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    before, before_totals = read_path(f"{arguments.start}/path_full.txt", arguments.start_clock_pin)
    after, after_totals = read_path(f"{arguments.final}/path_full.txt", arguments.start_clock_pin)
    keys_before = [(row["part"], row["pin"]) for row in before]
    keys_after = [(row["part"], row["pin"]) for row in after]
    if keys_before != keys_after:
        print("path_compare: FAIL the two paths do not pass the same pins", file=sys.stderr)
        return 1
    print(f"{len(before)} pins on the path in both reports", flush=True)

    nets_before = read_nets_table(f"{arguments.start}/path_nets.tsv")
    nets_after = read_nets_table(f"{arguments.final}/path_nets.tsv")
    with open(arguments.rerouted) as file:
        rerouted = {line.strip() for line in file if line.strip()}

    # Find the net that each input pin loads
    load_net = {}
    for name, net in nets_after.items():
        for load in net["loads"]:
            load_net[load] = name

    print("reading the DEFs for wire lengths", flush=True)
    wires_before = read_nets(arguments.start_def)
    wires_after = read_nets(arguments.final_def)

    with open(arguments.out, "w") as report:
        def emit(line=""):
            print(line)
            report.write(line + "\n")

        emit(f"# start {arguments.start}/path_full.txt")
        emit(f"# final {arguments.final}/path_full.txt")
        emit("# delays in ps, caps in fF; a wire row is the net delay to that input pin")
        emit(f"{'part':8s} {'pin':48s} {'kind':5s} {'before':>9s} {'after':>9s} {'change':>8s}  net notes")
        sums = {}
        for old, new in zip(before, after):
            kind = "cell" if old["output"] else "wire"
            change = new["delay"] - old["delay"]
            sums[(old["part"], kind)] = sums.get((old["part"], kind), 0.0) + change
            notes = ""
            net = load_net.get(old["pin"], "") if kind == "wire" else ""
            if kind == "cell":
                notes = f"load {old['cap']:.3f} -> {new['cap']:.3f} fF" if old["cap"] is not None else ""
            elif net:
                name = def_name(net)
                status = "rerouted" if name in rerouted else "held"
                length_before = wire_length(wires_before[name][1]) if name in wires_before else 0.0
                length_after = wire_length(wires_after[name][1]) if name in wires_after else 0.0
                notes = (f"{status}, wire {length_before:.2f} -> {length_after:.2f} um, "
                         f"net {nets_before[net]['cap']:.3f} -> {nets_after[net]['cap']:.3f} fF, "
                         f"ECO pins {nets_after[net]['eco_pins']}")
            if abs(change) >= 0.05 or (net and def_name(net) in rerouted):
                emit(f"{old['part']:8s} {old['pin']:48s} {kind:5s} {old['delay']:9.3f} {new['delay']:9.3f} {change:+8.3f}  {net} {notes}")

        emit("")
        emit("# sums of the changes by part")
        for (part, kind), change in sorted(sums.items()):
            emit(f"{part:8s} {kind:5s} {change:+8.3f}")

        def arrival(rows, part):
            return [row["time"] for row in rows if row["part"] == part][-1]

        emit("")
        emit(f"{'figure':36s} {'before':>10s} {'after':>10s} {'change':>8s}")
        figures = [
            ("launch clock arrival at CLK", arrival(before, "launch"), arrival(after, "launch")),
            ("data arrival at D", arrival(before, "data"), arrival(after, "data")),
            ("data path, CLK to D", arrival(before, "data") - arrival(before, "launch"),
             arrival(after, "data") - arrival(after, "launch")),
            ("capture clock arrival at CLK", arrival(before, "capture"), arrival(after, "capture")),
        ]
        for name in ("clock reconvergence pessimism", "library setup time", "slack"):
            figures.append((name, before_totals.get(name, 0.0), after_totals.get(name, 0.0)))
        for name, old, new in figures:
            emit(f"{name:36s} {old:10.3f} {new:10.3f} {new - old:+8.3f}")
    print(f"wrote {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
