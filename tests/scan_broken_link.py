import re
import sys

# ARGUMENTS
netlist_path, chains_path, output_path = sys.argv[1:4]
chain = 3

# FLOP
# The flop in the middle of chain 3 gets its scan input tied low.
members = []
current = None
with open(chains_path) as report:
    for line in report:
        header = re.match(r"chain (\d+):", line)
        if header:
            current = int(header.group(1))
        elif current == chain and line.startswith("  "):
            members.append(line.strip().replace("\\", ""))
if not members:
    sys.exit(f"no chain {chain} in {chains_path}")
victim = members[len(members) // 2]

with open(netlist_path) as handle:
    text = handle.read()
name = re.escape(victim)
statement = re.search(r"^\s*sg13g2_sdf\w+\s+(?:\\" + name + r" |" + name + r"\s)\s*\(.*?\);", text, re.MULTILINE | re.DOTALL)
if not statement:
    sys.exit(f"no instance {victim} in {netlist_path}")
broken, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", statement.group())
if count != 1:
    sys.exit(f"{victim} has {count} scan inputs")

with open(output_path, "w") as handle:
    handle.write(text[:statement.start()] + broken + text[statement.end():])
print(f"chain {chain}: scan input of {victim} (position {len(members) // 2 + 1} of {len(members)}) tied low in {output_path}")
