import re
import sys

BUDGET_PCT = 3.0


def fail(message):
    print(f"FAIL revb-count: {message}")
    sys.exit(1)


# RECORDS
# One file a mode from revb_count.tcl. A file without its end line is a run that broke off.
output_path = sys.argv[1]
modes = {}
for path in sys.argv[2:]:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "end":
        fail(f"{path} is incomplete")
    record = {"hold": {}, "slew": {}}
    for line in lines[:-1]:
        words = line.split()
        if words[0] in ("mode", "parasitics", "hold_uncertainty_ns", "max_transition_ns", "instances") and len(words) >= 2:
            record[words[0]] = " ".join(words[1:])
        elif words[0] in ("hold", "slew") and len(words) == 4 and re.fullmatch(r"-?[0-9.]+", words[3]):
            record[words[0]].setdefault(words[1], {})[words[2]] = float(words[3])
        else:
            fail(f"{path}: line not understood: {line!r}")
    if "mode" not in record or "instances" not in record:
        fail(f"{path} names no mode or instance count")
    modes[record["mode"]] = record
if sorted(modes) != ["func", "shift"]:
    fail(f"records for modes {sorted(modes)}, func and shift needed")

# ESTIMATE
# One hold buffer for each endpoint that fails in any mode or corner, one
# resize for each driver whose net is over the limit anywhere.
instances = int(modes["func"]["instances"])
hold_endpoints = set()
slow_drivers = set()
for record in modes.values():
    for corner in record["hold"].values():
        hold_endpoints.update(corner)
    for corner in record["slew"].values():
        slow_drivers.update(corner)
changes = len(hold_endpoints) + len(slow_drivers)
budget = BUDGET_PCT / 100 * instances
share = 100.0 * changes / instances

with open(output_path, "w") as report:
    for mode, record in sorted(modes.items()):
        report.write(f"parasitics {mode}: {record['parasitics']}\n")
    report.write(f"hold uncertainty {modes['func']['hold_uncertainty_ns']} ns, "
                 f"maximum transition {modes['func']['max_transition_ns']} ns\n\n")
    report.write(f"{'mode':<6} {'corner':<7} {'hold endpoints':>15} {'worst slack ns':>15} {'slow drivers':>13}\n")
    for mode, record in sorted(modes.items()):
        for corner in ("slow", "fast"):
            holds = record["hold"].get(corner, {})
            worst = f"{min(holds.values()):.3f}" if holds else "-"
            report.write(f"{mode:<6} {corner:<7} {len(holds):>15} {worst:>15} {len(record['slew'].get(corner, {})):>13}\n")
    report.write(f"\nhold buffers to add     {len(hold_endpoints)}\n")
    report.write(f"drivers to resize       {len(slow_drivers)}"
                 f" ({sum(1 for name in slow_drivers if name.startswith('port:'))} of them input ports)\n")
    report.write(f"instances changed       {changes} of {instances} ({share:.2f} %, budget {BUDGET_PCT:.0f} % = {budget:.0f})\n")
    report.write("Cells the legalizer moves to make room are not counted.\n")

verdict = "within" if changes <= budget else "OVER"
print(f"INFO revb-count: {len(hold_endpoints)} hold buffers and {len(slow_drivers)} resizes, "
      f"{changes} of {instances} instances ({share:.2f} %), {verdict} the {BUDGET_PCT:.0f} % budget; see {output_path}")
