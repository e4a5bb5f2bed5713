#!/usr/bin/env python3
"""kilgore_rfo wire estimate correlation report"""

import argparse
import collections
import math
import os
import re
import sys
import time

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
ESTIMATES = ["placement", "global_route"]

# Platform wire figures in ohm/um and fF/um
PLATFORM_R = {"M1": 70.4175, "M2": 46.2311, "M3": 36.3251, "M4": 20.3083,
              "M5": 19.3005, "M6": 11.8619, "M7": 12.5311}
PLATFORM_C = {"M1": 0.0, "M2": 0.184542, "M3": 0.153955, "M4": 0.189434,
              "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}
PLATFORM_SIGNAL = (32.3151, 0.173323)
PLATFORM_CLOCK = (51.3971, 0.144549)

started = time.time()


def progress(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read a SPEF file as total capacitance (fF) and summed resistance (ohm) a net
def read_spef(path):
    names = {}
    nets = {}
    c_scale = 1.0
    r_scale = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                net = unescape(names.get(key, key))
                nets[net] = [float(fields[2]) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*PORTS"):
                section = None
            elif section == "names" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * r_scale
    return nets


# Read the path files of scripts/correlate.tcl
def read_paths(path):
    paths = {}
    current = None
    with open(path) as records:
        for line in records:
            fields = tcl_list(line)
            if fields[0] == "path":
                label = int(fields[1])
                current = {
                    "start": fields[2], "end": fields[3], "slack": float(fields[4]),
                    "launch": float(fields[5]), "capture": float(fields[6]),
                    "margin": float(fields[7]), "arrival": float(fields[8]),
                    "required": float(fields[9]), "worst": float(fields[10]),
                    "clock": None if fields[11] == "-" else float(fields[11]), "points": []}
                paths[label] = current
            elif fields[0] == "point":
                point = {"pin": fields[1], "edge": fields[2], "arrival": float(fields[3])}
                if len(fields) > 5:
                    point["direction"] = fields[4]
                    point["net"] = unescape(fields[5])
                current["points"].append(point)
    return paths


def tcl_list(line):
    fields = []
    for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line):
        fields.append(braced if braced or not plain else plain)
    return fields


def read_nets(path):
    nets = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            row["net"] = unescape(row["net"])
            row["pins"] = int(row["pins"])
            row["hpwl"] = float(row["hpwl"])
            row["hot_spot"] = row["hot_spot"] == "1"
            row["length"] = {layer: float(row[layer]) for layer in LAYERS}
            row["vias"] = {cut: int(row[cut]) for cut in CUTS}
            row["total"] = sum(row["length"].values())
            nets[row["net"]] = row
    return nets


# Split a path into cell and wire arcs, keyed by the net they drive
def arcs(path):
    result = []
    points = path["points"]
    for index in range(1, len(points)):
        before = points[index - 1]
        after = points[index]
        delay = after["arrival"] - before["arrival"]
        if before.get("direction") == "output" or "/" not in before["pin"]:
            kind = "wire"
        else:
            kind = "cell"
        net = after["net"] if kind == "cell" else before["net"]
        result.append((kind, net, before["pin"], after["pin"], delay))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of scripts/correlate.tcl")
    parser.add_argument("--spef", required=True, help="extraction of the routed database")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    out = options.out
    lines = []

    def say(text=""):
        lines.append(text)

    # Read the measurements
    nets = read_nets(f"{out}/nets_routed.tsv")
    progress(f"{len(nets)} routed nets read")
    extracted = read_spef(options.spef)
    progress(f"{len(extracted)} extracted nets read")
    estimated = {}
    for estimate in ESTIMATES:
        estimated[estimate] = read_spef(f"{out}/{estimate}_slow.spef")
        progress(f"{len(estimated[estimate])} nets of the {estimate} estimate read")
    global_lengths = {}
    with open(f"{out}/nets_global_route.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            global_lengths[unescape(fields[0])] = {layer: float(value) for layer, value in zip(header[1:], fields[1:])}
    progress(f"{len(global_lengths)} global route lengths read")
    paths = {"extracted": read_paths(f"{out}/paths_extracted.txt")}
    variants = list(ESTIMATES)
    for estimate in ESTIMATES:
        paths[estimate] = read_paths(f"{out}/paths_{estimate}.txt")
        if os.path.exists(f"{out}/paths_{estimate}_fitted.txt"):
            paths[f"{estimate}_fitted"] = read_paths(f"{out}/paths_{estimate}_fitted.txt")
            variants.append(f"{estimate}_fitted")
    progress(f"{len(paths['extracted'])} extracted paths read")

    # Regress extracted R and C on the routed length by layer
    signal = [row for name, row in nets.items()
              if row["type"] == "SIGNAL" and name in extracted and row["total"] > 0]
    clock = [row for name, row in nets.items()
             if row["type"] == "CLOCK" and name in extracted and row["total"] > 0]
    length_matrix = numpy.array([[row["length"][layer] for layer in LAYERS] for row in signal])
    via_matrix = numpy.array([[row["vias"][cut] for cut in CUTS] for row in signal], dtype=float)
    cap = numpy.array([extracted[row["net"]][0] for row in signal])
    res = numpy.array([extracted[row["net"]][1] for row in signal])
    used = length_matrix.sum(axis=0) > 0
    c_fit = numpy.zeros(len(LAYERS))
    c_fit[used] = numpy.linalg.lstsq(length_matrix[:, used], cap, rcond=None)[0]
    r_design = numpy.hstack([length_matrix[:, used], via_matrix])
    r_solution = numpy.linalg.lstsq(r_design, res, rcond=None)[0]
    r_fit = numpy.zeros(len(LAYERS))
    r_fit[used] = r_solution[:used.sum()]
    via_fit = r_solution[used.sum():]
    c_model = length_matrix @ c_fit
    r_model = r_design @ r_solution
    c_error = numpy.sqrt(numpy.mean((cap - c_model) ** 2))
    r_error = numpy.sqrt(numpy.mean((res - r_model) ** 2))
    c_r2 = 1 - numpy.sum((cap - c_model) ** 2) / numpy.sum((cap - cap.mean()) ** 2)
    r_r2 = 1 - numpy.sum((res - r_model) ** 2) / numpy.sum((res - res.mean()) ** 2)
    progress(f"regression over {len(signal)} signal nets done")

    # Check the fit on nets that stay on one layer
    single = {}
    for index, layer in enumerate(LAYERS):
        share = length_matrix[:, index] / numpy.maximum(length_matrix.sum(axis=1), 1e-9)
        chosen = (share > 0.9) & (length_matrix.sum(axis=1) > 5)
        if chosen.sum() >= 20:
            total = length_matrix[chosen].sum()
            single[layer] = (int(chosen.sum()), cap[chosen].sum() / total, res[chosen].sum() / total)

    layer_totals = length_matrix.sum(axis=0)
    signal_length = layer_totals.sum()
    say("Per-layer unit R and C of the extraction, regression over every routed signal net")
    say(f"  nets {len(signal)}, routed signal length {signal_length:.0f} um; "
        f"C fit R2 {c_r2:.3f} (rms {c_error:.2f} fF), R fit R2 {r_r2:.3f} (rms {r_error:.1f} ohm)")
    say(f"  {'layer':6} {'length um':>10} {'share':>6} {'C fF/um':>8} {'platform':>8} {'ratio':>6} "
        f"{'R ohm/um':>9} {'platform':>8} {'ratio':>6}   single-layer nets: count C R")
    for index, layer in enumerate(LAYERS):
        check = single.get(layer)
        check_text = f"{check[0]:6d} {check[1]:.4f} {check[2]:.2f}" if check else ""
        platform_c = PLATFORM_C[layer]
        say(f"  {layer:6} {layer_totals[index]:10.0f} {layer_totals[index] / signal_length:6.1%} "
            f"{c_fit[index]:8.4f} {platform_c:8.4f} "
            f"{(c_fit[index] / platform_c if platform_c else float('nan')):6.2f} "
            f"{r_fit[index]:9.2f} {PLATFORM_R[layer]:8.2f} {r_fit[index] / PLATFORM_R[layer]:6.2f}   {check_text}")
    say("  via resistance by cut, ohm: " + ", ".join(f"{cut} {value:.1f}" for cut, value in zip(CUTS, via_fit)))
    hot = numpy.array([row["hot_spot"] for row in signal])
    say(f"  extracted C over the fitted model: {cap[hot].sum() / c_model[hot].sum():.3f} on the {hot.sum()} nets "
        f"that cross the hot spot, {cap[~hot].sum() / c_model[~hot].sum():.3f} on the others")

    # Average the fitted figures over the routed layer mix for set_wire_rc
    signal_r = (res.sum()) / signal_length
    signal_c = (cap.sum()) / signal_length
    mix_r = (layer_totals * r_fit).sum() / signal_length
    mix_c = (layer_totals * c_fit).sum() / signal_length
    clock_length = sum(row["total"] for row in clock)
    clock_r = sum(extracted[row["net"]][1] for row in clock) / clock_length
    clock_c = sum(extracted[row["net"]][0] for row in clock) / clock_length
    clock_layers = {layer: sum(row["length"][layer] for row in clock) / clock_length for layer in LAYERS}
    say()
    say("Wire figures averaged over the routed layer mix")
    say(f"  signal: extracted totals {signal_r:.2f} ohm/um, {signal_c:.4f} fF/um; fitted layers over the mix "
        f"{mix_r:.2f} ohm/um, {mix_c:.4f} fF/um; platform set_wire_rc -signal "
        f"{PLATFORM_SIGNAL[0]:.2f}, {PLATFORM_SIGNAL[1]:.4f}")
    say(f"  clock: {len(clock)} nets, {clock_length:.0f} um, extracted totals {clock_r:.2f} ohm/um, "
        f"{clock_c:.4f} fF/um; set_wire_rc -clock -layer M5 gives {PLATFORM_R['M5']:.2f}, {PLATFORM_C['M5']:.4f}")
    say("  clock layer mix: " + ", ".join(f"{layer} {share:.1%}" for layer, share in clock_layers.items() if share > 0.001))

    # Compare routed and global route lengths by layer
    say()
    say("Signal wire length by layer, global route against detailed route (um)")
    for layer in LAYERS:
        routed_total = sum(row["length"][layer] for row in signal)
        global_total = sum(global_lengths.get(row["net"], {}).get(layer, 0.0) for row in signal)
        say(f"  {layer:3} global {global_total:9.0f}  routed {routed_total:9.0f}  ratio {routed_total / global_total if global_total else float('nan'):5.2f}")
    routed_total = sum(row["total"] for row in signal)
    global_total = sum(sum(global_lengths.get(row["net"], {}).get(layer, 0.0) for layer in LAYERS) for row in signal)
    hpwl_total = sum(row["hpwl"] for row in signal)
    say(f"  all global {global_total:9.0f}  routed {routed_total:9.0f}  ratio {routed_total / global_total:5.2f}; HPWL {hpwl_total:.0f}")

    # Compare whole-design totals of each estimate with the extraction
    say()
    say("Whole-design wire totals, signal and clock nets")
    for kind in ("SIGNAL", "CLOCK"):
        names = [name for name, row in nets.items() if row["type"] == kind and name in extracted]
        text = f"  {kind.lower():7} extracted C {sum(extracted[n][0] for n in names) / 1e3:8.1f} pF, " \
               f"R {sum(extracted[n][1] for n in names) / 1e6:7.2f} Mohm"
        for estimate in ESTIMATES:
            values = estimated[estimate]
            text += f"; {estimate} C {sum(values[n][0] for n in names if n in values) / 1e3:8.1f} pF, " \
                    f"R {sum(values[n][1] for n in names if n in values) / 1e6:7.2f} Mohm"
        say(text)

    # Decompose each path's slack change
    say()
    say("Slack change from each estimate to the extraction over the worst paths (ps, mean over paths)")
    net_table = collections.defaultdict(lambda: collections.defaultdict(float))
    net_paths = collections.defaultdict(set)
    path_rows = []
    for estimate in variants:
        totals = collections.defaultdict(float)
        matched = 0
        for label, routed in paths["extracted"].items():
            other = paths[estimate].get(label)
            if other is None or [p["pin"] for p in other["points"]] != [p["pin"] for p in routed["points"]]:
                continue
            matched += 1
            for point, twin in zip(routed["points"], other["points"]):
                twin["direction"] = point.get("direction")
                twin["net"] = point.get("net")
            routed_arcs = arcs(routed)
            other_arcs = arcs(other)

            # Count clock to output at a launching register as a cell arc
            first = routed["points"][0]
            if routed["clock"] is not None and other["clock"] is not None:
                routed_arcs.insert(0, ("cell", first.get("net"), "clock", first["pin"], routed["launch"] - routed["clock"]))
                other_arcs.insert(0, ("cell", first.get("net"), "clock", first["pin"], other["launch"] - other["clock"]))
                routed_launch, other_launch = routed["clock"], other["clock"]
            else:
                routed_launch, other_launch = routed["launch"], other["launch"]
            wire = sum(a[4] - b[4] for a, b in zip(routed_arcs, other_arcs) if a[0] == "wire")
            cell = sum(a[4] - b[4] for a, b in zip(routed_arcs, other_arcs) if a[0] == "cell")
            launch = routed_launch - other_launch
            capture = routed["capture"] - other["capture"]
            margin = routed["margin"] - other["margin"]
            slack = routed["slack"] - other["slack"]
            rest = slack - (capture - margin - launch - wire - cell)
            for key, value in (("slack", slack), ("wire", wire), ("cell", cell), ("launch", launch),
                               ("capture", capture), ("margin", margin), ("rest", rest)):
                totals[key] += value
            if estimate == "global_route":
                path_rows.append((label, routed, other, wire, cell, launch, capture, margin, rest))
            if estimate not in ESTIMATES:
                continue
            for a, b in zip(routed_arcs, other_arcs):
                net_table[a[1]][f"{a[0]}_{estimate}"] += (a[4] - b[4])
                if estimate == "global_route":
                    net_table[a[1]][f"{a[0]}_extracted"] += a[4]
                    net_table[a[1]][f"{a[0]}_count"] += 1
                    net_paths[a[1]].add(label)
        worst = max(paths[estimate].values(), key=lambda path: -path["slack"])["slack"]
        say(f"  {estimate:22} {matched} paths, worst own slack {worst:7.1f}: change {totals['slack'] / matched:+7.1f} = "
            f"-wire {-totals['wire'] / matched:+6.1f} -cell {-totals['cell'] / matched:+6.1f} "
            f"-launch clock {-totals['launch'] / matched:+6.1f} +capture clock {totals['capture'] / matched:+6.1f} "
            f"-setup {-totals['margin'] / matched:+5.1f} other {totals['rest'] / matched:+5.1f}")

    say()
    say("Worst paths, global route estimate against extraction (ps)")
    say(f"  {'#':>3} {'slack est':>9} {'slack ext':>9} {'wire':>6} {'cell':>6} {'launch':>6} {'capture':>7} "
        f"{'launch clk est/ext':>18} {'capture est/ext':>15}  startpoint -> endpoint")
    for label, routed, other, wire, cell, launch, capture, margin, rest in path_rows[:20]:
        launch_other = other["clock"] if other["clock"] is not None else other["launch"]
        launch_routed = routed["clock"] if routed["clock"] is not None else routed["launch"]
        say(f"  {label:3d} {other['slack']:9.1f} {routed['slack']:9.1f} {wire:6.1f} {cell:6.1f} {launch:6.1f} {capture:7.1f} "
            f"{launch_other:8.1f}/{launch_routed:7.1f} {other['capture']:7.1f}/{routed['capture']:7.1f}  "
            f"{routed['start']} -> {routed['end']}")

    # Describe every net on the paths
    hot_nets = {name for name, row in nets.items() if row["hot_spot"]}
    filter_read = set()
    for label, routed in paths["extracted"].items():
        after_macro = False
        for point in routed["points"]:
            if re.search(r"u_filter/.*u_macro/rd_out", point["pin"]):
                after_macro = True
            elif after_macro and point.get("net"):
                filter_read.add(point["net"])
    records = []
    for name, values in net_table.items():
        row = nets.get(name)
        if row is None or name not in extracted:
            continue
        length = row["total"]
        low = (row["length"]["M2"] + row["length"]["M3"]) / length if length else 0.0
        detour = length / row["hpwl"] if row["hpwl"] > 0 else float("nan")
        macro_pins = row["macro_pins"]
        records.append({
            "net": name, "paths": len(net_paths[name]), "row": row, "length": length, "low": low,
            "detour": detour, "macro_address": any(p in macro_pins.split(",") for p in ("addr_in", "raddr_in", "waddr_in")),
            "filter_read": name in filter_read, "hot": row["hot_spot"],
            "wire_delta": values["wire_global_route"] / max(values["wire_count"], 1),
            "cell_delta": values["cell_global_route"] / max(values["cell_count"], 1) if values["cell_count"] else 0.0,
            "wire_delta_placement": values["wire_placement"] / max(values["wire_count"], 1),
            "cell_delta_placement": values["cell_placement"] / max(values["cell_count"], 1) if values["cell_count"] else 0.0,
            "wire_extracted": values["wire_extracted"] / max(values["wire_count"], 1),
            "c_ext": extracted[name][0], "r_ext": extracted[name][1],
            "c_grt": estimated["global_route"].get(name, (math.nan, math.nan))[0],
            "r_grt": estimated["global_route"].get(name, (math.nan, math.nan))[1],
            "c_pl": estimated["placement"].get(name, (math.nan, math.nan))[0],
            "r_pl": estimated["placement"].get(name, (math.nan, math.nan))[1],
            "global_length": sum(global_lengths.get(name, {}).get(layer, 0.0) for layer in LAYERS),
            "c_platform": sum(PLATFORM_C[layer] * row["length"][layer] for layer in LAYERS),
            "r_platform": sum(PLATFORM_R[layer] * row["length"][layer] for layer in LAYERS),
        })
    records.sort(key=lambda record: -(record["wire_delta"] + record["cell_delta"]) * record["paths"])

    say()
    say(f"Nets on the worst paths: {len(records)}, by the delay added from the global route estimate "
        "(wire and driver) times the paths that pass them; dpl is the same from the placement estimate")
    say(f"  {'paths':>5} {'dwire':>6} {'dcell':>6} {'wire':>6} {'C grt':>6} {'C ext':>6} {'C@plat':>6} "
        f"{'R grt':>6} {'R ext':>6} {'len':>6} {'grt':>6} {'HPWL':>6} {'det':>5} {'M2M3':>5} {'C pl':>5} {'R pl':>5} {'dpl':>5} flags  net")
    for record in records[:40]:
        flags = "".join(flag for flag, on in (("h", record["hot"]), ("a", record["macro_address"]),
                                              ("f", record["filter_read"]), ("l", record["low"] > 0.5),
                                              ("d", record["detour"] > 1.5)) if on)
        say(f"  {record['paths']:5d} {record['wire_delta']:6.1f} {record['cell_delta']:6.1f} "
            f"{record['wire_extracted']:6.1f} {record['c_grt']:6.1f} {record['c_ext']:6.1f} {record['c_platform']:6.1f} "
            f"{record['r_grt']:6.0f} {record['r_ext']:6.0f} {record['length']:6.1f} {record['global_length']:6.1f} {record['row']['hpwl']:6.1f} "
            f"{record['detour']:5.2f} {record['low']:5.0%} {record['c_pl']:5.1f} {record['r_pl']:5.0f} "
            f"{record['wire_delta_placement'] + record['cell_delta_placement']:5.1f} {flags:5}  {record['net']}")
    say("  flags: h hot spot (x 100-110, y 90-105 um), a macro address, f filter read data after the macro, "
        "l mostly M2 and M3, d routed length over 1.5 times the HPWL")
    say("  C@plat: the platform's layer figures applied to the routed length by layer")

    # Group the added delay by the kind of net
    say()
    crossing = {label for record in records if record["hot"] for label in net_paths[record["net"]]}
    say(f"Delay added to extraction by kind of net; {len(crossing)} of the paths cross the hot spot, "
        f"{sum(1 for r in records if r['macro_address'])} nets drive a macro address, "
        f"{sum(1 for r in records if r['filter_read'])} carry filter read data")
    groups = collections.OrderedDict()
    for record in records:
        weight = record["paths"]
        added = (record["wire_delta"] + record["cell_delta"]) * weight
        added_placement = (record["wire_delta_placement"] + record["cell_delta_placement"]) * weight
        keys = ["all"]
        keys += [key for key, on in (("hot spot", record["hot"]), ("macro address", record["macro_address"]),
                                     ("filter read data", record["filter_read"]), ("mostly M2 and M3", record["low"] > 0.5),
                                     ("detour over 1.5", record["detour"] > 1.5)) if on]
        for key in keys:
            entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += added
            entry[2] += record["c_ext"]
            entry[3] += record["c_grt"]
            entry[4] += record["c_platform"]
            entry[5] += added_placement
            entry[6] += record["c_pl"]
            entry[7] += sum(c_fit[i] * record["row"]["length"][layer] for i, layer in enumerate(LAYERS))
    for key, (count, added, c_ext, c_grt, c_platform, added_placement, c_pl, c_fitted) in groups.items():
        say(f"  {key:18} nets {count:4d}  added from grt {added / 100:6.1f}, from placement {added_placement / 100:6.1f}  "
            f"C ext/grt {c_ext / c_grt:5.2f}, ext/placement {c_ext / c_pl:5.2f}, "
            f"platform figures on routed lengths/grt {c_platform / c_grt:5.2f}, ext/fitted figures on routed lengths {c_ext / c_fitted:5.2f}")
    say("  added: ps a path, averaged over the paths")

    # Split each net's added delay by the log ratios of length, unit C and
    # unit R, the cell part by C alone and the wire part by R times C
    say()
    say("Share of the added delay by cause (ps a path, averaged over the paths)")
    for estimate, label in (("placement", "pl"), ("global_route", "grt")):
        buckets = collections.defaultdict(float)
        for record in records:
            row = record["row"]
            weight = record["paths"] / 100.0
            cell = record["cell_delta" if label == "grt" else "cell_delta_placement"] * weight
            wire = record["wire_delta" if label == "grt" else "wire_delta_placement"] * weight
            c_est = record[f"c_{label}"]
            r_est = record[f"r_{label}"]
            length_est = c_est / PLATFORM_SIGNAL[1] if label == "pl" else record["global_length"]
            if min(c_est, r_est, length_est, record["c_ext"], record["r_ext"], record["length"]) <= 0.5:
                buckets["short nets"] += cell + wire
                continue
            detour = math.log(record["length"] / length_est)
            unit_c = math.log(record["c_ext"] / c_est) - detour
            unit_r = math.log(record["r_ext"] / r_est) - detour
            for part, logs in ((cell, {"detour": detour, "unit C": unit_c}),
                               (wire, {"detour": 2 * detour, "unit C": unit_c, "unit R": unit_r})):
                total = sum(logs.values())
                if abs(total) < 1e-6:
                    buckets["other"] += part
                    continue
                for key, value in logs.items():
                    name = f"{key} (hot spot)" if key == "unit C" and record["hot"] else key
                    buckets[name] += part * value / total
        say(f"  {estimate:13} " + ", ".join(f"{key} {value:+.1f}" for key, value in sorted(buckets.items())))
    say("  shares can be negative where one cause offsets another on a net; short nets are under 0.5 um, fF or ohm")

    # Split the capacitance gap into length and unit figures
    say()
    c_grt = sum(record["c_grt"] for record in records)
    c_platform = sum(record["c_platform"] for record in records)
    c_ext = sum(record["c_ext"] for record in records)
    r_grt = sum(record["r_grt"] for record in records)
    r_platform = sum(record["r_platform"] for record in records)
    r_ext = sum(record["r_ext"] for record in records)
    say("Wire totals over the nets of the worst paths")
    say(f"  C: global route {c_grt:.0f} fF, platform figures on routed lengths {c_platform:.0f} fF, extracted {c_ext:.0f} fF")
    say(f"  R: global route {r_grt:.0f} ohm, platform figures on routed lengths {r_platform:.0f} ohm (vias left out), "
        f"extracted {r_ext:.0f} ohm")

    # Write the fitted figures for a second estimate
    steiner = sum(estimated["placement"][row["net"]][0] for row in signal if row["net"] in estimated["placement"]) \
        / PLATFORM_SIGNAL[1]
    placement_r = res.sum() / steiner
    placement_c = cap.sum() / steiner
    with open(f"{out}/fitted_rc.tcl", "w") as fitted:
        fitted.write("# Wire figures fitted to the extraction by scripts/correlate.py, kohm/um and fF/um\n")
        for index, layer in enumerate(LAYERS):
            if layer == "M1":
                continue
            fitted.write(f"set_layer_rc -layer {layer} -resistance {r_fit[index] / 1e3:.5e} -capacitance {c_fit[index]:.5e}\n")
        for cut, value in zip(CUTS, via_fit):
            fitted.write(f"set_layer_rc -via {cut} -resistance {value / 1e3:.3e}\n")
        fitted.write(f"set_wire_rc -signal -resistance {placement_r / 1e3:.5e} -capacitance {placement_c:.5e}\n")
        fitted.write(f"set_wire_rc -clock -resistance {clock_r / 1e3:.5e} -capacitance {clock_c:.5e}\n")
    say()
    say(f"Placement estimate Steiner length {steiner:.0f} um (its C over the platform figure); per um of it the "
        f"extraction has {placement_r:.2f} ohm and {placement_c:.4f} fF")
    say(f"Fitted figures written to {out}/fitted_rc.tcl")

    say()
    say(f"Runtime of the analysis {time.time() - started:.0f} s")
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
