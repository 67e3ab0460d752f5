import argparse
import concurrent.futures
import hashlib
import math
import os
import re
import subprocess
import sys

CORNERS = ("slow", "fast")
VIEW_FILES = ("ssm.gds", "ssm.lef", "ssm.v", "ssm_slow.lib", "ssm_slow_early.lib", "ssm_fast.lib",
              "ssm_fast_early.lib", "ssm.spef")
# Delay added to a kit buffer per ns of input transition, the first step of the
# sg13g2_buf_16 tables (the steepest of the buffers that ports drive).
TRANSITION_SLOPE = {"slow": 0.57, "fast": 0.37}
PORT_DRIVER_NS = 0.005
# Rounding of the slacks (0.1 ps) and of the models' values (0.01 ps) on both sides.
ALLOWANCE_NS = 0.001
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
parser.add_argument("--guard", required=True, type=float, help="ns that the model generator adds beyond the shortfall")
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
    sessions[f"model {corner}"] = (["sta", "-no_init", "-exit", "scripts/check_views_model.tcl"],
                                   dict(timing, CHECK_MODEL=os.path.join(arguments.views, f"ssm_{corner}.lib"),
                                        CHECK_MODEL_EARLY=os.path.join(arguments.views, f"ssm_{corner}_early.lib"),
                                        CHECK_SLACKS=os.path.join(arguments.out, f"model_{corner}.txt")))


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


# MODEL PAIRS
# The early model of a corner must differ from the late one only in its
# clock-to-output delays, so that the late one read alone still holds the
# input hold checks.
def without_delays(text):
    text = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")[^"]*', r"\1", text)
    text = re.sub(r'^\s*comment\s*:.*$', "", text, count=1, flags=re.M)
    return re.sub(r"^library \((\w+?)(_early)?\)", r"library (\1)", text, count=1, flags=re.M)


for corner in CORNERS:
    late, early = (os.path.join(arguments.views, f"ssm_{corner}{suffix}.lib") for suffix in ("", "_early"))
    with open(late) as handle, open(early) as other:
        same = without_delays(handle.read()) == without_delays(other.read())
    verdict(f"model {corner} pair", same, f"{early} differs from {late} only in clock-to-output delays" if same
            else f"{early} and {late} differ beyond the clock-to-output delays")


# SLACK FILES
def number(text):
    return math.inf if text == "INF" else float(text)


def read_slacks(path):
    slacks, extra = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split() or [""]
            if words[0] == "port" and len(words) == 7:
                slacks[(words[1], words[2], words[4])] = (words[3], number(words[5]), number(words[6]))
            elif words[0] == "edge" and len(words) == 2:
                extra["edge"] = float(words[1])
            elif words[0] == "clock" and len(words) in (3, 5):
                extra["clock"] = tuple(float(word) for word in words[1:])
            elif words[0] in ("derate", "arrival"):
                continue
            else:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    if not slacks:
        raise ValueError(f"{path}: no port slacks")
    return slacks, extra


def group_of(name, direction):
    for group, kind, pattern in GROUPS:
        if kind == direction and pattern.match(name):
            return group
    return None


# COMPARISON
# Both sides count the port budgets from a sharp edge at clk and carry the
# SDC's derates, so their slacks compare without any shift. The model must never
# be kinder than the block, beyond rounding. It may be more pessimistic by the
# generator's guard, and at the inputs by what the input drive does inside the
# block and not at the model's pin: the data input edge and the port driver.
rows = []
port_lines = []
for corner in CORNERS:
    if f"flat {corner}" in broken or f"model {corner}" in broken:
        verdict(f"timing {corner}", False, "no comparison, a session failed")
        continue
    try:
        flat, extra = read_slacks(os.path.join(arguments.out, f"flat_{corner}.txt"))
        model, model_extra = read_slacks(os.path.join(arguments.out, f"model_{corner}.txt"))
        if "edge" not in extra or len(extra.get("clock", ())) != 4:
            raise ValueError(f"flat_{corner}.txt: no edge or clock line")
        if len(model_extra.get("clock", ())) != 2:
            raise ValueError(f"model_{corner}.txt: no clock line")
    except (OSError, ValueError) as error:
        verdict(f"timing {corner}", False, str(error))
        continue
    edge_term = TRANSITION_SLOPE[corner] * extra["edge"]
    bounds = {"input": arguments.guard + ALLOWANCE_NS + edge_term + PORT_DRIVER_NS,
              "output": arguments.guard + ALLOWANCE_NS}
    # The model's arcs assume a sharp edge at clk. Behind the SDC's driving cell
    # the registers see their clock later than the cell's delay to the model's
    # clk pin accounts for, which the chip has to cover.
    sharp_early, sharp_late, driven_early, driven_late = extra["clock"]
    pin_late, pin_early = model_extra["clock"]
    print(f"INFO check-views {corner}: port edge {extra['edge']:.3f} ns, model at most {ALLOWANCE_NS * 1000:.0f} ps "
          f"kinder, at most {bounds['input'] * 1000:.0f} ps (inputs) and {bounds['output'] * 1000:.0f} ps (outputs) "
          f"more pessimistic; with the SDC's driving cell on clk the registers see their clock "
          f"{(driven_early - sharp_early - pin_early) * 1000:.0f} to {(driven_late - sharp_late - pin_late) * 1000:.0f} "
          f"ps after the cell's delay to the model", flush=True)
    worst = {}
    findings = []
    compared = 0
    for (drive, name, check), (direction, *flat_slacks) in sorted(flat.items()):
        group = group_of(name, direction)
        if group is None:
            findings.append(f"{name} belongs to no port group")
            continue
        if (drive, name, check) not in model or model[(drive, name, check)][0] != direction:
            findings.append(f"{name} is not an {direction} of the model")
            continue
        for transition, flat_slack, model_slack in zip(("rise", "fall"), flat_slacks, model[(drive, name, check)][1:]):
            label = f"{name} {check} {transition} {drive}"
            if math.isinf(flat_slack) or math.isinf(model_slack):
                if math.isinf(flat_slack) != math.isinf(model_slack):
                    findings.append(f"{label}: only one side has a path")
                continue
            difference = model_slack - flat_slack
            compared += 1
            port_lines.append(f"{corner:6} {drive:5} {check:5} {transition:4} {name:16} {model_slack:8.4f} "
                              f"{flat_slack:8.4f} {difference * 1000:+7.1f}")
            if difference > ALLOWANCE_NS:
                findings.append(f"{label}: model kinder by {difference * 1000:.1f} ps")
            elif difference < -bounds[direction]:
                findings.append(f"{label}: model {-difference * 1000:.1f} ps more pessimistic")
            entry = worst.setdefault((group, check), [-math.inf, math.inf])
            entry[0] = max(entry[0], difference)
            entry[1] = min(entry[1], difference)
    for (group, check), (kindest, harshest) in sorted(worst.items()):
        rows.append((group, corner, check, kindest, harshest, bounds["input" if group.endswith("in") else "output"]))
    if not compared:
        findings.append("no port has a path on both sides")
    if findings:
        verdict(f"timing {corner}", False,
                f"{len(findings)} port checks outside the bounds: " + "; ".join(findings[:6]))
    else:
        verdict(f"timing {corner}", True, f"all {compared} port checks between {ALLOWANCE_NS * 1000:.0f} ps kinder "
                f"and the bounds above against the derated block")

# TABLE
# By port group, the largest and the smallest difference of the model's slack
# less the derated block's over both input drives, and the pessimism bound.
with open(os.path.join(arguments.out, "check_views.txt"), "w") as handle:
    handle.write(f"{'group':10} {'corner':6} {'check':5} {'largest':>8} {'smallest':>8} {'bound':>6}  (ps)\n")
    for group, corner, check, kindest, harshest, bound in rows:
        handle.write(f"{group:10} {corner:6} {check:5} {kindest * 1000:+8.1f} {harshest * 1000:+8.1f} "
                     f"{bound * 1000:6.1f}\n")
with open(os.path.join(arguments.out, "check_views_ports.txt"), "w") as handle:
    handle.write(f"{'corner':6} {'drive':5} {'check':5} {'edge':4} {'port':16} {'model':>8} {'flat':>8} {'ps':>7}\n")
    handle.write("\n".join(port_lines) + "\n")

if failures:
    print(f"FAIL check-views: {', '.join(sorted(set(failures)))}")
    sys.exit(1)
print("PASS check-views: every view reads back, and no model is kinder than the derated block at any port")
