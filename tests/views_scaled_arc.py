import re
import sys

# Copies a timing model with the clock-to-output delays of one pin scaled.
source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
with open(source) as handle:
    text = handle.read()

start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"no pin {pin} in {source}")
end = text.find("\n    pin(", start + 1)
block = text[start:end]


def scale_table(match):
    values = [float(value) * factor for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)


scaled, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))',
                        scale_table, block)
if count == 0:
    sys.exit(f"pin {pin} has no delay table in {source}")
with open(target, "w") as handle:
    handle.write(text[:start] + scaled + text[end:])
print(f"scaled {count} delay tables of {pin} by {factor}")
