import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

LANES = ("u_lane0", "u_lane1")
DECODERS = [("crv", "crv_word", 64, 57)] + [(f"geo{bank}", f"g_bank[{bank}].captured", 32, 26) for bank in range(4)]
PATTERNS = 1024
MASK = (1 << PATTERNS) - 1
PROOF_TRIES = 4


def fail(message):
    print(f"FAIL flags {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(path):
    text = open(path).read()
    starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    cells = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        pins = {}
        pin_starts = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        for number, pin in enumerate(pin_starts):
            if pin.group(1) in pins:
                continue
            pin_end = pin_starts[number + 1].start() if number + 1 < len(pin_starts) else len(body)
            pin_body = body[pin.end():pin_end]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else None,
                "function": function.group(1).strip() if function else None,
                "three_state": re.search(r'\bthree_state\s*:', pin_body) is not None,
            }
        sequential = re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) is not None
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
        outputs = {name: pin for name, pin in pins.items() if pin["direction"] == "output"}
        model = None
        if not sequential and outputs and all(pin["function"] and not pin["three_state"] for pin in outputs.values()):
            model = {}
            for name, pin in outputs.items():
                evaluate = compile_function(pin["function"], inputs)
                if evaluate is None:
                    model = None
                    break
                model[name] = evaluate
        state = {name: pin["function"] for name, pin in outputs.items() if pin["function"] in ("IQ", "IQN")}
        cells[match.group(1)] = {"inputs": inputs, "outputs": list(outputs), "model": model, "state": state}
    return cells


# A Liberty function becomes a bitwise Python expression over pattern words.
def compile_function(function, inputs):
    if function in ("0", "1"):
        value = MASK if function == "1" else 0
        return (), lambda: value
    names = re.findall(r"[A-Za-z_]\w*", function)
    if any(name not in inputs for name in names) or re.search(r"[^\w\s()!*+^]", function):
        return None
    if re.search(r"\w\s+[\w(!]", function):
        return None
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    arguments = tuple(dict.fromkeys(names))
    return arguments, eval(f"lambda {', '.join(arguments)}: ({expression}) & {MASK}")


# NETLIST
# Names are kept as OpenROAD's database holds them. An escaped Verilog name
# loses its backslash and has its brackets escaped, so it never meets a bus bit.
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", text[1:])
    return text


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or re.match(r"(module|input|output|inout|wire)\b", statement):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed netlist statement: {statement[:80]}")
        pins = {}
        body = match.group(3)
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        rest = re.sub(r"\.(\w+)\s*\(([^()]*)\)", "", body)
        if rest.strip(", \n\t"):
            fail(f"unparsed connections of {net_name(match.group(2))}")
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances


def connectivity(instances, cells):
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if not net or net.startswith("{") or "'" in net:
                continue
            if pin in cell["outputs"]:
                drivers[net_name(net)] = (name, pin)
            elif pin in cell["inputs"] and cell["model"] is not None:
                loads.setdefault(net_name(net), []).append(name)
    return drivers, loads


# SEARCH
# Simulation only narrows the nets down. A net counts once its SAT proof holds.
def candidates(lane, decoder, instances, cells, drivers, loads):
    label, word, width, _ = decoder
    randomizer = random.Random(f"{lane}.{word}")
    patterns = [randomizer.getrandbits(PATTERNS) & ~3 | 2 for _ in range(width)]
    cut = {}
    for bit in range(width):
        register = net_name(f"\\{lane}.{word}[{bit}]_reg")
        if register not in instances:
            return None, f"register {register} not in the netlist"
        master, pins = instances[register]
        state = cells.get(master, {}).get("state", {})
        for pin, function in state.items():
            if pins.get(pin):
                cut[net_name(pins[pin])] = (bit, function == "IQN")
        if bit not in {entry[0] for entry in cut.values()}:
            return None, f"register {register} ({master}) has no state output connected"

    value = {net: patterns[bit] ^ (MASK if inverted else 0) for net, (bit, inverted) in cut.items()}
    queue = list(cut)
    evaluated = set()

    def input_value(net):
        net = net_name(net)
        if net in value:
            return value[net]
        driver = drivers.get(net)
        if driver is None:
            return None
        master, pins = instances[driver[0]]
        arguments, evaluate = cells[master]["model"][driver[1]] if cells[master]["model"] else (None, None)
        if arguments == ():
            value[net] = evaluate()
            return value[net]
        return None

    while queue:
        net = queue.pop()
        for name in loads.get(net, ()):
            if name in evaluated:
                continue
            master, pins = instances[name]
            cell = cells[master]
            inputs = {}
            for pin in cell["inputs"]:
                connected = pins.get(pin)
                inputs[pin] = input_value(connected) if connected else None
            needed = {argument for arguments, _ in cell["model"].values() for argument in arguments}
            if any(inputs[pin] is None for pin in needed):
                continue
            evaluated.add(name)
            for pin, (arguments, evaluate) in cell["model"].items():
                if pins.get(pin):
                    output = net_name(pins[pin])
                    value[output] = evaluate(*(inputs[argument] for argument in arguments))
                    queue.append(output)

    parity = 0
    for pattern in patterns:
        parity ^= pattern
    found = []
    for net, signature in value.items():
        if net in cut:
            continue
        if signature == parity:
            found.append((net, "true"))
        elif signature == parity ^ MASK:
            found.append((net, "inverted"))
    ranked = []
    for net, polarity in found:
        cone, depth = fanin(net, cut, instances, cells, drivers)
        ranked.append((len(cone), depth, net, polarity, cone))
    ranked.sort(key=lambda entry: entry[:3])
    return {"cut": cut, "ranked": ranked}, None


def fanin(net, cut, instances, cells, drivers):
    cone = set()
    depth = {}

    def visit(current):
        if current in cut:
            return 0
        if current in depth:
            return depth[current]
        name, _ = drivers[current]
        cone.add(name)
        master, pins = instances[name]
        levels = [visit(net_name(pins[pin])) for pin in cells[master]["inputs"] if pins.get(pin)]
        depth[current] = 1 + max(levels, default=0)
        return depth[current]

    return cone, visit(net)


# PROOF
def escaped(name):
    return "\\" + name + " "


def write_gate(path, net, cone, cut, width, instances):
    nets = set()
    lines = []
    for name in sorted(cone):
        master, pins = instances[name]
        connections = []
        for pin, connected in pins.items():
            if connected:
                nets.add(net_name(connected))
                connections.append(f".{pin}({escaped(net_name(connected))})")
        lines.append(f"  {master} {escaped(name)} ({', '.join(connections)});")
    with open(path, "w") as handle:
        handle.write(f"module flag_gate (word, flag);\n  input [{width - 1}:0] word;\n  output flag;\n")
        for name in sorted(nets | {net}):
            handle.write(f"  wire {escaped(name)};\n")
        for name, (bit, inverted) in sorted(cut.items()):
            if name in nets or name == net:
                handle.write(f"  assign {escaped(name)} = {'~' if inverted else ''}word[{bit}];\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"  assign flag = {escaped(net)};\nendmodule\n")


def write_reference(path, width, data, polarity):
    with open(path, "w") as handle:
        handle.write(f"""module flag_reference (
  input  logic [{width - 1}:0] word,
  output logic flag
);
  logic single;

  ssm_secded_decode #(.N({width}), .K({data})) u_decode (
    .codeword       (word),
    .data           (),
    .corrected      (),
    .error_position (),
    .single_error   (single),
    .double_error   ()
  );

  assign flag = {'~' if polarity == 'inverted' else ''}single;
endmodule
""")


def prove(folder, liberty, decoder_rtl, timeout):
    folder = os.path.abspath(folder)
    script = f"""read_slang --top flag_reference {folder}/reference.sv {os.path.abspath(decoder_rtl)}
read_liberty -ignore_miss_func {os.path.abspath(liberty)}
read_verilog {folder}/gate.v
proc
miter -equiv -flatten -make_outputs flag_reference flag_gate miter
hierarchy -top miter
sat -verify -prove trigger 0 -timeout {timeout} -show-inputs miter
"""
    with open(f"{folder}/proof.ys", "w") as handle:
        handle.write(script)
    start = time.time()
    try:
        run = subprocess.run(["yosys", "-q", "-l", f"{folder}/proof.log", "-s", f"{folder}/proof.ys"],
                             stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=timeout + 120)
    except subprocess.TimeoutExpired:
        return "undecided", time.time() - start
    seconds = time.time() - start
    log = open(f"{folder}/proof.log").read() if os.path.exists(f"{folder}/proof.log") else ""
    if run.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
        return "proved", seconds
    if "SAT proof finished - model found: FAIL!" in log:
        return "disproved", seconds
    return "undecided", seconds


def search(lane, decoder, found, error, arguments, instances):
    label, _, width, data = decoder
    if error:
        return {"lane": lane, "label": label, "error": error}
    if not found["ranked"]:
        return {"lane": lane, "label": label, "error": "no net matches the flag in simulation"}
    tries = []
    for size, depth, net, polarity, cone in found["ranked"][:PROOF_TRIES]:
        folder = f"{arguments.work}/{lane}_{label}_{len(tries)}"
        os.makedirs(folder, exist_ok=True)
        write_gate(f"{folder}/gate.v", net, cone, found["cut"], width, instances)
        write_reference(f"{folder}/reference.sv", width, data, polarity)
        verdict, seconds = prove(folder, arguments.liberty, arguments.decoder, arguments.timeout)
        tries.append(f"{net} {verdict}")
        if verdict == "proved":
            return {"lane": lane, "label": label, "net": net, "polarity": polarity, "cells": size,
                    "depth": depth, "seconds": seconds, "matches": len(found["ranked"])}
        if verdict == "undecided":
            return {"lane": lane, "label": label, "error": f"proof of {net} undecided after {seconds:.0f} s"}
    return {"lane": lane, "label": label, "error": f"no proved net ({', '.join(tries)})"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--decoder", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    for path in (arguments.out, arguments.report):
        if os.path.exists(path):
            os.remove(path)
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    os.makedirs(arguments.work, exist_ok=True)
    for tool in ("yosys", "tclsh"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")

    # Cell functions come from the slow corner's standard cell library.
    query = f"source {arguments.settings}; puts [lindex [dict get $corner_libs slow] 0]"
    settings = subprocess.run(["tclsh"], input=query, capture_output=True, text=True)
    arguments.liberty = settings.stdout.strip()
    if settings.returncode != 0 or not arguments.liberty:
        fail(f"no slow library from {arguments.settings}: {settings.stderr.strip()}")
    for path in (arguments.netlist, arguments.decoder, arguments.liberty):
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    start = time.time()
    cells = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    drivers, loads = connectivity(instances, cells)
    unknown = sorted({master for master, _ in instances.values() if master not in cells and not master.startswith("RM_IHPSG13_")})
    if unknown:
        fail(f"masters missing from {arguments.liberty}: {' '.join(unknown)}")
    print(f"flags: {len(instances)} instances read in {time.time() - start:.0f} s")

    jobs = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for lane in LANES:
            for decoder in DECODERS:
                found, error = candidates(lane, decoder, instances, cells, drivers, loads)
                jobs.append(pool.submit(search, lane, decoder, found, error, arguments, instances))
        results = [job.result() for job in jobs]

    failed = False
    with open(arguments.report, "w") as report:
        report.write("lane     decoder  net                              polarity  driver           master           cells  depth  matches  proof_s\n")
        for result in results:
            if "error" in result:
                failed = True
                print(f"FAIL flags {result['lane']} {result['label']}: {result['error']}")
                report.write(f"{result['lane']:<8} {result['label']:<8} FAIL {result['error']}\n")
                continue
            driver, _ = drivers[result["net"]]
            master = instances[driver][0]
            result["driver"] = driver
            print(f"PASS flags {result['lane']} {result['label']} {result['net']}")
            report.write(f"{result['lane']:<8} {result['label']:<8} {result['net']:<32} {result['polarity']:<9} "
                         f"{driver:<16} {master:<16} {result['cells']:>5}  {result['depth']:>5}  "
                         f"{result['matches']:>7}  {result['seconds']:>7.1f}\n")
    if failed:
        sys.exit(1)
    with open(arguments.out, "w") as handle:
        for result in results:
            handle.write(f"{result['lane']} {result['label']} {result['net']} {result['polarity']} {result['driver']}\n")
    print(f"flags: {len(results)} nets proved in {time.time() - start:.0f} s")


try:
    main()
except Exception as error:
    fail(f"search stopped: {type(error).__name__}: {error}")
