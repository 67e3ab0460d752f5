import argparse
import collections
import glob
import json
import os
import re
import sys

CHECK = "revc-record"


def stop(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# LISTINGS
# Written by scripts/cell_listing.tcl: a cell line, then one line per signal pin.
Cell = collections.namedtuple("Cell", "name master type x y orient status area pins")


def read_listing(path):
    cells = {}
    nets = collections.defaultdict(list)
    units = None
    count = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "units" and len(words) == 2 and units is None:
            units = int(words[1])
        elif words[0] == "cell" and len(words) == 9 and count is None:
            name = words[1]
            if name in cells:
                stop(f"{path}: {name} listed twice")
            cells[name] = Cell(name, words[2], words[3], int(words[4]), int(words[5]), words[6], words[7],
                               float(words[8]), {})
        elif words[0] == "pin" and len(words) == 5 and words[1] in cells and count is None:
            _, name, pin, direction, net = words
            cells[name].pins[pin] = net
            nets[net].append((name, pin, direction))
        elif words[0] == "end" and len(words) == 2 and words[1].isdigit():
            count = int(words[1])
        else:
            stop(f"unparsed line in {path}: {line}")
    if units is None or count is None:
        stop(f"{path} has no units or end line")
    if count != len(cells):
        stop(f"{path} ends at {count} instances but lists {len(cells)}")
    return units, cells, nets


# KINDS OF ADDED CELL
# A kind is the name that the ECO stage gives, the master it uses and how the
# cell is connected. Fillers (LEF class CORE SPACER) are not compared, since
# each ECO route takes them out and fills the rows again under new names.
REGISTER = r"u_lane[01]\.p([3-9]|1[01])_corrected_reg"


def loads(nets, net):
    return [(name, pin) for name, pin, direction in nets.get(net, []) if direction == "INPUT"]


def driver(nets, net):
    found = [(name, pin) for name, pin, direction in nets.get(net, []) if direction == "OUTPUT"]
    return found[0] if len(found) == 1 else None


def output_net(cell, nets):
    outputs = [net for pin, net in cell.pins.items() if (cell.name, pin, "OUTPUT") in nets.get(net, [])]
    return outputs[0] if len(outputs) == 1 else None


def register_links(cell, cells, nets, added):
    missing = [pin for pin in ("D", "SCD", "SCE", "CLK", "RESET_B", "Q") if pin not in cell.pins]
    if missing:
        return f"pins {' '.join(missing)} unconnected"
    tie = driver(nets, cell.pins["RESET_B"])
    if tie is None or not cells[tie[0]].master.startswith("sg13g2_tiehi"):
        return "RESET_B not tied high"
    return None


def tie_links(cell, cells, nets, added):
    register = cell.name[:-len("_tie")]
    net = output_net(cell, nets)
    if net is None or loads(nets, net) != [(register, "RESET_B")]:
        return f"L_HI does not hold {register}/RESET_B alone"
    return None


def flag_links(cell, cells, nets, added):
    net = output_net(cell, nets)
    if net is None or len(cell.pins) < 2:
        return "input or output unconnected"
    result = re.compile(r"res[01]_data\[44\]_reg$")
    if not any(name in added or (pin == "D" and result.match(name)) for name, pin in loads(nets, net)):
        return "output reaches no added cell and no result register"
    return None


def leaf_links(cell, cells, nets, added):
    register = cell.name[:-len("_clock_buffer")]
    net = output_net(cell, nets)
    if net is None or (register, "CLK") not in loads(nets, net):
        return f"output does not clock {register}"
    return None


def buffer_links(cell, cells, nets, added):
    net = output_net(cell, nets)
    if "A" not in cell.pins or net is None or not loads(nets, net):
        return "input unconnected or output without loads"
    return None


def diode_links(cell, cells, nets, added):
    if len(cell.pins) != 1:
        return "not on exactly one signal net"
    return None


KINDS = [
    ("registers", REGISTER + "$", r"sg13g2_sdfrbpq_\d+$", register_links),
    ("reset ties", REGISTER + "_tie$", r"sg13g2_tiehi$", tie_links),
    ("flag logic", r"u_lane[01]\.corrected_(geo[0-3]_and|geo_or|p9_or|select_and|result_or)$",
     r"sg13g2_(and2|nor2b|or2|or4|a21o)_\d+$", flag_links),
    ("flag buffers and inverters", r"u_lane[01]\.corrected_(crv_driver|geo[0-3]_buffer|geo[0-3]_found_buffer)$",
     r"sg13g2_(buf|inv)_\d+$", flag_links),
    ("clock leaf buffers", REGISTER + "_clock_buffer$", r"sg13g2_buf_\d+$", leaf_links),
    ("split buffers", r"split_buffer_\d+(_\d+)*$", r"sg13g2_buf_\d+$", buffer_links),
    ("slew buffers", r"slew_buffer_\d+_\d+$", r"sg13g2_buf_\d+$", buffer_links),
    ("hold buffers", r"hold_buffer_(revc_)?\d+(_\d+)?$", r"sg13g2_(buf_1|dlygate\w+)$", buffer_links),
    ("diodes", r"ANTENNA_\d+$", r"sg13g2_antennanp$", diode_links),
]
DIODES = "diodes"


def kind_of(cell, cells, nets, added):
    reasons = []
    for kind, name_pattern, master_pattern, links in KINDS:
        if not re.match(name_pattern, cell.name):
            continue
        if not re.match(master_pattern, cell.master):
            reasons.append(f"named as {kind} but a {cell.master}")
            continue
        problem = links(cell, cells, nets, added)
        if problem:
            reasons.append(f"named as {kind} but {problem}")
            continue
        return kind
    stop(f"added cell {cell.name} ({cell.master}) fits no kind: {'; '.join(reasons) or 'no kind has its name'}")


# SIGN-OFF OUTPUT
def read_figures(folder, names):
    path = os.path.join(folder, "report.json")
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"no figures in {path}: {error}")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        stop(f"{path} has no figure {', '.join(missing)}")
    return figures


def corner_report(folder, corner, name):
    matches = glob.glob(os.path.join(folder, "timing", "func", f"{corner}_*", name))
    if len(matches) != 1:
        stop(f"no single {name} of the {corner} corner under {folder}/timing/func ({len(matches)} found)")
    return matches[0]


def worst_transition(folder):
    path = corner_report(folder, "slow", "max_slew.rpt")
    rows = []
    for line in read_lines(path):
        match = re.match(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$", line)
        if match:
            rows.append((float(match.group(3)), match.group(1), float(match.group(2))))
        elif line.strip() and not re.match(r"^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)\s*$", line.strip()):
            stop(f"unparsed line in {path}: {line}")
    if not rows:
        stop(f"{path} lists no pin")
    return max(rows)


# The first path of a sign-off timing report, cut to its ends and last stages.
def first_path(path, stages=3):
    lines = read_lines(path)
    excerpt = {}
    points = []
    for line in lines:
        text = line.strip()
        for key in ("Startpoint", "Endpoint", "Path Type"):
            if text.startswith(key + ":") and key not in excerpt:
                excerpt[key] = text.split(":", 1)[1].strip()
        match = re.match(r"^.*?(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)$", line)
        if match and "arrival" not in excerpt and (not points or points[-1][2] != match.group(3)):
            points.append((float(match.group(1)), *match.groups()[1:]))
        match = re.match(r"^\s*(-?\d+\.\d+)\s+data (arrival|required) time$", line)
        if match and "Startpoint" in excerpt:
            excerpt.setdefault(match.group(2), float(match.group(1)))
        match = re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", line)
        if match and "Startpoint" in excerpt:
            excerpt["slack"] = (float(match.group(1)), match.group(2))
            break
    missing = [key for key in ("Startpoint", "Endpoint", "Path Type", "arrival", "required", "slack") if key not in excerpt]
    if missing or not points:
        stop(f"{path}: no {', '.join(missing) or 'path points'} in its first path")
    data = [f"{time:8.3f} {edge} {pin} ({cell})" for time, edge, pin, cell in points if not pin.endswith("/CLK")]
    return excerpt, data[-stages:]


# OWN PATHS
# Written by scripts/revc_paths.tcl, one session a corner.
def read_paths(path):
    lines = read_lines(path)
    if not lines or not re.match(r"^corner \w+ (setup|hold)$", lines[0]):
        stop(f"{path} does not begin with its corner")
    corner, role = lines[0].split()[1:]
    if len(lines) < 2 or not re.match(r"^constraints \S+ \d+(\.\d*)?$", lines[1]):
        stop(f"{path} does not name its constraints after its corner")
    constraints = lines[1].split()[1], float(lines[1].split()[2])
    paths = {}
    unlinked = set()
    count = None
    current = None
    for line in lines[2:]:
        words = line.split()
        if words and words[0] == "path" and len(words) == 6 and count is None:
            current = {"start": words[2], "slack": float(words[3]), "arrival": float(words[4]),
                       "required": float(words[5]), "points": []}
            paths[words[1]] = current
        elif words and words[0] == "point" and len(words) == 3 and current is not None and count is None:
            current["points"].append((words[1], float(words[2])))
        elif words and words[0] == "unlinked" and len(words) == 2 and count is None:
            unlinked.add(words[1])
        elif words and words[0] == "end" and len(words) == 2 and words[1].isdigit():
            count = int(words[1])
        else:
            stop(f"unparsed line in {path}: {line}")
    if count is None or count != len(paths):
        stop(f"{path} ends at {count} paths but holds {len(paths)}")
    return corner, role, constraints, paths, unlinked


def signed(value, digits=3):
    return f"{value:+.{digits}f}"


def grouped(value, digits=0):
    return f"{value:,.{digits}f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revb-listing", required=True)
    parser.add_argument("--revc-listing", required=True)
    parser.add_argument("--revb-signoff", required=True)
    parser.add_argument("--revc-signoff", required=True)
    parser.add_argument("--setup-paths", required=True)
    parser.add_argument("--hold-paths", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # CELLS ADDED, MOVED, RESIZED, REMOVED
    units, revb, _ = read_listing(args.revb_listing)
    units_c, revc, revc_nets = read_listing(args.revc_listing)
    if units != units_c:
        stop(f"database units differ: {units} and {units_c}")
    fillers = {name: sum(1 for cell in cells.values() if cell.type == "CORE_SPACER")
               for name, cells in (("b", revb), ("c", revc))}
    revb = {name: cell for name, cell in revb.items() if cell.type != "CORE_SPACER"}
    revc = {name: cell for name, cell in revc.items() if cell.type != "CORE_SPACER"}
    added = {name for name in revc if name not in revb}
    removed = sorted(name for name in revb if name not in revc)
    resized = sorted(name for name in revb if name in revc and revb[name].master != revc[name].master)
    moved = sorted(name for name in revb if name in revc and
                   (revb[name].x, revb[name].y, revb[name].orient) != (revc[name].x, revc[name].y, revc[name].orient))
    kinds = {name: kind_of(revc[name], revc, revc_nets, added) for name in added}

    figure_names = ["cells_added", "cells_moved", "cells_resized", "cells_removed", "placed_cells", "setup_slack_ns",
                    "hold_slack_ns", "power_mw", "wire_length_um", "cell_area_um2"]
    figures_b = read_figures(args.revb_signoff, figure_names[4:])
    figures_c = read_figures(args.revc_signoff, figure_names)
    logic = sorted(name for name in added if kinds[name] != DIODES)
    diodes = sorted(name for name in added if kinds[name] == DIODES)
    if len(logic) != figures_c["cells_added"]:
        stop(f"{len(logic)} cells added besides diodes, where sign-off counts {figures_c['cells_added']:.0f}")
    placed_change = figures_c["placed_cells"] - figures_b["placed_cells"]
    if len(added) - len(removed) != placed_change:
        stop(f"{len(added)} cells added and {len(removed)} removed, diodes included, where sign-off's placed "
             f"cells change by {placed_change:+.0f}")

    # FIGURES
    transition_b = worst_transition(args.revb_signoff)
    transition_c = worst_transition(args.revc_signoff)
    setup_excerpt = first_path(corner_report(args.revc_signoff, "slow", "setup.rpt"))
    hold_excerpt = first_path(corner_report(args.revc_signoff, "fast", "hold.rpt"))

    # OWN PATHS TO THE NEW REGISTERS
    registers = sorted((name for name in added if kinds[name] == "registers"),
                       key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
    own = {}
    for path, expected in ((args.setup_paths, ("slow", "setup")), (args.hold_paths, ("fast", "hold"))):
        corner, role, constraints, paths, unlinked = read_paths(path)
        if (corner, role) != expected:
            stop(f"{path} holds {role} paths at the {corner} corner, not {expected[1]} at {expected[0]}")
        timed = {pin.rsplit("/", 1)[0] for pin in paths} | {pin.rsplit("/", 1)[0] for pin in unlinked}
        if timed != set(registers):
            stop(f"{path} times {sorted(timed ^ set(registers))[:4]}, unlike the registers added")
        for register in registers:
            if f"{register}/D" not in paths or (f"{register}/SCD" not in paths) == (f"{register}/SCD" not in unlinked):
                stop(f"{path}: {register} lacks its D path, or its SCD is both timed and unlinked or neither")
        own[role] = (corner, constraints, paths)
    if own["setup"][1] != own["hold"][1] or set(own["setup"][2]) != set(own["hold"][2]):
        stop(f"{args.setup_paths} and {args.hold_paths} differ in their constraints or in the pins they time")

    # RECORD
    lines = ["Revision C against revision B", "=============================", ""]
    count_b = len(revb)
    lines += [f"Revision C's final database holds {len(logic)} cells that revision B's does not, besides "
              f"{len(diodes)} antenna diodes. Sign-off counts {figures_c['cells_added']:.0f} cells added without "
              f"the diodes, and its placed cells rise from {grouped(figures_b['placed_cells'])} to "
              f"{grouped(figures_c['placed_cells'])} with them. Fillers (LEF class CORE SPACER) are not compared, "
              f"because each route of an ECO stage takes them out and fills the rows again "
              f"({grouped(fillers['b'])} in revision B, {grouped(fillers['c'])} in revision C). A cell's kind is "
              f"read from the name that its ECO stage gives it, its master and its connections.", ""]
    rows = []
    total_area = 0.0
    for kind, *_ in KINDS:
        if kind == DIODES:
            continue
        members = [name for name in logic if kinds[name] == kind]
        area = sum(revc[name].area for name in members)
        total_area += area
        masters = collections.Counter(revc[name].master.replace("sg13g2_", "") for name in members)
        rows.append([kind.capitalize(), len(members), grouped(area, 1),
                     ", ".join(f"{master} x{number}" for master, number in sorted(masters.items())) or "none"])
    rows.append(["Total", len(logic), grouped(total_area, 1), ""])
    masters = collections.Counter(revc[name].master.replace("sg13g2_", "") for name in diodes)
    rows.append(["Antenna diodes", len(diodes), grouped(sum(revc[name].area for name in diodes), 1),
                 ", ".join(f"{master} x{number}" for master, number in sorted(masters.items())) or "none"])
    lines += table(["Kind", "Cells", "Area (um2)", "Masters"], rows) + [""]
    if diodes:
        nets = [f"``{net}`` ({name})" for name in diodes for net in revc[name].pins.values()]
        lines += [f"The diodes are on {', '.join(nets)}.", ""]

    changed = [("moved", moved), ("resized", resized), ("removed", removed)]
    if any(names for _, names in changed):
        for label, names in changed:
            lines += [f"Revision B's cells {label}: {len(names)}", ""] + [f"* ``{name}``" for name in names] + [""]
    else:
        lines += [f"No cell of revision B is moved, resized or removed in revision C, compared over all "
                  f"{grouped(count_b)} of its instances (macros included, fillers aside)."]
    lines += [f"Sign-off counts {figures_c['cells_moved']:.0f} moved, {figures_c['cells_resized']:.0f} resized "
              f"and {figures_c['cells_removed']:.0f} removed.", ""]

    lines += ["Figures", "-------", ""]
    rows = [
        ["Setup slack (ns)", signed(figures_b["setup_slack_ns"]), signed(figures_c["setup_slack_ns"])],
        ["Hold slack (ns)", signed(figures_b["hold_slack_ns"]), signed(figures_c["hold_slack_ns"])],
        ["Worst transition, slow (ns)", f"{transition_b[0]:.3f} (``{transition_b[1]}``)",
         f"{transition_c[0]:.3f} (``{transition_c[1]}``)"],
        ["Power at the workload (mW)", f"{figures_b['power_mw']:.1f}", f"{figures_c['power_mw']:.1f}"],
        ["Wire length (um)", grouped(figures_b["wire_length_um"]), grouped(figures_c["wire_length_um"])],
        ["Cell area (um2)", grouped(figures_b["cell_area_um2"]), grouped(figures_c["cell_area_um2"])],
    ]
    lines += table(["Figure (sign-off)", "Revision B", "Revision C"], rows) + [""]

    lines += ["Worst paths of revision C (sign-off)", "------------------------------------", "", "::", ""]
    for label, (excerpt, points) in (("setup, slow corner", setup_excerpt), ("hold, fast corner", hold_excerpt)):
        lines += [f"   {label}", f"   startpoint  {excerpt['Startpoint']}", f"   endpoint    {excerpt['Endpoint']}"]
        lines += [f"   {point}" for point in points]
        lines += [f"   arrival {excerpt['arrival']:.3f}  required {excerpt['required']:.3f}  "
                  f"slack {excerpt['slack'][0]:+.3f} ({excerpt['slack'][1]})", ""]

    setup_corner, (sdc, hold_uncertainty), setup_paths = own["setup"]
    hold_corner, _, hold_paths = own["hold"]
    lines += ["Paths to the new registers (own STA)", "------------------------------------", "",
              f"These are the worst setup path at the {setup_corner} corner and the worst hold path at the "
              f"{hold_corner} corner to each new register's D and, where it is a chain link, its scan data pin SCD. "
              f"They were timed on revision C's final database with its extraction and ``{sdc}`` "
              f"({hold_uncertainty * 1000:.0f} ps hold uncertainty), in one OpenSTA session per corner.", ""]
    rows = []
    for register in registers:
        for pin in ("D", "SCD"):
            key = f"{register}/{pin}"
            if key not in setup_paths:
                rows.append([f"``{key}``", "not a chain link", "", "", ""])
                continue
            rows.append([f"``{key}``", f"``{setup_paths[key]['start']}``", signed(setup_paths[key]["slack"]),
                         f"``{hold_paths[key]['start']}``", signed(hold_paths[key]["slack"])])
    lines += table(["Endpoint", "Setup startpoint", "Setup (ns)", "Hold startpoint", "Hold (ns)"], rows) + [""]

    lines += ["The worst of them::", ""]
    for role, paths in (("setup", setup_paths), ("hold", hold_paths)):
        key = min(paths, key=lambda pin: paths[pin]["slack"])
        path = paths[key]
        lines += [f"   {role}, {own[role][0]} corner", f"   startpoint  {path['start']}", f"   endpoint    {key}"]
        points = path["points"]
        shown = points if len(points) <= 6 else points[:2] + [("...", None)] + points[-3:]
        lines += [f"   {arrival:8.3f} {pin}" if arrival is not None else "   ..." for pin, arrival in shown]
        lines += [f"   arrival {path['arrival']:.3f}  required {path['required']:.3f}  slack {path['slack']:+.3f}", ""]

    with open(args.out, "w") as channel:
        channel.write("\n".join(lines).rstrip() + "\n")
    order = [kind for kind, *_ in KINDS]
    with open(args.cells, "w") as channel:
        for name in sorted(added, key=lambda name: (order.index(kinds[name]), name)):
            cell = revc[name]
            channel.write(f"{kinds[name].replace(' ', '_')} {name} {cell.master} {cell.x / units:.2f} "
                          f"{cell.y / units:.2f} {cell.area:.4f}\n")
    print(f"PASS {CHECK}: {len(logic)} cells added as sign-off counts, {len(diodes)} diodes, "
          f"{len(moved) + len(resized) + len(removed)} of revision B changed; record in {args.out}")


main()
