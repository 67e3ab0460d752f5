import argparse
import math
import re
import sys

parser = argparse.ArgumentParser(description="Writes a corner's late and early hand-off timing models from "
                                 "write_timing_model's model and the derated block's port slacks.")
parser.add_argument("--corner", required=True)
parser.add_argument("--raw", required=True, help="write_timing_model's model of the corner")
parser.add_argument("--flat", required=True, help="port slacks of the derated flat block (check_views_flat.tcl)")
parser.add_argument("--model", required=True, help="port slacks of the raw model (check_views_model.tcl)")
parser.add_argument("--guard", required=True, type=float, help="ns added to every arc beyond the shortfall")
parser.add_argument("--late", required=True)
parser.add_argument("--early", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
GENERATOR = "scripts/write_models.py"


def stop(message):
    sys.exit(f"write_models {arguments.corner}: {message}")


def number(text):
    return math.inf if text == "INF" else float(text)


# SLACK FILES
def read_slacks(path, flat):
    slacks, arrivals, derates = {}, {}, []
    with open(path) as handle:
        for line in handle:
            words = line.split() or [""]
            if words[0] == "port" and len(words) == 7:
                drive, name, direction, check = words[1:5]
                slacks[(drive, name, check)] = (direction, {"rise": number(words[5]), "fall": number(words[6])})
            elif words[0] == "arrival" and len(words) == 6 and not flat:
                arrivals[words[1]] = dict(zip(("max rise", "max fall", "min rise", "min fall"),
                                              (float(word) for word in words[2:])))
            elif words[0] == "derate" and flat:
                derates.append(words[1:])
            elif words[0] == "clock" or (words[0] == "edge" and flat):
                continue
            else:
                stop(f"{path}: line not understood: {line.strip()}")
    return slacks, arrivals, derates


flat, _, derate_commands = read_slacks(arguments.flat, True)
model, arrivals, _ = read_slacks(arguments.model, False)
if not flat or not model or not derate_commands:
    stop("a slack file holds no port or the block no derate")

# DERATES
# Only design-wide cell and net derates are expected. The load slope of an
# output table takes the farthest factor of each side.
factors = {"early": [1.0], "late": [1.0]}
for words in derate_commands:
    flags = [word for word in words if word in ("-early", "-late", "-cell_delay", "-net_delay", "-cell_check")]
    values = [word for word in words if re.fullmatch(r"[0-9.]+", word)]
    if len(values) != 1 or len(words) != len(flags) + 1:
        stop(f"derate not understood: {' '.join(words)}")
    if "-cell_check" in flags and not {"-cell_delay", "-net_delay"} & set(flags):
        continue
    for side in [side for side in ("early", "late") if f"-{side}" in flags] or ["early", "late"]:
        factors[side].append(float(values[0]))
late_factor = max(factors["late"])
early_factor = min(factors["early"])

# SHORTFALL BY PORT
# How much the raw model's slack exceeds the derated block's, by check and by
# the transition at the port, at the worse of the two input drives.
added = {}
report = []
for (drive, name, check), (direction, flat_slacks) in sorted(flat.items()):
    if (drive, name, check) not in model or model[(drive, name, check)][0] != direction:
        stop(f"{name} is not an {direction} of the raw model")
    model_slacks = model[(drive, name, check)][1]
    for transition in ("rise", "fall"):
        flat_slack, model_slack = flat_slacks[transition], model_slacks[transition]
        key = (name, check, transition)
        if math.isinf(model_slack) and not math.isinf(flat_slack):
            stop(f"{name} {check} {transition}: the block has a path and the raw model none")
        if math.isinf(model_slack):
            continue
        shortfall = -math.inf if math.isinf(flat_slack) else model_slack - flat_slack
        added[key] = max(added.get(key, 0.0), shortfall, 0.0)
        report.append((name, direction, check, transition, drive, model_slack, flat_slack, shortfall))
directions = {name: direction for (_, name, _), (direction, _) in flat.items()}


# LIBERTY
# The model is edited as text, one pin group at a time. Every port with a path
# must have the arcs that carry its checks.
def closing(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    stop("unbalanced braces in the raw model")


def edit_values(group, table, change):
    def replace(match):
        values = [change(float(value)) for value in match.group(2).split(",")]
        return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)

    pattern = re.compile("(" + table + r'\(\w+\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\(")([^"]*)("\))')
    edited, count = pattern.subn(replace, group)
    if count != 1:
        stop(f"expected one {table} table, found {count}")
    return edited


def edit_pin(name, block, late):
    edited = []
    position = 0
    kinds = set()
    for match in re.finditer(r"\btiming\(\) \{", block):
        end = closing(block, match.start())
        group = block[match.start():end]
        kind = re.search(r"timing_type : (\w+);", group)
        kind = kind.group(1) if kind else "combinational"
        kinds.add(kind)
        if kind in ("setup_rising", "hold_rising"):
            check = kind.split("_")[0]
            for transition in ("rise", "fall"):
                extra = added.get((name, check, transition), 0.0) + arguments.guard
                group = edit_values(group, f"{transition}_constraint", lambda value: value + extra)
        elif kind == "rising_edge":
            for transition in ("rise", "fall"):
                if late:
                    anchor = arrivals[name][f"max {transition}"]
                    extra = added.get((name, "setup", transition), 0.0) + arguments.guard
                    change = lambda value: value + (late_factor - 1) * (value - anchor) + extra
                else:
                    anchor = arrivals[name][f"min {transition}"]
                    extra = added.get((name, "hold", transition), 0.0) + arguments.guard
                    change = lambda value: value + (early_factor - 1) * (value - anchor) - extra
                group = edit_values(group, f"cell_{transition}", change)
        elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            stop(f"{name}: timing type {kind} is not handled")
        edited.append(block[position:match.start()] + group)
        position = end
    edited.append(block[position:])
    needed = set()
    for check in ("setup", "hold"):
        if any(key[0] == name and key[1] == check for key in added):
            needed.add({"input": f"{check}_rising", "output": "rising_edge"}[directions[name]])
    if needed - kinds:
        stop(f"{name} has a path in the block but no {', '.join(sorted(needed - kinds))} arc in the raw model")
    if "rising_edge" in kinds and name not in arrivals:
        stop(f"{name}: no clock-to-output arrival in the raw model's slacks")
    return "".join(edited)


def write_model(path, late):
    with open(arguments.raw) as handle:
        text = handle.read()
    library = f"ssm_{arguments.corner}"
    if not re.search(rf"^library \({library}\) \{{", text, re.M):
        stop(f"{arguments.raw} holds no library {library}")
    side = "late" if late else "early"
    comment = (f"Generated by {GENERATOR} from write_timing_model's model: {side} arcs, covering the block's "
               f"derated slack at every port with {arguments.guard * 1000:.0f} ps to spare")
    text, count = re.subn(r'^(\s*comment\s*:\s*)"[^"]*";', lambda match: f'{match.group(1)}"{comment}";', text,
                          count=1, flags=re.M)
    if count != 1:
        stop(f"{arguments.raw}: no library comment")
    if not late:
        text = text.replace(f"library ({library})", f"library ({library}_early)", 1)
    pieces = []
    position = 0
    seen = set()
    for match in re.finditer(r'^\s*pin\("([^"]+)"\) \{', text, re.M):
        name = match.group(1)
        end = closing(text, match.start())
        pieces.append(text[position:match.start()])
        pieces.append(edit_pin(name, text[match.start():end], late) if name != "clk" else text[match.start():end])
        position = end
        seen.add(name)
    pieces.append(text[position:])
    missing = sorted(set(directions) - seen)
    if missing:
        stop(f"{arguments.raw} misses ports of the block: {' '.join(missing[:10])}")
    with open(path, "w") as handle:
        handle.write("".join(pieces))


write_model(arguments.late, True)
write_model(arguments.early, False)

# REPORT
with open(arguments.report, "w") as handle:
    handle.write(f"derate late {late_factor} early {early_factor}, guard {arguments.guard:.4f} ns\n")
    handle.write(f"{'port':16} {'direction':9} {'check':5} {'edge':4} {'drive':5} {'model':>8} {'flat':>8} "
                 f"{'short':>7} {'added':>7}\n")
    for name, direction, check, transition, drive, model_slack, flat_slack, shortfall in report:
        total = added[(name, check, transition)] + arguments.guard
        handle.write(f"{name:16} {direction:9} {check:5} {transition:4} {drive:5} {model_slack:8.4f} "
                     f"{flat_slack:8.4f} {shortfall:+7.4f} {total:7.4f}\n")
largest = {}
for (name, check, _), value in added.items():
    group = f"{directions[name]} {check}"
    largest[group] = max(largest.get(group, 0.0), value + arguments.guard)
print(f"write_models {arguments.corner}: derates {early_factor} and {late_factor}, largest addition "
      + ", ".join(f"{group} {value * 1000:.0f} ps" for group, value in sorted(largest.items())))
