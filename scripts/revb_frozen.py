import sys
from collections import defaultdict

# The check's name, revb-frozen unless a third argument gives another.
CHECK = sys.argv[3] if len(sys.argv) > 3 else "revb-frozen"


def read(path):
    items = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = {"strap": "straps", "sram": "srams", "chain": "chains", "link": "chains"}.get(words[0])
            if kind is None:
                raise SystemExit(f"FAIL {CHECK}: unparsed line in {path}: {line.strip()}")
            items[kind].append(line.rstrip("\n"))
    return items


start_path, final_path = sys.argv[1:3]
start = read(start_path)
final = read(final_path)
failed = False
for kind, name in (("straps", "Metal5 straps"), ("srams", "SRAM places"), ("chains", "scan chain order")):
    if not start[kind]:
        print(f"FAIL {CHECK} {kind}: the start database has no {name}")
        failed = True
        continue
    lost = [line for line in start[kind] if line not in set(final[kind])]
    new = [line for line in final[kind] if line not in set(start[kind])]
    if lost or new or start[kind] != final[kind]:
        first = (lost or new or ["order differs"])[0]
        print(f"FAIL {CHECK} {kind}: {len(lost)} lines lost, {len(new)} new, first: {first}")
        failed = True
    else:
        print(f"PASS {CHECK} {kind}: {len(start[kind])} lines equal")
sys.exit(1 if failed else 0)
