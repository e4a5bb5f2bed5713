#!/usr/bin/env python3
"""Stop detailed routing when its markers stop falling."""

import glob
import os
import re
import signal
import sys
import time

router_pid = int(sys.argv[1])
report = sys.argv[2]
# passes without a fall before the router is stopped
patience = int(sys.argv[3]) if len(sys.argv) > 3 else 2
poll = float(os.environ.get("ROUTE_WATCH_POLL", "20"))
settle = float(os.environ.get("ROUTE_WATCH_SETTLE", "15"))


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    return True


def pass_reports():
    found = []
    for path in glob.glob(glob.escape(report) + "-*.rpt"):
        match = re.search(r"-(\d+)\.rpt$", path)
        if match:
            found.append((int(match.group(1)), path))
    return sorted(found)


def markers(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type"))


counts = {}
while alive(router_pid):
    time.sleep(poll)
    for number, path in pass_reports():
        if number in counts:
            continue
        # Read a report only once it has stopped growing
        if time.time() - os.path.getmtime(path) < settle:
            continue
        counts[number] = markers(path)
        print(f"route_watch: pass report {number}: {counts[number]} markers", flush=True)
        numbers = sorted(counts)
        if len(numbers) > patience:
            now = counts[numbers[-1]]
            earlier = counts[numbers[-1 - patience]]
            if now >= earlier:
                print(f"route_watch: {now} markers after pass report {numbers[-1]}, none fewer than "
                      f"{earlier} of report {numbers[-1 - patience]}; stopping the router", flush=True)
                os.kill(router_pid, signal.SIGTERM)
                sys.exit(1)
print("route_watch: the router has ended", flush=True)
