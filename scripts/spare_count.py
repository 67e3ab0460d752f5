import argparse
import re
import sys
from collections import Counter, defaultdict

CHECK = "spare-count"
SPARE = re.compile(r"^spare_(\d{3})_(\w+)_(\d+)$")
REACH_BOUND = 150.0                 # um, the grid's reach target
TIE_LOADS = 8
REGISTER_PINS = {"CLK": "sg13g2_tielo", "D": "sg13g2_tielo", "SCD": "sg13g2_tielo", "SCE": "sg13g2_tielo",
                 "RESET_B": "sg13g2_tiehi"}


def stop(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return [line.split() for line in open(path).read().splitlines() if line.strip()]
    except OSError as error:
        stop(f"cannot read {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("--places", required=True, help="cell_places.tcl's print of revision D's database")
parser.add_argument("--grid", required=True, help="make spare-grid's group list")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# GRID
kinds = Counter()
points = {}
for words in read_lines(arguments.grid):
    if words[0] in ("pitch", "reach") and len(words) == 2:
        continue
    if words[0] in ("cell", "tie") and len(words) >= 3:
        kinds[words[1]] += int(words[2])
    elif words[0] == "group" and len(words) == 4:
        points[words[1]] = (float(words[2]), float(words[3]))
    else:
        stop(f"unparsed line in {arguments.grid}: {' '.join(words)}")
if not points or not kinds:
    stop(f"{arguments.grid} holds no group or no cell")

# DATABASE
cells, spares, pins, nets, masters = [], {}, defaultdict(dict), {}, {}
cell_area = 0.0
for words in read_lines(arguments.places):
    if words[0] == "cell" and len(words) == 6:
        name, master, x, y, area = words[1], words[2], float(words[3]), float(words[4]), float(words[5])
        if SPARE.match(name):
            spares[name] = (master, x, y, area)
        else:
            cells.append((name, x, y))
            cell_area += area
    elif words[0] == "pin" and len(words) == 5:
        pins[words[1]][words[2]] = (words[3], words[4])
    elif words[0] == "net" and len(words) == 4:
        nets[words[1]] = (words[2].split(","), int(words[3]))
    elif words[0] == "master" and len(words) == 5:
        masters[words[1]] = int(words[4])
    elif words[0] not in ("core", "site", "keepout", "macro"):
        stop(f"unparsed line in {arguments.places}: {' '.join(words)}")
if not cells:
    stop(f"{arguments.places} holds no cell")

failed = False


def verdict(kind, ok, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {CHECK} {kind}: {detail}")
    failed |= not ok


# GROUPS
# Every grid point has its group, with the grid file's cells, and no group
# stands where the grid has none.
members = defaultdict(list)
for name, (master, x, y, area) in spares.items():
    members[SPARE.match(name).group(1)].append(name)
findings = []
for number in sorted(points):
    found = Counter(spares[name][0] for name in members.get(number, []))
    if not found:
        findings.append(f"group {number} missing (grid point {points[number][0]:.2f} {points[number][1]:.2f})")
    elif found != kinds:
        extra = (found - kinds) + (kinds - found)
        findings.append(f"group {number} differs in {', '.join(sorted(extra))}")
for number in sorted(set(members) - set(points)):
    findings.append(f"group {number} is not on the grid")
expected = sum(kinds.values())
verdict("groups", not findings, "; ".join(findings[:4]) if findings else
        f"{len(points)} groups of {expected} cells, {len(spares)} cells")

# TIES
# Each input of a spare is on a tie net of its own group with at most eight
# loads, and each output is open. The register's clock, data and scan pins
# are tied low and its reset high.
findings = []
for name, (master, *_) in sorted(spares.items()):
    number = SPARE.match(name).group(1)
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        continue
    inputs = {pin: net for pin, (direction, net) in pins[name].items() if direction == "INPUT"}
    if len(inputs) != masters.get(master, -1):
        findings.append(f"{name}: {len(inputs)} inputs printed")
    for pin, net in inputs.items():
        drivers, loads = nets.get(net, ([], 0))
        tie = drivers[0] if len(drivers) == 1 else ""
        tie_master = spares.get(tie, ("",))[0]
        if net == "-" or not tie.startswith(f"spare_{number}_tie"):
            findings.append(f"{name}/{pin} is not on a tie cell of its group ({net})")
        elif loads > TIE_LOADS:
            findings.append(f"{net} has {loads} loads")
        elif master == "sg13g2_sdfrbpq_1" and REGISTER_PINS.get(pin, tie_master) != tie_master:
            findings.append(f"{name}/{pin} is on {tie_master}")
    for pin, (direction, net) in pins[name].items():
        if direction == "OUTPUT" and net != "-":
            findings.append(f"{name}/{pin} drives {net}")
verdict("ties", not findings, "; ".join(findings[:4]) if findings else
        f"{sum(1 for words in nets if nets[words][0][0].startswith('spare_'))} tie nets, inputs tied, outputs open")

# AREA BY KIND
by_kind = defaultdict(lambda: [0, 0.0])
for master, x, y, area in spares.values():
    by_kind[master][0] += 1
    by_kind[master][1] += area
spare_area = sum(area for _, area in by_kind.values())
lines = [f"{'cell':<22} {'count':>6} {'area um2':>10}"]
lines += [f"{master:<22} {count:6d} {area:10.1f}" for master, (count, area) in sorted(by_kind.items())]
lines.append(f"{'all':<22} {len(spares):6d} {spare_area:10.1f}")
lines.append(f"share of the other cells' {cell_area:.0f} um2: {100 * spare_area / max(cell_area, 1.0):.2f} %")

# REACH
# Manhattan distance from each other cell's centre to the nearest group's
# centre, the mean of its cells' centres.
centres = {}
for number, names in members.items():
    centres[number] = (sum(spares[name][1] for name in names) / len(names),
                       sum(spares[name][2] for name in names) / len(names))
if centres:
    worst = max(((min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values()), name, x, y) for name, x, y in cells))
    reach, name, x, y = worst
    nearest = min(centres, key=lambda number: abs(x - centres[number][0]) + abs(y - centres[number][1]))
    verdict("reach", reach <= REACH_BOUND, f"largest {reach:.1f} um (bound {REACH_BOUND:.0f}), from {name} at "
            f"{x:.1f} {y:.1f} to group {nearest}, over {len(cells)} cells")
else:
    verdict("reach", False, "no group")
    reach = float("nan")
lines.append(f"groups {len(centres)}, largest reach {reach:.1f} um")
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(f"INFO {CHECK}: {line}" for line in lines))
sys.exit(1 if failed else 0)
