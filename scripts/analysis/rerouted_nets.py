#!/usr/bin/env python3
"""Rerouted nets between two DEFs"""

import argparse
import collections
import re
import sys


def read_nets(path):
    """Return {net: (connections, wiring elements, text)} from a DEF's NETS section."""
    nets = {}
    inside = False
    ended = False
    statement = []
    with open(path) as file:
        for line in file:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                ended = True
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                name, connections, elements, text = parse_net(" ".join(statement))
                nets[name] = (connections, elements, text)
                statement = []
    if not ended:
        raise SystemExit(f"rerouted_nets: FAIL {path} has no complete NETS section")
    return nets


def parse_net(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1]
    connections = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]))
    routing = ""
    match = re.search(r"\+ (ROUTED|FIXED|COVER) (.*?)(?=\s\+ (?!ROUTED|FIXED|COVER|NEW)\w|\s;$|$)", text)
    if match:
        routing = match.group(2).rstrip(" ;")
    elements = []
    for chunk in re.split(r"\bNEW\b", routing):
        elements.append(expand(chunk.split()))
    elements = tuple(sorted(element for element in elements if element))
    return name, frozenset(connections), elements, routing


def expand(tokens):
    """Resolve the '*' of each point against the point before it."""
    out = []
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            point = []
            for axis, value in enumerate(values[:2]):
                point.append(previous[axis] if value == "*" and previous else value)
            point += values[2:]
            previous = point
            out.append("(" + " ".join(point) + ")")
            index = end + 1
            continue
        out.append(token)
        index += 1
    return " ".join(out)


def read_list(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--routed", action="append", default=[],
                        help="a route stage's list of the nets that it routed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"reading {arguments.start_def}", flush=True)
    start = read_nets(arguments.start_def)
    print(f"  {len(start)} nets", flush=True)
    print(f"reading {arguments.final_def}", flush=True)
    final = read_nets(arguments.final_def)
    print(f"  {len(final)} nets", flush=True)

    # Classify every net of either database
    kinds = {}
    for name in set(start) | set(final):
        if name not in start:
            kinds[name] = "added"
        elif name not in final:
            kinds[name] = "removed"
        elif start[name][2] == final[name][2]:
            kinds[name] = "same text"
        elif start[name][1] == final[name][1]:
            kinds[name] = "same shapes"
        else:
            kinds[name] = "rewired"
        if name in start and name in final and start[name][0] != final[name][0]:
            kinds[name] += ", pins changed"
    counts = collections.Counter(kinds.values())

    with open(arguments.out, "w") as report:
        def emit(line=""):
            print(line, flush=True)
            report.write(line + "\n")

        emit(f"# start {arguments.start_def}")
        emit(f"# final {arguments.final_def}")
        emit(f"nets in start {len(start)}, in final {len(final)}")
        for kind, count in sorted(counts.items()):
            emit(f"{kind:32s} {count}")
        rerouted = {name for name, kind in kinds.items() if kind.startswith("rewired")}
        emit(f"start nets whose wiring changed: {len([n for n in rerouted if n in start])}")

        for path in arguments.routed:
            listed = read_list(path)
            emit("")
            emit(f"# {path}: {len(listed)} nets")
            tally = collections.Counter(kinds.get(name, "in neither DEF") for name in listed)
            for kind, count in sorted(tally.items()):
                emit(f"{kind:32s} {count}")
            for name in listed:
                if not kinds.get(name, "").startswith("rewired"):
                    emit(f"listed, wiring not changed: {name} ({kinds.get(name, 'in neither DEF')})")
            for name in sorted(rerouted - set(listed)):
                emit(f"changed, not listed: {name} ({kinds[name]})")
    print(f"wrote {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
