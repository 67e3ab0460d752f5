import re
import sys

# Copies a timing model with the hold constraints of one input lowered.
source, target, pin, lowered = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
with open(source) as handle:
    text = handle.read()

start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"no pin {pin} in {source}")
end = text.find("pin(", start + 1)
block = text[start:end]
hold = re.search(r'timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;'
                 r'(\s*(rise|fall)_constraint\(scalar\) \{\s*values\("[^"]*"\);\s*\}){2}\s*\}', block)
if not hold:
    sys.exit(f"pin {pin} has no hold arc in {source}")


def lower(match):
    return f'{match.group(1)}{float(match.group(2)) - lowered:.5f}{match.group(3)}'


group, count = re.subn(r'((?:rise|fall)_constraint\(scalar\) \{\s*values\(")([-0-9.]+)("\))', lower, hold.group(0))
if count != 2:
    sys.exit(f"pin {pin}: expected a rise and a fall hold constraint, found {count}")
with open(target, "w") as handle:
    handle.write(text[:start] + block.replace(hold.group(0), group) + text[end:])
print(f"lowered the hold constraints of {pin} by {lowered} ns")
