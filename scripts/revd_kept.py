import argparse
import re
import sys

CHECK = "revd-kept"
SPARE_CELL = re.compile(r"^spare_\d{3}_\w+_\d+$")
TIE_NET = re.compile(r"^spare_\d{3}_(high|low)_\d+$")
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def stop(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


# DEF SECTIONS
# Entries of a section by name, as written, with their whitespace evened out.
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    sections = {}
    for name in ("PINS", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.MULTILINE | re.DOTALL)
        if not match:
            stop(f"{path} has no {name} section")
        entries = {}
        for entry in match.group(1).split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                stop(f"unparsed entry in the {name} of {path}: {entry.strip()[:80]}")
            entries[words[1]] = " ".join(words)
        sections[name] = entries
    return sections


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="revision C's final DEF")
parser.add_argument("--final", required=True, help="revision D's DEF")
arguments = parser.parse_args()
start = read_def(arguments.start)
final = read_def(arguments.final)
failed = False


def verdict(kind, ok, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {CHECK} {kind}: {detail}")
    failed |= not ok


def master(entry):
    return entry.split()[2]


# PINS AND SUPPLY
for section, label in (("PINS", "pins"), ("SPECIALNETS", "supply")):
    changed = [name for name, entry in start[section].items() if final[section].get(name) != entry]
    added = [name for name in final[section] if name not in start[section]]
    verdict(label, not changed and not added,
            f"{len(start[section])} entries equal" if not changed and not added else
            f"{len(changed)} changed, {len(added)} new, first: {(changed or added)[0]}")

# CELLS
# Fill may change inside a group's square. Every other component of revision C
# keeps its master, place and status, and every new one is a spare or fill.
changed = [name for name, entry in start["COMPONENTS"].items()
           if not FILL.match(master(entry)) and final["COMPONENTS"].get(name) != entry]
added = [name for name, entry in final["COMPONENTS"].items() if name not in start["COMPONENTS"]]
strange = [name for name in added if not SPARE_CELL.match(name) and not FILL.match(master(final["COMPONENTS"][name]))]
spares = [name for name in added if SPARE_CELL.match(name)]
fill_out = sum(1 for name, entry in start["COMPONENTS"].items() if FILL.match(master(entry)) and name not in final["COMPONENTS"])
fill_in = sum(1 for name in added if FILL.match(master(final["COMPONENTS"][name])))
kept = len(start["COMPONENTS"]) - fill_out
detail = f"{kept - len(changed)} components of revision C kept, {len(spares)} spares, fill {fill_out} out and {fill_in} in"
if changed or strange:
    detail = f"{len(changed)} components of revision C changed or removed, {len(strange)} new ones neither spare nor fill, " \
             f"first: {(changed or strange)[0]}"
verdict("cells", not changed and not strange and spares, detail)

# WIRES
# Every net of revision C keeps its connections and its wire, and the new nets
# are the spares' tie nets.
changed = [name for name, entry in start["NETS"].items() if final["NETS"].get(name) != entry]
added = [name for name in final["NETS"] if name not in start["NETS"]]
strange = [name for name in added if not TIE_NET.match(name)]
detail = f"{len(start['NETS'])} nets of revision C equal, {len(added)} tie nets"
if changed or strange:
    detail = f"{len(changed)} nets of revision C changed or removed, {len(strange)} new nets not tie nets, " \
             f"first: {(changed or strange)[0]}"
verdict("wires", not changed and not strange and added, detail)
sys.exit(1 if failed else 0)
