import argparse
import os
import re
import subprocess
import sys
import time

BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
FLOP = re.compile(r"^sg13g2_s?df\w+$")
CLOCK_TO_Q_NS = 0.1
MARGIN_CYCLES = 128

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="scan_chains.txt from the place stage")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=900, help="seconds for each of build and run")
arguments = parser.parse_args()

findings = []


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        findings.append(f"{name}: {detail}")


def stop(message):
    print(f"FAIL scan-shift: {message}")
    sys.exit(1)


# NETLIST
# The netlist comes from write_verilog, one flat module. Escaped names lose
# their backslash, so that they compare with the names in the chain report.
TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},;.:=#])
  | (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            stop(f"unexpected character {match.group()!r} in the netlist")
        yield kind, match.group(kind)


def read_netlist(path):
    if not os.path.isfile(path):
        stop(f"no netlist {path}")
    with open(path) as handle:
        stream = list(tokens(handle.read()))

    instances = {}
    aliases = []
    statement = []
    in_module = False
    for kind, value in stream:
        statement.append((kind, value))
        if value != ";" or kind != "mark":
            continue
        words = statement
        statement = []
        head = words[0][1]
        if head == "module":
            if in_module:
                stop("more than one module in the netlist")
            in_module = True
            continue
        if head in ("input", "output", "inout", "wire", "endmodule"):
            continue
        if head == "assign":
            equal = [index for index, word in enumerate(words) if word == ("mark", "=")]
            if len(equal) != 1:
                stop(f"unparsed assign {' '.join(v for _, v in words)}")
            aliases.append((net_name(words[1:equal[0]]), net_name(words[equal[0] + 1:-1])))
            continue
        if len(words) < 4 or words[0][0] not in ("name", "escaped") or words[2] != ("mark", "("):
            stop(f"unparsed statement {' '.join(v for _, v in words[:8])}")
        master = words[0][1]
        instance = words[1][1]
        connections = {}
        index = 3
        while index < len(words) - 2:
            if words[index] == ("mark", ","):
                index += 1
                continue
            if words[index] != ("mark", ".") or words[index + 2] != ("mark", "("):
                stop(f"unparsed connection in {instance}")
            pin = words[index + 1][1]
            depth = 1
            end = index + 3
            while depth:
                if words[end] == ("mark", "("):
                    depth += 1
                elif words[end] == ("mark", ")"):
                    depth -= 1
                end += 1
            connections[pin] = net_name(words[index + 3:end - 1])
            index = end
        instances[instance] = (master, connections)
    return instances, aliases


def net_name(words):
    """One bit as a name, or None for a concatenation, a constant or an open pin."""
    if not words or words[0][0] not in ("name", "escaped"):
        return None
    if len(words) == 1:
        return words[0][1]
    if len(words) == 4 and words[1] == ("mark", "[") and words[2][0] == "number" and words[3] == ("mark", "]"):
        return f"{words[0][1]}[{words[2][1]}]"
    return None


instances, aliases = read_netlist(arguments.netlist)
alias_of = {}


def canonical(net):
    while net in alias_of:
        net = alias_of[net]
    return net


for left, right in aliases:
    if left and right and canonical(left) != canonical(right):
        alias_of[canonical(left)] = canonical(right)

# LOADS
# Only what a scan path may pass: buffers, inverters and scan inputs.
loads = {}
for instance, (master, connections) in instances.items():
    if BUFFER.match(master) or INVERTER.match(master):
        pins = ["A"]
    elif SCAN_FLOP.match(master):
        pins = ["SCD"]
    else:
        continue
    for pin in pins:
        net = connections.get(pin)
        if net:
            loads.setdefault(canonical(net), []).append((instance, pin))


named_nets = {net for _, connections in instances.values() for net in connections.values() if net}
named_nets.update(net for pair in aliases for net in pair if net)
scan_outputs = {canonical(net): net for net in named_nets if re.fullmatch(r"scan_out\[\d+\]", net)}


def reach(net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    flops = []
    ports = []
    pending = [(canonical(net), 0)]
    visited = set()
    while pending:
        net, parity = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in scan_outputs:
            ports.append((scan_outputs[net], parity))
        for instance, pin in loads.get(net, []):
            master, connections = instances[instance]
            if pin == "SCD":
                flops.append((instance, parity))
                continue
            output = connections.get("Y" if INVERTER.match(master) else "X")
            if output:
                pending.append((canonical(output), parity ^ bool(INVERTER.match(master))))
    return flops, ports


def trace(chain):
    """Flops in chain order, the inversion along the chain, and what broke it, if anything."""
    order = []
    members = set()
    parity = 0
    net = f"scan_in[{chain}]"
    source = net
    while True:
        flops, ports = reach(net)
        if len(flops) == 1 and not ports:
            flop, flip = flops[0]
            if flop in members:
                return order, parity, f"loops back to {flop} after {len(order)} flops"
            order.append(flop)
            members.add(flop)
            parity ^= flip
            net = instances[flop][1].get("Q")
            source = f"{flop}/Q"
            if not net:
                return order, parity, f"{source} is not connected"
            continue
        if not flops and [port for port, _ in ports] == [f"scan_out[{chain}]"]:
            return order, parity ^ ports[0][1], None
        reached = [flop for flop, _ in flops[:3]] + [port for port, _ in ports]
        if not reached:
            return order, parity, f"stops after {len(order)} flops, {source} reaches no scan input or scan_out port"
        return order, parity, f"{source} reaches {len(flops)} scan inputs and {len(ports)} ports after {len(order)} flops ({', '.join(reached)})"


# CHAIN REPORT
def read_chain_report(path):
    if not os.path.isfile(path):
        stop(f"no chain report {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = re.fullmatch(r"chain (\d+): (\d+) flops, scan_in\[(\d+)\] -> scan_out\[(\d+)\]", line)
            member = re.fullmatch(r"  (\S+)", line)
            if header and header.group(1) == header.group(3) == header.group(4):
                current = int(header.group(1))
                chains[current] = (int(header.group(2)), [])
            elif member and current is not None:
                chains[current][1].append(member.group(1).replace("\\", ""))
            else:
                stop(f"{path} line {number} not understood: {line!r}")
    for chain, (count, members) in chains.items():
        if count != len(members):
            stop(f"{path}: chain {chain} claims {count} flops and lists {len(members)}")
    return chains


reported = read_chain_report(arguments.chains)
chain_ports = {int(match.group(1)) for match in (re.fullmatch(r"scan_in\[(\d+)\]", net) for net in named_nets) if match}
chain_count = len(chain_ports)
verdict("chains", chain_count == len(reported) == 8 and sorted(reported) == list(range(8)),
        f"{chain_count} scan_in ports in the netlist, {len(reported)} chains in the report, 8 required")

# TRACE
traced = {}
for chain in sorted(chain_ports | set(reported)):
    order, parity, error = trace(chain)
    expected = reported.get(chain, (0, []))[1]
    if error:
        # The chain report's length stands in, so that the chain is still simulated.
        verdict(f"trace chain {chain}", False, error)
        traced[chain] = (len(expected), 0)
        continue
    traced[chain] = (len(order), parity)
    if order == expected:
        verdict(f"trace chain {chain}", True,
                f"{len(order)} flops from scan_in[{chain}] to scan_out[{chain}], as in the chain report"
                + (", data inverted" if parity else ""))
        continue
    first = next((index for index, pair in enumerate(zip(order, expected)) if pair[0] != pair[1]), min(len(order), len(expected)))
    verdict(f"trace chain {chain}", False,
            f"{len(order)} flops in the netlist, {len(expected)} in the chain report, first difference at position {first + 1}")

# SDF
# The kit's models have zero delays, so a flop behind a deeper branch of the
# clock tree would take its neighbour's new value. Every flop gets a clock-to-Q
# delay, with one file per master and one annotation per instance, because
# Icarus cannot match escaped instance names inside an SDF file.
os.makedirs(arguments.out, exist_ok=True)
flops = sorted((name, master) for name, (master, _) in instances.items() if FLOP.match(master))
sdf_files = {}
for master in sorted({master for _, master in flops}):
    path = os.path.abspath(os.path.join(arguments.out, f"{master}.sdf"))
    outputs = ["Q"] if re.search(r"q_\d+$", master) else ["Q", "Q_N"]
    with open(path, "w") as sdf:
        sdf.write('(DELAYFILE\n (SDFVERSION "3.0")\n (TIMESCALE 1ns)\n')
        sdf.write(f' (CELL (CELLTYPE "{master}") (INSTANCE)\n  (DELAY (ABSOLUTE\n')
        for output in outputs:
            sdf.write(f"   (IOPATH (posedge CLK) {output} ({CLOCK_TO_Q_NS}) ({CLOCK_TO_Q_NS}))\n")
        sdf.write("  ))))\n")
    sdf_files[master] = path

# TESTBENCH SETUP
longest = max(length for length, _ in traced.values())
cycles = longest + MARGIN_CYCLES
with open(os.path.join(arguments.out, "scan_shift_setup.vh"), "w") as setup:
    setup.write("task setup;\n  begin\n")
    setup.write(f"    cycles = {cycles};\n")
    for chain in range(8):
        length, parity = traced.get(chain, (0, 0))
        setup.write(f"    length[{chain}] = {length};\n    invert[{chain}] = 1'b{parity};\n")
    for name, master in flops:
        setup.write(f'    $sdf_annotate("{sdf_files[master]}", dut.\\{name} );\n')
    setup.write("  end\nendtask\n")

# BUILD
models = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
here = os.path.dirname(os.path.abspath(__file__))
program = os.path.abspath(os.path.join(arguments.out, "scan_shift.vvp"))
build = ["iverilog", "-g2012", "-gspecify", "-s", "ssm_scan_shift_tb", "-I", arguments.out, "-o", program,
         os.path.join(here, "scan_shift_tb.v"), arguments.netlist, os.path.join(here, "sram_standin.v"),
         os.path.join(models, "sg13g2_udp.v"), os.path.join(models, "sg13g2_stdcell.v")]
start = time.time()
with open(os.path.join(arguments.out, "iverilog.log"), "w") as log:
    try:
        status = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"iverilog did not run: {error}")
if status:
    stop(f"iverilog failed, see {arguments.out}/iverilog.log")
print(f"INFO built in {time.time() - start:.0f} s, {len(flops)} flops annotated, {cycles} shift clocks")

# RUN
start = time.time()
simulation_log = os.path.join(arguments.out, "simulation.log")
with open(simulation_log, "w") as log:
    try:
        status = subprocess.run(["vvp", "-n", program], stdout=log, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout, cwd=arguments.out).returncode
    except subprocess.TimeoutExpired:
        stop(f"the simulation ran past {arguments.timeout} s")
    except OSError as error:
        stop(f"vvp did not run: {error}")
print(f"INFO simulated in {time.time() - start:.0f} s")

results = {}
with open(simulation_log) as log:
    for line in log:
        if "SDF ERROR" in line or "SDF WARNING" in line:
            stop(f"annotation failed: {line.strip()}")
        match = re.fullmatch(r"RESULT chain (\d+) length (\d+) first_known (\d+) compared (\d+) wrong (\d+)\s*", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
if status or sorted(results) != list(range(8)):
    stop(f"the simulation ended without a result for every chain (exit {status}), see {simulation_log}")

# SHIFT RESULTS
table = []
for chain in range(8):
    length, first_known, compared, wrong = results[chain]
    ok = length > 0 and first_known == length and compared >= MARGIN_CYCLES and wrong == 0
    verdict(f"shift chain {chain}", ok,
            f"expected after {length} clocks, first known after {first_known}, {wrong} of {compared} bits wrong")
    table.append((chain, traced[chain][0], len(reported.get(chain, (0, []))[1]), first_known, compared, wrong))

with open(os.path.join(arguments.out, "scan_shift.txt"), "w") as report:
    report.write(f"netlist {arguments.netlist}\n")
    report.write(f"{'chain':>5} {'traced':>7} {'report':>7} {'latency':>8} {'compared':>9} {'wrong':>6}\n")
    for row in table:
        report.write("{:>5} {:>7} {:>7} {:>8} {:>9} {:>6}\n".format(*row))
    for finding in findings:
        report.write(f"FINDING {finding}\n")

if findings:
    print(f"FAIL scan-shift: {len(findings)} findings, listed in {arguments.out}/scan_shift.txt")
    sys.exit(1)
print("PASS scan-shift: every chain shifts its full length")
