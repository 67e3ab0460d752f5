import sys

CHECK = "revc-frozen"


def stop(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


# PRINTS
# Written by scripts/frozen_print.tcl, in database order.
def read_print(path):
    items = {"straps": [], "srams": []}
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "strap":
            items["straps"].append(line)
        elif words[0] == "sram":
            items["srams"].append(line)
        elif words[0] == "chain" and len(words) == 4 and words[1].isdigit() and words[2].isdigit():
            chains[int(words[1])] = {"count": int(words[2]), "end": words[3], "links": []}
        elif words[0] == "link" and len(words) == 3 and words[1].isdigit() and int(words[1]) in chains:
            chains[int(words[1])]["links"].append(words[2])
        else:
            stop(f"unparsed line in {path}: {line}")
    for number, chain in chains.items():
        if chain["count"] != len(chain["links"]):
            stop(f"{path}: chain {number} claims {chain['count']} flops and lists {len(chain['links'])}")
    return items, chains


def read_names(path):
    try:
        names = set(open(path).read().split())
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if not names:
        stop(f"{path} holds no instance")
    return names


start_path, final_path, names_path = sys.argv[1:4]
start, start_chains = read_print(start_path)
final, final_chains = read_print(final_path)
start_names = read_names(names_path)
failed = False


def verdict(kind, ok, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {CHECK} {kind}: {detail}")
    failed |= not ok


# STRAPS AND SRAMS
for kind, label in (("straps", "Metal5 straps"), ("srams", "SRAM places")):
    if not start[kind]:
        verdict(kind, False, f"revision B has no {label}")
        continue
    kept = set(final[kind])
    lost = [line for line in start[kind] if line not in kept]
    known = set(start[kind])
    new = [line for line in final[kind] if line not in known]
    if lost or new or start[kind] != final[kind]:
        verdict(kind, False, f"{len(lost)} lines lost, {len(new)} new, first: {(lost or new or ['order differs'])[0]}")
    else:
        verdict(kind, True, f"{len(start[kind])} lines equal")

# SCAN CHAINS
# A register that revision B's database lacks is new and may stand anywhere.
# Every other link must keep revision B's chain and order.
if not start_chains:
    stop("revision B has no scan chain")
place_of = {name: (number, index + 1) for number, chain in start_chains.items()
            for index, name in enumerate(chain["links"])}
findings = []
inserted = []
for number in sorted(set(start_chains) | set(final_chains)):
    if number not in final_chains or number not in start_chains:
        findings.append(f"chain {number} is only in revision {'B' if number in start_chains else 'C'}")
        continue
    before, after = start_chains[number], final_chains[number]
    if before["end"] != after["end"]:
        findings.append(f"chain {number} ends at {after['end']}, revision B's at {before['end']}")
    old = []
    for position, name in enumerate(after["links"], 1):
        if name in start_names:
            old.append((position, name))
        else:
            inserted.append(f"{name} (chain {number}, position {position})")
    if [name for _, name in old] == before["links"]:
        continue
    kept = {name for _, name in old}
    for index, expected in enumerate(before["links"]):
        if expected not in kept:
            findings.append(f"chain {number}: {expected} of revision B (position {index + 1}) is missing")
            break
        position, found = old[index]
        if found == expected:
            continue
        if place_of.get(found, (None,))[0] != number:
            where = "in no chain" if found not in place_of else "chain %d, position %d" % place_of[found]
            findings.append(f"chain {number}: old register {found} of revision B ({where}) at position {position}")
        else:
            findings.append(f"chain {number}: {found} at position {position} where revision B has {expected}")
        break
    else:
        position, found = old[len(before["links"])]
        where = "in no chain" if found not in place_of else "chain %d, position %d" % place_of[found]
        findings.append(f"chain {number}: old register {found} of revision B ({where}) at position {position}")
if findings:
    verdict("chains", False, f"{len(findings)} chains differ beyond new registers: " + "; ".join(findings[:4]))
else:
    total = sum(len(chain["links"]) for chain in start_chains.values())
    verdict("chains", True, f"{len(start_chains)} chains keep revision B's {total} registers in order, "
            f"{len(inserted)} new: " + ", ".join(inserted[:24]))
sys.exit(1 if failed else 0)
