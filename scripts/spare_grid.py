import argparse
import math
import sys

import numpy

SPARE_CELLS = [
    ("sg13g2_inv_1", 2), ("sg13g2_nand2_1", 2), ("sg13g2_nor2_1", 2), ("sg13g2_and2_1", 1),
    ("sg13g2_or2_1", 1), ("sg13g2_a21oi_1", 1), ("sg13g2_o21ai_1", 1), ("sg13g2_mux2_1", 1),
    ("sg13g2_buf_4", 1), ("sg13g2_dlygate4sd3_1", 1), ("sg13g2_sdfrbpq_1", 1),
]
# The register's RESET_B and seven other inputs share one tie-high cell, which
# takes a group from five tie cells to four.
TIE_HIGH_INPUTS = 8
TIE_LOADS = 8                       # Liberty's fanout limit
CLEARANCE = 10.0                    # um, grid point to a keep-out or the core edge
REACH_TARGET = 150.0                # um, revision B's split reach
PITCHES = range(100, 201, 10)       # um


def stop(message):
    print(f"FAIL spare-grid: {message}")
    sys.exit(1)


# FLOORPLAN
# Written by scripts/cell_places.tcl from revision C's final database.
def read_places(path):
    core = None
    keepouts, cells, masters = [], [], {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "core" and len(words) == 5:
            core = [float(value) for value in words[1:]]
        elif words[0] == "keepout" and len(words) == 5:
            keepouts.append([float(value) for value in words[1:]])
        elif words[0] == "cell" and len(words) == 6:
            cells.append((words[1], float(words[3]), float(words[4]), float(words[5])))
        elif words[0] == "master" and len(words) == 5:
            masters[words[1]] = (float(words[2]), float(words[3]), int(words[4]))
        elif words[0] not in ("site", "macro"):
            stop(f"unparsed line in {path}: {line}")
    if core is None or not keepouts or not cells:
        stop(f"{path} lacks the core, the keep-outs or the cells")
    return core, keepouts, cells, masters


# Each lane's channel lies between the keep-out of its SRAM strip, which
# touches the south or north core edge, and the keep-out of its curvature
# table, which touches neither.
def channels(core, keepouts):
    strips = {"south": [], "north": []}
    tables = []
    for box in keepouts:
        if abs(box[1] - core[1]) < 0.01:
            strips["south"].append(box)
        elif abs(box[3] - core[3]) < 0.01:
            strips["north"].append(box)
        else:
            tables.append(box)
    middle = (core[1] + core[3]) / 2
    south_tables = [box for box in tables if box[1] < middle]
    north_tables = [box for box in tables if box[1] > middle]
    if not (strips["south"] and strips["north"] and len(south_tables) == 1 and len(north_tables) == 1):
        stop("the keep-outs are not two SRAM strips and two tables")
    return [(max(box[3] for box in strips["south"]), south_tables[0][1]),
            (north_tables[0][3], min(box[1] for box in strips["north"]))]


def grid_points(core, keepouts, pitch, x0, y0):
    xs, ys = numpy.meshgrid(numpy.arange(x0, core[2] - CLEARANCE + 1e-6, pitch),
                            numpy.arange(y0, core[3] - CLEARANCE + 1e-6, pitch))
    xs, ys = xs.ravel(), ys.ravel()
    clear = (xs >= core[0] + CLEARANCE) & (ys >= core[1] + CLEARANCE)
    for box in keepouts:
        clear &= ~((xs > box[0] - CLEARANCE) & (xs < box[2] + CLEARANCE) &
                   (ys > box[1] - CLEARANCE) & (ys < box[3] + CLEARANCE))
    return numpy.stack([xs[clear], ys[clear]], axis=1)


# Manhattan distance from each cell's centre to its nearest point, row by row.
def distances(places, points):
    nearest = numpy.full(len(places), numpy.inf, dtype=numpy.float64)
    for y in numpy.unique(points[:, 1]):
        columns = numpy.sort(points[points[:, 1] == y, 0])
        index = numpy.searchsorted(columns, places[:, 0])
        left = columns[numpy.clip(index - 1, 0, len(columns) - 1)]
        right = columns[numpy.clip(index, 0, len(columns) - 1)]
        across = numpy.minimum(numpy.abs(places[:, 0] - left), numpy.abs(places[:, 0] - right))
        nearest = numpy.minimum(nearest, across + numpy.abs(places[:, 1] - y))
    return nearest


# The phase of rows and columns with the least reach, searched in 10 um steps
# and then in 1 um steps around the best. Every 16th cell gives a lower bound
# of each phase's reach, so only the phases whose bound is not above the best
# reach found so far are measured on every cell.
def best_grid(core, keepouts, places, pitch):
    sample = places[::16]
    best = None

    def search(phases):
        nonlocal best
        bounded = []
        for x0, y0 in phases:
            points = grid_points(core, keepouts, pitch, x0, y0)
            bounded.append((float(distances(sample, points).max()), len(points), x0, y0, points))
        bounded.sort(key=lambda entry: entry[:4])
        for bound, count, x0, y0, points in bounded:
            if best is not None and bound > best[0][0]:
                break
            key = (float(distances(places, points).max()), count, x0, y0)
            if best is None or key < best[0]:
                best = (key, points)

    low_x, low_y = core[0] + CLEARANCE, core[1] + CLEARANCE
    search([(low_x + dx, low_y + dy) for dx in numpy.arange(0.0, pitch, 10.0) for dy in numpy.arange(0.0, pitch, 10.0)])
    (_, _, bx, by), _ = best
    search([(low_x + (bx - low_x + dx) % pitch, low_y + (by - low_y + dy) % pitch)
            for dx in numpy.arange(-9.0, 10.0, 1.0) for dy in numpy.arange(-9.0, 10.0, 1.0)])
    (reach, count, x0, y0), points = best
    return reach, x0, y0, points


parser = argparse.ArgumentParser()
parser.add_argument("--places", required=True, help="cell_places.tcl's print of revision C's final database")
parser.add_argument("--out", required=True, help="the chosen grid, for the ECO stage")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

core, keepouts, cells, masters = read_places(arguments.places)
places = numpy.array([(x, y) for _, x, y, _ in cells], dtype=numpy.float64)
cell_area = sum(area for *_, area in cells)
lanes = channels(core, keepouts)

# GROUP
for master, _ in SPARE_CELLS + [("sg13g2_tiehi", 0), ("sg13g2_tielo", 0)]:
    if master not in masters:
        stop(f"no master {master} in the database's libraries")
inputs = sum(masters[master][2] * count for master, count in SPARE_CELLS)
ties = [("sg13g2_tiehi", math.ceil(TIE_HIGH_INPUTS / TIE_LOADS), TIE_HIGH_INPUTS),
        ("sg13g2_tielo", math.ceil((inputs - TIE_HIGH_INPUTS) / TIE_LOADS), inputs - TIE_HIGH_INPUTS)]
group = SPARE_CELLS + [(master, count) for master, count, _ in ties]
group_cells = sum(count for _, count in group)
group_area = sum(masters[master][0] * masters[master][1] * count for master, count in group)
group_sites = sum(round(masters[master][0] / 0.48) * count for master, count in group)

# PITCHES
lines = [
    f"core {core[0]:.2f} {core[1]:.2f} to {core[2]:.2f} {core[3]:.2f} um, {len(keepouts)} keep-outs, "
    f"{len(cells)} cells of {cell_area:.0f} um2",
    f"lane channels {lanes[0][0]:.2f} to {lanes[0][1]:.2f} um and {lanes[1][0]:.2f} to {lanes[1][1]:.2f} um, "
    f"centres {sum(lanes[1]) / 2 - sum(lanes[0]) / 2:.2f} um apart",
    f"group {group_cells} cells, {inputs} inputs on {ties[0][1]} tie-high and {ties[1][1]} tie-low cells, "
    f"{group_sites} sites, {group_area:.1f} um2",
    f"points {CLEARANCE:.0f} um clear of keep-outs and the core edge, reach target {REACH_TARGET:.0f} um",
    "",
    f"{'pitch':>5} {'rows':>4} {'groups':>6} {'cells':>5} {'area um2':>8} {'area %':>6} {'reach um':>8}  "
    f"{'channel rows':<16} worst cell",
]
results = []
for pitch in PITCHES:
    reach, x0, y0, points = best_grid(core, keepouts, places, pitch)
    rows = sorted(set(float(y) for y in points[:, 1]))
    in_channel = []
    for bottom, top in lanes:
        found = [y for y in rows if bottom < y < top]
        in_channel.append(f"{found[0]:.1f}" if found else "none")
    worst = int(distances(places, points).argmax())
    results.append((pitch, reach, x0, y0, points, rows))
    lines.append(f"{pitch:5d} {len(rows):4d} {len(points):6d} {len(points) * group_cells:5d} "
                 f"{len(points) * group_area:8.0f} {100 * len(points) * group_area / cell_area:6.2f} {reach:8.1f}  "
                 f"{' and '.join(in_channel):<16} {cells[worst][0]} at {cells[worst][1]:.1f} {cells[worst][2]:.1f}")

# CHOICE
# The widest pitch whose reach meets the target.
meeting = [result for result in results if result[1] <= REACH_TARGET]
if not meeting:
    stop(f"no pitch from {PITCHES.start} to {PITCHES.stop - 1} um reaches every cell within {REACH_TARGET:.0f} um")
pitch, reach, x0, y0, points, rows = max(meeting, key=lambda result: result[0])
lines += ["", f"chosen pitch {pitch} um, columns from x {x0:.2f} um, rows at " + ", ".join(f"{y:.2f}" for y in rows),
          f"chosen {len(points)} groups, {len(points) * group_cells} cells, {len(points) * group_area:.0f} um2 "
          f"({100 * len(points) * group_area / cell_area:.2f} % of the cell area), reach {reach:.1f} um"]
text = "\n".join(lines) + "\n"
print(text, end="")
with open(arguments.report, "w") as handle:
    handle.write(text)

# GRID FILE
# Groups are numbered from the south-west, row by row.
order = sorted(((float(y), float(x)) for x, y in points))
with open(arguments.out, "w") as handle:
    handle.write(f"pitch {pitch}\nreach {reach:.1f}\n")
    for master, count in SPARE_CELLS:
        handle.write(f"cell {master} {count}\n")
    for master, count, loads in ties:
        handle.write(f"tie {master} {count} {loads}\n")
    for number, (y, x) in enumerate(order):
        handle.write(f"group {number:03d} {x:.2f} {y:.2f}\n")
print(f"PASS spare-grid: pitch {pitch} um, {len(points)} groups, reach {reach:.1f} um, written to {arguments.out}")
