# Power of the sign-off workload

import csv
import json
import re
import sys
from pathlib import Path

signoff = Path(sys.argv[1])
out = Path(sys.argv[2])
INSTANCES_ON_DIE = 24


def fail(text):
    print(f"power: FAIL {text}")
    sys.exit(1)


def macro_label(name):
    match = re.search(r"g_half\[(\d)\]\.g_way\[(\d)\]", name)
    if match:
        return f"way {match[2]}, half {match[1]}"
    match = re.search(r"g_half\[(\d)\]\.u_replacement", name)
    if match:
        return f"replacement {match[1]}"
    return "hint queue" if "u_hint_queue" in name else "tracker payload"


for path in ["report.json", "power/instances.tsv", "power/power.log", "activity/run.log", "activity/activity.tcl", "ir/VDD.tcl"]:
    if not (signoff / path).is_file():
        fail(f"{signoff / path} is missing")

# Read the sign-off figures
report = json.loads((signoff / "report.json").read_text())
check = report["checks"].get("power")
if not check or check["status"] != "pass":
    fail("the sign-off power check did not pass")
figures = report["figures"]
lines = [f"# {signoff}, sign-off verdict {report['verdict']}"]
for item in check["items"]:
    lines.append(f"# power/{item['name']}: {item['text']}")
for note in check.get("notes", []):
    lines.append(f"# note: {note}")

# Describe the workload from the bench's own log
run = (signoff / "activity/run.log").read_text()
clock = re.search(r"^SIGNOFF clock (\S+) (\S+) (\d+)", run, re.M)
if not clock:
    fail("no clock line in activity/run.log")
lines.append("")
lines.append(f"workload: {clock[3]} cycles of {clock[1]} at {float(clock[2]) * 1000:.0f} ps, {figures['workload_ns']:.1f} ns")
for line in run.splitlines():
    if re.match(r"^(test |cycle |FIGURE |BENCH )", line):
        lines.append(f"  {line}")

# Split the block's power
total = figures["power_mw"]
macros = figures["macro_power_mw"]
clock_tree = figures["clock_power_mw"]
sequential = figures["sequential_power_mw"]
combinational = figures["combinational_power_mw"]
lines.append("")
lines.append(f"{'part':<26} {'mW':>8} {'share':>7}")
for label, value in [("macros", macros), ("clock tree", clock_tree), ("registers", sequential),
                     ("combinational logic", combinational), ("block", total)]:
    lines.append(f"{label:<26} {value:8.2f} {100 * value / total:6.1f}%")
lines.append(f"{'internal / switching / leakage':<26} {figures['internal_power_mw']:.2f} / {figures['switching_power_mw']:.2f} / "
             f"{figures['leakage_power_mw']:.2f} mW of the cells and the macros' Liberty, without power.macro_mw")
lines.append(f"{'die, 24 instances':<26} {INSTANCES_ON_DIE * total:8.1f}")

# Read each macro's Liberty power and the figure that the IR analysis used
liberty = {}
with open(signoff / "power/instances.tsv") as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if row["cell"].startswith("fake"):
            liberty[row["instance"]] = (row["cell"], float(row["total_w"]) * 1000)
if len(liberty) != 20:
    fail(f"{len(liberty)} macros in power/instances.tsv, not 20")
watts = dict((name.replace("\\", ""), float(value) * 1000) for name, value in
             re.findall(r'"([^"]*u_macro)" "([^"]+)"', (signoff / "ir/VDD.tcl").read_text()))

# Read each macro's enable activity in the workload
activity = {}
pattern = re.compile(r'activity\((\S*u_macro)\.(ce_in|ren_in|we_in|wen_in)\)" \{(\S+) (\S+)\}')
with open(signoff / "activity/activity.tcl") as tcl:
    for line in tcl:
        match = pattern.search(line)
        if match:
            name = match[1].replace("\\", "").replace(".u_way.", ".u_way/").replace(".u_replacement.", ".u_replacement/")
            name = name.replace("u_filter.", "u_filter/").replace("u_hint_queue.storage.", "u_hint_queue/storage/")
            name = name.replace("u_tracker.u_payload.", "u_tracker/u_payload/")
            kind = "enable" if match[2] in ("ce_in", "ren_in") else "write"
            activity.setdefault(name, {})[kind] = float(match[4])

lines.append("")
lines.append(f"{'macro':<18} {'master':<18} {'enable':>7} {'write':>7} {'liberty_mW':>10} {'added_mW':>9} {'used_mW':>8}")
liberty_sum = 0.0
used_sum = 0.0
for name in sorted(liberty, key=lambda name: (name.startswith("u_filter") is False, name)):
    cell, power = liberty[name]
    if name not in watts:
        fail(f"{name} has no power in ir/VDD.tcl")
    duty = activity.get(name, {})
    liberty_sum += power
    used_sum += watts[name]
    lines.append(f"{macro_label(name):<18} {cell:<18} {duty.get('enable', float('nan')):7.3f} {duty.get('write', float('nan')):7.3f} "
                 f"{power:10.3f} {watts[name] - power:9.3f} {watts[name]:8.3f}")
lines.append(f"{'all 20':<18} {'':<18} {'':>7} {'':>7} {liberty_sum:10.2f} {used_sum - liberty_sum:9.2f} {used_sum:8.2f}")
enables = sum(duty.get("enable", 0.0) for duty in activity.values())
lines.append(f"# enable and write: fraction of the workload's time that the macro's pin is high; "
             f"{enables:.2f} macros are enabled in an average cycle")
lines.append("# liberty: the kit model's internal and leakage power; added: power.macro_mw of the sign-off limits")
if abs(used_sum - macros) > 0.01:
    fail(f"the macros sum to {used_sum:.3f} mW, the sign-off figure is {macros:.3f} mW")

out.mkdir(parents=True, exist_ok=True)
(out / "power.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
