import argparse
import concurrent.futures
import hashlib
import math
import os
import re
import subprocess
import sys

CORNERS = ("slow", "fast")
VIEW_FILES = ("ssm.gds", "ssm.lef", "ssm.v", "ssm_slow.lib", "ssm_fast.lib", "ssm.spef")
# Delay added to a kit buffer per ns of input transition, the first step of the
# sg13g2_buf_16 tables (the steepest of the buffers that ports and clk drive).
TRANSITION_SLOPE = {"slow": 0.57, "fast": 0.37}
INTERPOLATION_NS = 0.005
GROUPS = (
    ("west in", "input", re.compile(r"^seg_")),
    ("south in", "input", re.compile(r"^(trk[01]_|rst_n$)")),
    ("north in", "input", re.compile(r"^scan_(in|en)")),
    ("east out", "output", re.compile(r"^res[01]_")),
    ("north out", "output", re.compile(r"^scan_out")),
)

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--results", required=True, help="the revision's flow results, for final.odb, final.spef and final.def")
parser.add_argument("--sdc", required=True, nargs=2, metavar=("FUNC", "SHIFT"), help="mode SDC names in the views folder")
parser.add_argument("--timing-sdc", required=True, help="the revision's functional-mode constraints, for the timing comparison")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
failures = []


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} check-views {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


# VIEW FILES
present = True
for name in VIEW_FILES + tuple(arguments.sdc):
    path = os.path.join(arguments.views, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        verdict("files", False, f"{path} is missing or empty")
        present = False
if not present:
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


spef = os.path.join(arguments.views, "ssm.spef")
with open(spef, errors="replace") as handle:
    head = handle.read(4096)
source = os.path.join(arguments.results, "final.spef")
if not re.search(r'^\*SPEF\b', head, re.M) or not re.search(r'^\*DESIGN\s+"?ssm"?\s*$', head, re.M):
    verdict("spef", False, f"{spef} has no SPEF header for design ssm")
elif not os.path.isfile(source) or digest(spef) != digest(source):
    verdict("spef", False, f"{spef} differs from {source}")
else:
    verdict("spef", True, f"{spef} is the routed block's SPEF")

# SESSIONS
# Each session prints its own PASS and FAIL lines; a crash or a time-out fails here.
for corner in CORNERS:
    for side in ("flat", "model"):
        stale = os.path.join(arguments.out, f"{side}_{corner}.txt")
        if os.path.exists(stale):
            os.remove(stale)
python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")
base = dict(os.environ, CHECK_VIEWS=arguments.views, CHECK_RESULTS=arguments.results,
            CHECK_OUT=arguments.out, CHECK_THREADS="1")
sessions = {
    "abstract": (["openroad", "-no_init", "-exit", "scripts/check_views_abstract.tcl"],
                 dict(base, CHECK_MODE_SDCS=" ".join(arguments.sdc))),
    "gds": ([python, "scripts/check_views_gds.py", "--gds", os.path.join(arguments.views, "ssm.gds"),
             "--def", os.path.join(arguments.results, "final.def")], base),
}
for corner in CORNERS:
    timing = dict(base, CHECK_CORNER=corner, CHECK_SDC=arguments.timing_sdc)
    sessions[f"flat {corner}"] = (["openroad", "-no_init", "-exit", "scripts/check_views_flat.tcl"], timing)
    sessions[f"model {corner}"] = (["sta", "-no_init", "-exit", "scripts/check_views_model.tcl"], timing)


def run(name):
    log = os.path.join(arguments.out, name.replace(" ", "_") + ".log")
    command, environment = sessions[name]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return name, f"ran past {arguments.timeout} s", []
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if re.match(r"^(PASS|FAIL) ", line)]
    if status != 0:
        return name, f"exit status {status}: " + (lines[-1] if lines else "no output"), verdicts
    return name, "", verdicts


with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
    outcomes = list(pool.map(run, sessions))
broken = set()
for name, problem, verdicts in outcomes:
    for line in verdicts:
        print(line, flush=True)
        if line.startswith("FAIL"):
            failures.append(name)
    if problem:
        broken.add(name)
        if not any(line.startswith("FAIL") for line in verdicts):
            verdict(name, False, problem)


# SLACK FILES
def number(text):
    return math.inf if text == "INF" else float(text)


def read_flat(corner):
    slacks, references, tree, edge = {}, {}, None, None
    with open(os.path.join(arguments.out, f"flat_{corner}.txt")) as handle:
        for line in handle:
            words = line.split() or [""]
            if words[0] == "reference" and len(words) == 5:
                references["derated" if words[1] == "1" else "nominal"] = (float(words[3]), float(words[4]))
            elif words[0] == "tree" and len(words) == 4:
                tree = tuple(float(word) for word in words[1:])
            elif words[0] == "edge" and len(words) == 2:
                edge = float(words[1])
            elif words[0] == "port" and len(words) == 6:
                slacks.setdefault(words[1] == "1", {})[words[2]] = (words[3], number(words[4]), number(words[5]))
            else:
                raise ValueError(f"flat_{corner}.txt: line not understood: {line.strip()}")
    if set(references) != {"derated", "nominal"} or set(slacks) != {True, False} or tree is None or edge is None:
        raise ValueError(f"flat_{corner}.txt: incomplete")
    return slacks, references, tree, edge


def clock_tree_arcs(corner):
    path = os.path.join(arguments.views, f"ssm_{corner}.lib")
    with open(path) as handle:
        text = handle.read()
    start = text.find('pin("clk")')
    arcs = {}
    for kind in ("min", "max"):
        match = re.search(kind + r'_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)', text[start:])
        if start < 0 or not match:
            raise ValueError(f"{path}: no {kind}_clock_tree_path rise on clk")
        arcs[kind] = float(match.group(1))
    return arcs


def read_model(corner):
    slacks, clock = {}, None
    with open(os.path.join(arguments.out, f"model_{corner}.txt")) as handle:
        for line in handle:
            words = line.split() or [""]
            if words[0] == "clock" and len(words) == 3:
                clock = (float(words[1]), float(words[2]))
            elif words[0] == "port" and len(words) == 5:
                slacks[words[1]] = (words[2], number(words[3]), number(words[4]))
            else:
                raise ValueError(f"model_{corner}.txt: line not understood: {line.strip()}")
    if clock is None:
        raise ValueError(f"model_{corner}.txt: no clock line")
    return slacks, clock


def group_of(name, direction):
    for group, kind, pattern in GROUPS:
        if kind == direction and pattern.match(name):
            return group
    return None


# COMPARISON
# The SDC counts port budgets from the clock at one register, and the model
# session counts them from the edge at clk. The model's slacks are moved by its
# own latency to that register: the flat latency less the edge shift, which is
# how much later the SDC's driving cell on clk makes the flat clock tree than
# the model's clock tree path arcs, written with an ideal edge.
rows = []
port_lines = []
for corner in CORNERS:
    if f"flat {corner}" in broken or f"model {corner}" in broken:
        verdict(f"timing {corner}", False, "no comparison, a session failed")
        continue
    try:
        flat, references, tree, edge = read_flat(corner)
        model, clock = read_model(corner)
        arcs = clock_tree_arcs(corner)
    except (OSError, ValueError) as error:
        verdict(f"timing {corner}", False, str(error))
        continue
    latest, earliest, split = tree
    shift_late = latest - clock[0] - arcs["max"]
    shift_early = earliest - clock[1] - arcs["min"]
    late = references["nominal"][0] - shift_late
    early = references["nominal"][1] - shift_early
    derated_late = references["derated"][0] - shift_late
    derated_early = references["derated"][1] - shift_early
    tolerance = TRANSITION_SLOPE[corner] * edge + abs(shift_late - shift_early) + INTERPOLATION_NS
    print(f"INFO check-views {corner}: edge shift {shift_early:.3f} to {shift_late:.3f} ns, port edge {edge:.3f} ns, "
          f"tolerance {tolerance * 1000:.0f} ps, {split * 1000:.0f} ps more for output hold", flush=True)
    worst = {}
    findings = []
    compared = 0
    for name, (direction, setup, hold) in sorted(flat[False].items()):
        group = group_of(name, direction)
        if group is None:
            findings.append(f"{name} belongs to no port group")
            continue
        if name not in model or model[name][0] != direction:
            findings.append(f"{name} is not an {direction} of the model")
            continue
        sign = -1 if direction == "input" else 1
        shifted = {"setup": model[name][1] + sign * late, "hold": model[name][2] - sign * early}
        derated = dict(zip(("setup", "hold"), flat[True][name][1:]))
        hidden = {"setup": model[name][1] + sign * derated_late - derated["setup"],
                  "hold": model[name][2] - sign * derated_early - derated["hold"]}
        for check, flat_slack in (("setup", setup), ("hold", hold)):
            model_slack = shifted[check]
            if math.isinf(flat_slack) or math.isinf(model_slack):
                if math.isinf(flat_slack) != math.isinf(model_slack):
                    findings.append(f"{name} {check}: only one side has a path")
                continue
            difference = model_slack - flat_slack
            compared += 1
            allowed = tolerance + (split if direction == "output" and check == "hold" else 0.0)
            port_lines.append(f"{corner:6} {check:5} {name:16} {model_slack:8.3f} {flat_slack:8.3f} "
                              f"{difference:+7.3f} {allowed:6.3f} {hidden[check]:+7.3f}")
            if difference > allowed or difference < -tolerance:
                findings.append(f"{name} {check}: model {model_slack:.3f}, flat {flat_slack:.3f} ns")
            entry = worst.setdefault((group, check), [math.inf, math.inf, 0.0, allowed, -math.inf])
            entry[0] = min(entry[0], model_slack)
            entry[1] = min(entry[1], flat_slack)
            entry[2] = max(entry[2], difference, key=abs)
            entry[4] = max(entry[4], hidden[check])
    for (group, check), (model_slack, flat_slack, difference, allowed, ocv) in sorted(worst.items()):
        rows.append((group, corner, check, model_slack, flat_slack, model_slack - flat_slack, difference,
                     allowed, ocv))
    if not compared:
        findings.append("no port has a path on both sides")
    if findings:
        verdict(f"timing {corner}", False, f"{len(findings)} port checks outside the tolerance: " + "; ".join(findings[:5]))
    else:
        verdict(f"timing {corner}", True,
                f"all {compared} port checks within {tolerance * 1000:.0f} ps of the flat block")

# TABLE
# Worst slack of each group on either side and their difference, then the
# largest difference at one port, its limit, and the most that the model
# overstates a port's slack against the flat block with the SDC's derates.
with open(os.path.join(arguments.out, "check_views.txt"), "w") as handle:
    handle.write(f"{'group':10} {'corner':6} {'check':5} {'model':>7} {'flat':>7} {'diff':>7} {'port':>7} "
                 f"{'limit':>6} {'ocv':>7}\n")
    for group, corner, check, model_slack, flat_slack, difference, port, allowed, ocv in rows:
        handle.write(f"{group:10} {corner:6} {check:5} {model_slack:7.3f} {flat_slack:7.3f} {difference:+7.3f} "
                     f"{port:+7.3f} {allowed:6.3f} {ocv:+7.3f}\n")
with open(os.path.join(arguments.out, "check_views_ports.txt"), "w") as handle:
    handle.write(f"{'corner':6} {'check':5} {'port':16} {'model':>8} {'flat':>8} {'diff':>7} {'limit':>6} {'ocv':>7}\n")
    handle.write("\n".join(port_lines) + "\n")

if failures:
    print(f"FAIL check-views: {', '.join(sorted(set(failures)))}")
    sys.exit(1)
print("PASS check-views: every view reads back, and the models time the block as the flat run does")
