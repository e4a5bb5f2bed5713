#!/usr/bin/env python3
"""Spare groups on a grid over the standard-cell area.

Reads the geometry that eco/spares/place_spares.tcl writes (core, rows,
blockages, cells, halos), the spare kinds and their widths, the DEF of the
start database for the M1 and M2 wires, and the nets of the tight paths.
Writes one line for each spare: name, master, x, y, orientation, group.

Usage: plan_spares.py TECH_LEF GEOMETRY KINDS DEF TIGHT_NETS PITCH_UM PLAN
"""

import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from def_routing import read_via_layers, shapes  # noqa: E402
from hold_wires import nets_section, read_widths, rule_widths  # noqa: E402

# Sites kept free beside every cell, as the flow's placement padding does on both neighbours
CLEARANCE = 2
# A grid box is used when this share of it lies in rows outside macros and blockages
MIN_ROW_SHARE = 0.15
# Cost of a place: a crossed tight net, a crossed net, and a micron from the group's centre
TIGHT_COST = 1000.0
NET_COST = 10.0
DISTANCE_COST = 1.0


def fail(message):
    print(f"plan_spares: FAIL {message}")
    sys.exit(1)


def say(message):
    print(f"plan_spares: {message}", flush=True)


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def read_geometry(path):
    geometry = {"rows": [], "blocked": [], "cells": [], "core": None, "dbu": None}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "dbu":
                geometry["dbu"] = int(words[1])
            elif kind == "core":
                geometry["core"] = tuple(int(value) for value in words[1:5])
            elif kind == "row":
                x, y, count, width, height = (int(value) for value in words[1:6])
                geometry["rows"].append({"x": x, "y": y, "count": count, "site": width, "height": height,
                                         "orient": words[6]})
            elif kind == "blockage" or kind == "halo":
                geometry["blocked"].append(tuple(int(value) for value in words[1:5]))
            elif kind == "cell":
                box = tuple(int(value) for value in words[1:5])
                if words[5].startswith("BLOCK"):
                    geometry["blocked"].append(box)
                else:
                    geometry["cells"].append(box)
            else:
                fail(f"unparsed geometry line: {line.strip()}")
    if geometry["core"] is None or not geometry["rows"] or geometry["dbu"] is None:
        fail(f"{path} gives no core, rows or units")
    return geometry


def read_wires(lef_path, def_path, lef_widths):
    """M1 and M2 rectangles and V1 vias of every signal net, by net."""
    rules = rule_widths(def_path)
    via_layers = read_via_layers(lef_path, def_path, list(lef_widths))
    wires = []
    for statement in nets_section(def_path):
        match = re.match(r"- (\S+)", statement)
        if not match:
            fail(f"unparsed net statement: {statement[:60]}")
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        routed = re.search(r"\+ ROUTED (.*?)(?=\+ [A-Z]|;\s*$)", statement)
        if not routed:
            continue
        rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        rule = rules.get(rule_match.group(1)) if rule_match else None
        for shape in shapes(match.group(1), routed.group(1), lef_widths, rule, via_layers):
            if shape[0] == "rect" and shape[1] in ("M1", "M2"):
                wires.append((match.group(1), shape[2:]))
            elif shape[0] == "via" and via_layers[shape[1]] == ("M1", "M2"):
                x, y = shape[2], shape[3]
                wires.append((match.group(1), (x - 20, y - 20, x + 20, y + 20)))
    return wires


def main():
    if len(sys.argv) != 8:
        fail("usage: plan_spares.py TECH_LEF GEOMETRY KINDS DEF TIGHT_NETS PITCH_UM PLAN")
    lef_path, geometry_path, kinds_path, def_path, tight_path, pitch_text, plan_path = sys.argv[1:]
    geometry = read_geometry(geometry_path)
    dbu = geometry["dbu"]
    core = geometry["core"]
    kinds = []
    with open(kinds_path) as source:
        for line in source:
            kind, master, width = line.split()
            kinds.append((kind, master, int(width)))
    with open(tight_path) as source:
        tight = {line.strip() for line in source if line.strip()}

    # Rows, each as an array of sites: occupied, blocked
    rows = sorted(geometry["rows"], key=lambda row: (row["y"], row["x"]))
    site = rows[0]["site"]
    height = rows[0]["height"]
    if any(row["site"] != site or row["height"] != height for row in rows):
        fail("the rows have more than one site")
    for width in (width for _, _, width in kinds):
        if width % site:
            fail(f"a spare width of {width} is not a whole number of sites")
    rows_at_y = {}
    for index, row in enumerate(rows):
        row["blocked"] = numpy.zeros(row["count"], dtype=bool)
        row["taken"] = numpy.zeros(row["count"], dtype=bool)
        rows_at_y.setdefault(row["y"], []).append(index)
    for box in geometry["blocked"]:
        for row in rows:
            if box[1] < row["y"] + height and box[3] > row["y"]:
                low = max(0, (box[0] - row["x"]) // site)
                high = min(row["count"], -(-(box[2] - row["x"]) // site))
                if high > low:
                    row["blocked"][low:high] = True
    gaps = []
    # Mark each cell in every row segment that it covers; blockages split a row into segments at one height
    for box in geometry["cells"]:
        if box[1] not in rows_at_y:
            fail(f"a cell at {box} does not start on a row")
        y = box[1]
        while y < box[3]:
            for index in rows_at_y.get(y, []):
                row = rows[index]
                low = (box[0] - row["x"]) // site
                high = -(-(box[2] - row["x"]) // site)
                if high > 0 and low < row["count"]:
                    row["taken"][max(0, low):min(row["count"], high)] = True
            y += height
    for row in rows:
        edges = numpy.flatnonzero(numpy.diff(row["taken"].astype(numpy.int8)))
        for left, right in zip(edges[::2], edges[1::2]):
            if row["taken"][left] and not row["taken"][left + 1]:
                gaps.append(right - left)
    if gaps:
        say(f"the narrowest gap between start cells is {min(gaps)} sites; spares keep {CLEARANCE}")

    # Wires over the rows, by row: net, first and last site covered
    wires = read_wires(lef_path, def_path, read_widths(lef_path))
    say(f"read {len(wires)} M1 and M2 shapes of signal nets, {len(tight)} nets are tight")
    row_wires = [[] for _ in rows]
    ys = numpy.array([row["y"] for row in rows])
    for name, box in wires:
        first = max(0, numpy.searchsorted(ys, box[1] - height, side="right"))
        for index in range(first, len(rows)):
            row = rows[index]
            if row["y"] >= box[3]:
                break
            if box[1] >= row["y"] + height:
                continue
            low = (box[0] - row["x"]) // site
            high = -(-(box[2] - row["x"]) // site)
            row_wires[index].append((low, high, name))
    for index, row in enumerate(rows):
        items = row_wires[index]
        row["wire_low"] = numpy.array([item[0] for item in items], dtype=numpy.int64)
        row["wire_high"] = numpy.array([item[1] for item in items], dtype=numpy.int64)
        row["wire_weight"] = numpy.array([TIGHT_COST if item[2] in tight else NET_COST for item in items])
        row["wire_names"] = [item[2] for item in items]

    # Grid boxes over the core, kept where enough of them lies in free rows
    pitch = float(pitch_text) * dbu
    columns = max(1, round((core[2] - core[0]) / pitch))
    grid_rows = max(1, round((core[3] - core[1]) / pitch))
    box_width = (core[2] - core[0]) / columns
    box_height = (core[3] - core[1]) / grid_rows
    say(f"grid of {columns} columns by {grid_rows} rows, {box_width / dbu:.2f} by {box_height / dbu:.2f} um")
    plan = []
    crossed = {}
    groups = 0
    for grid_row in range(grid_rows):
        for column in range(columns):
            box = (core[0] + column * box_width, core[1] + grid_row * box_height,
                   core[0] + (column + 1) * box_width, core[1] + (grid_row + 1) * box_height)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            inside = [index for index, row in enumerate(rows) if row["y"] >= box[1] and row["y"] + height <= box[3]]
            free_area = 0
            nearest = None
            for index in inside:
                row = rows[index]
                low = max(0, int((box[0] - row["x"]) // site))
                high = min(row["count"], int((box[2] - row["x"]) // site))
                if high <= low:
                    continue
                open_sites = numpy.flatnonzero(~row["blocked"][low:high]) + low
                free_area += len(open_sites) * site * height
                if len(open_sites):
                    xs = row["x"] + open_sites * site
                    distances = numpy.abs(xs - centre[0]) + abs(row["y"] + height / 2 - centre[1])
                    best = int(numpy.argmin(distances))
                    if nearest is None or distances[best] < nearest[0]:
                        nearest = (distances[best], xs[best], row["y"] + height / 2)
            if free_area < MIN_ROW_SHARE * box_width * box_height or nearest is None:
                continue
            group = f"spare_{column}_{grid_row}"
            focus = (nearest[1], nearest[2])
            placed = place_group(group, kinds, rows, inside, box, focus, site, height, dbu, crossed)
            if placed is None:
                say(f"{group}: no room for the group in its box, skipped")
                continue
            plan.extend(placed)
            groups += 1

    tight_crossed = sum(1 for name in crossed if name in tight)
    with open(plan_path, "w") as out:
        out.write("# Generated by eco/spares/plan_spares.py: name master x y orientation group\n")
        for item in plan:
            out.write("%s %s %d %d %s %s\n" % item)
    say(f"{groups} groups of {len(kinds)} cells, {len(plan)} cells; they cross the wires of {len(crossed)} nets "
        f"({tight_crossed} tight)")
    if tight_crossed:
        say("tight nets crossed: " + " ".join(sorted(name for name in crossed if name in tight)))


def place_group(group, kinds, rows, inside, box, focus, site, height, dbu, crossed):
    """Place each kind of the group, widest first, at the cheapest legal place in the box."""
    windows = []
    for index in inside:
        row = rows[index]
        low = max(0, int((box[0] - row["x"]) // site))
        high = min(row["count"], int((box[2] - row["x"]) // site))
        if high <= low:
            continue
        near = (row["wire_low"] < high) & (row["wire_high"] > low)
        windows.append((index, low, high, row["wire_low"][near], row["wire_high"][near], row["wire_weight"][near],
                        [name for name, hit in zip(row["wire_names"], near) if hit]))
    placed = []
    for kind, master, width in sorted(kinds, key=lambda item: -item[2]):
        sites = width // site
        best = None
        for index, low, high, wire_low, wire_high, wire_weight, _ in windows:
            if high - low < sites:
                continue
            row = rows[index]

            # Legal starts: the cell and its clearance on both sides free of cells and blockages
            first = low - CLEARANCE
            last = high + CLEARANCE
            busy = numpy.ones(last - first, dtype=numpy.int64)
            inner_low = max(0, first)
            inner_high = min(row["count"], last)
            busy[inner_low - first:inner_high - first] = row["taken"][inner_low:inner_high] | \
                row["blocked"][inner_low:inner_high]
            sums = numpy.concatenate(([0], numpy.cumsum(busy)))
            starts = numpy.arange(low, high - sites + 1)
            span = sums[starts - first + sites + CLEARANCE] - sums[starts - first - CLEARANCE]
            starts = starts[span == 0]
            if not len(starts):
                continue

            # Cost: wires crossed, and distance from the group's centre
            cost = numpy.zeros(len(starts))
            if len(wire_low):
                hits = (wire_low[None, :] < (starts + sites)[:, None]) & (wire_high[None, :] > starts[:, None])
                cost += hits.astype(float) @ wire_weight
            xs = row["x"] + starts * site + width / 2
            cost += DISTANCE_COST * (numpy.abs(xs - focus[0]) + abs(row["y"] + height / 2 - focus[1])) / dbu
            pick = int(numpy.argmin(cost))
            if best is None or cost[pick] < best[0]:
                best = (cost[pick], index, int(starts[pick]))
        if best is None:
            for index, start, sites_taken in placed_sites(placed):
                rows[index]["taken"][start:start + sites_taken] = False
            return None
        _, index, start = best
        row = rows[index]
        row["taken"][start:start + sites] = True
        for window in windows:
            if window[0] == index:
                for low, high, name in zip(window[3], window[4], window[6]):
                    if low < start + sites and high > start:
                        crossed[name] = True
        placed.append((f"{group}_{kind}", master, row["x"] + start * site, row["y"], row["orient"], group,
                       index, start, sites))
    return [item[:6] for item in placed]


def placed_sites(placed):
    return [(item[6], item[7], item[8]) for item in placed]


if __name__ == "__main__":
    main()
