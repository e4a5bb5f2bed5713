# Static IR drop per rail

import csv
import json
import re
import sys
from pathlib import Path

signoff = Path(sys.argv[1])
out = Path(sys.argv[2])


def fail(text):
    print(f"ir: FAIL {text}")
    sys.exit(1)


if not (signoff / "report.json").is_file():
    fail(f"{signoff / 'report.json'} is missing")
report = json.loads((signoff / "report.json").read_text())
check = report["checks"].get("ir")
if not check:
    fail("report.json has no ir check")
lines = [f"# {signoff}, sign-off verdict {report['verdict']}, ir check {check['status']}"]
for item in check["items"]:
    lines.append(f"# ir/{item['name']}: {item['text']}")
for note in check.get("notes", []):
    lines.append(f"# note: {note}")

# Read the solver's summary of each rail
lines.append("")
lines.append(f"{'rail':<5} {'supply_V':>8} {'worst_mV':>9} {'worst_%':>8} {'average_mV':>11} {'power_mW':>9}")
rails = {}
for rail in ("VDD", "VSS"):
    log = signoff / f"ir/{rail}.log"
    if not log.is_file():
        fail(f"{log} is missing")
    text = log.read_text()
    fields = {}
    for key, label in [("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("average", "Average IR drop"),
                       ("percent", "Percentage drop"), ("power", "Total power")]:
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            fail(f"no '{label}' in {log}")
        fields[key] = float(match[1])
    rails[rail] = fields
    lines.append(f"{rail:<5} {fields['supply']:8.2f} {fields['worst'] * 1000:9.2f} {fields['percent']:8.2f} "
                 f"{fields['average'] * 1000:11.2f} {fields['power'] * 1000:9.1f}")

# Find the worst nodes of each rail
supply = rails["VDD"]["supply"]
for rail in ("VDD", "VSS"):
    path = signoff / f"ir/{rail}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    nodes = []
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            nodes.append((drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"])))
    nodes.sort(reverse=True)
    lines.append("")
    lines.append(f"{rail}: worst nodes")
    seen = set()
    for drop, instance, x, y in nodes:
        if instance in seen:
            continue
        seen.add(instance)
        lines.append(f"  {drop * 1000:6.2f} mV  ({x:7.2f}, {y:7.2f})  {instance}")
        if len(seen) == 6:
            break
    cells = [node for node in nodes if "u_macro" not in node[1]]
    lines.append(f"  worst standard cell: {cells[0][0] * 1000:.2f} mV at ({cells[0][2]:.2f}, {cells[0][3]:.2f}), {cells[0][1]}")
    over = [node for node in cells if node[0] > 0.01 * supply]
    if over:
        lines.append(f"  {len(over)} cell nodes over 1% of the supply, within x {min(n[2] for n in over):.1f} to {max(n[2] for n in over):.1f}, "
                     f"y {min(n[3] for n in over):.1f} to {max(n[3] for n in over):.1f} um")

# Read the power that each macro was given
tcl = (signoff / "ir/VDD.tcl").read_text()
watts = dict((name.replace("\\", ""), float(value) * 1000) for name, value in re.findall(r'"([^"]*u_macro)" "([^"]+)"', tcl))
if len(watts) != 20:
    fail(f"{len(watts)} macros with power in ir/VDD.tcl, not 20")
lines.append("")
lines.append("macro power used by the analysis, mW:")
for name in sorted(watts):
    lines.append(f"  {watts[name]:6.3f}  {name}")
lines.append(f"  {sum(watts.values()):6.2f}  all 20")

out.mkdir(parents=True, exist_ok=True)
(out / "ir.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
