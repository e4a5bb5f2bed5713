#!/usr/bin/env python3
"""Ground and coupling capacitance of chosen nets in two SPEFs"""

import argparse
import collections
import re
import sys


def read_spef(path, wanted):
    """Return {net: (total_pf, ground_pf, {partner: coupling_pf}, resistance_ohm)} for the wanted nets."""
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                current = None
                if name in wanted:
                    current = {"name": name, "index": fields[1], "pins": set(), "total": float(fields[2]), "ground": 0.0, "coupling": collections.Counter(),
                               "resistance": 0.0}
                    nets[name] = current
                part = None
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                part = "cap"
                continue
            if line.startswith("*RES"):
                part = "res"
                continue
            if line.startswith("*CONN"):
                part = "conn"
                continue
            if part == "conn" and line[:2] in ("*I", "*P"):
                current["pins"].add(line.split()[1])
                continue
            if line.startswith("*END"):
                current = None
                continue
            fields = line.split()
            if part == "cap" and len(fields) == 3:
                current["ground"] += float(fields[2])
            elif part == "cap" and len(fields) == 4:
                own = [node for node in fields[1:3] if node in current["pins"] or node.split(":")[0] == current["index"]]
                others = [node for node in fields[1:3] if node not in own]
                node = others[0] if others else fields[2]
                prefix, suffix = node.split(":", 1)
                other = names.get(prefix, prefix.replace("\\", ""))
                if not suffix.isdigit():
                    other = f"pin {other}/{suffix}"
                current["coupling"][other] += float(fields[3])
            elif part == "res" and len(fields) == 4:
                current["resistance"] += float(fields[3])
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    wanted = [line.strip() for line in open(arguments.nets) if line.strip()]
    rerouted = {line.strip().replace("\\", "") for line in open(arguments.rerouted) if line.strip()}
    print(f"reading {arguments.before}", flush=True)
    before = read_spef(arguments.before, set(wanted))
    print(f"reading {arguments.after}", flush=True)
    after = read_spef(arguments.after, set(wanted))

    with open(arguments.out, "w") as report:
        def emit(line=""):
            print(line)
            report.write(line + "\n")

        emit(f"# before {arguments.before}")
        emit(f"# after  {arguments.after}")
        emit("# caps in fF, resistance in ohm (sum of the net's segments)")
        for name in wanted:
            if name not in before or name not in after:
                emit(f"{name}: missing before={name in before} after={name in after}")
                continue
            old = before[name]
            new = after[name]
            emit(f"{name}: {'rerouted' if name in rerouted else 'held'}; total {old['total'] * 1000:.3f} -> "
                 f"{new['total'] * 1000:.3f} ({(new['total'] - old['total']) * 1000:+.3f}); ground "
                 f"{old['ground'] * 1000:.3f} -> {new['ground'] * 1000:.3f}; coupling "
                 f"{sum(old['coupling'].values()) * 1000:.3f} -> {sum(new['coupling'].values()) * 1000:.3f}; "
                 f"R {old['resistance']:.1f} -> {new['resistance']:.1f}")
            partners = set(old["coupling"]) | set(new["coupling"])
            changes = sorted(((new["coupling"].get(p, 0) - old["coupling"].get(p, 0)) * 1000, p) for p in partners)
            for change, partner in sorted(changes, key=lambda item: -abs(item[0]))[:12]:
                if abs(change) < 0.005:
                    break
                status = "rerouted" if partner in rerouted else "held"
                if partner.startswith("spare_"):
                    status = "tie net" if partner in rerouted else "spare"
                emit(f"    {partner:60s} {old['coupling'].get(partner, 0) * 1000:7.3f} -> "
                     f"{new['coupling'].get(partner, 0) * 1000:7.3f} ({change:+.3f}) {status}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
