import re
import sys

# Each swap keeps the pins and changes the function, so the parity is lost
# rather than inverted.
SWAPS = {
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_nor2_2": "sg13g2_nand2_2",
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nand2_2": "sg13g2_nor2_2",
    "sg13g2_xnor2_1": "sg13g2_nand2_1",
    "sg13g2_xor2_1": "sg13g2_and2_1",
}

netlist, flags, lane, decoder, planted = sys.argv[1:6]

driver = None
for line in open(flags):
    words = line.split()
    if len(words) == 5 and words[:2] == [lane, decoder]:
        driver = words[4]
if driver is None:
    sys.exit(f"{flags} has no line for {lane} {decoder}")

text = open(netlist).read()
verilog = "\\" + re.sub(r"\\([\[\]])", r"\1", driver) + " "
pattern = re.compile(r"^ (\w+) (" + re.escape(verilog) + r"|" + re.escape(driver) + r" )\(", re.M)
matches = list(pattern.finditer(text))
if len(matches) != 1:
    sys.exit(f"driver {driver} found {len(matches)} times in {netlist}")
match = matches[0]
master = match.group(1)
if master not in SWAPS:
    sys.exit(f"driver {driver} is a {master}, which has no swap")

with open(planted, "w") as handle:
    handle.write(text[:match.start(1)] + SWAPS[master] + text[match.end(1):])
print(f"{lane} {decoder}: {driver} changed from {master} to {SWAPS[master]}")
