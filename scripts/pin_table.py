import re
import sys
from collections import defaultdict

# PINS OF THE DEF
def_path = sys.argv[1]
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)

buses = defaultdict(list)
for entry in pins.split(";\n"):
    name = re.search(r"-\s+(\S+)", entry)
    layer = re.search(r"\+ LAYER (\S+)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
    if not (name and layer and place):
        continue
    if "+ USE POWER" in entry or "+ USE GROUND" in entry:
        continue
    port = name.group(1).replace("\\", "")
    x, y = float(place.group(1)) / units, float(place.group(2)) / units
    match = re.match(r"(.*)\[(\d+)\]$", port)
    bus, bit = (match.group(1), int(match.group(2))) if match else (port, None)
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    along = y if edge in ("west", "east") else x
    buses[bus].append((bit, edge, layer.group(1), along))

# TABLE
order = {"west": 0, "south": 1, "east": 2, "north": 3}
rows = []
for bus, bits in buses.items():
    edges = {edge for _, edge, _, _ in bits}
    layers = {layer for _, _, layer, _ in bits}
    if len(edges) != 1 or len(layers) != 1:
        sys.exit(f"{bus} spans {sorted(edges)} on {sorted(layers)}")
    edge = edges.pop()
    positions = [along for _, _, _, along in bits]
    width = f"[{max(b for b, *_ in bits)}:{min(b for b, *_ in bits)}]" if bits[0][0] is not None else ""
    if bits[0][0] is None or len(bits) == 1:
        sense = ""
    else:
        ordered = sorted(bits)
        low_end = "south" if edge in ("west", "east") else "west"
        high_end = "north" if edge in ("west", "east") else "east"
        sense = f"bit 0 at the {low_end if ordered[0][3] < ordered[-1][3] else high_end} end"
    rows.append((order[edge], min(positions), bus + width, edge, layers.pop(), f"{min(positions):.2f}", f"{max(positions):.2f}", sense))
rows.sort()

header = ("Port", "Edge", "Layer", "From (um)", "To (um)", "Order")
widths = [max(len(str(row[i + 2])) for row in rows + [(0, 0) + header]) for i in range(6)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(title.ljust(width) for title, width in zip(header, widths)))
print(rule)
for row in rows:
    print("  ".join(str(value).ljust(width) for value, width in zip(row[2:], widths)).rstrip())
print(rule)
