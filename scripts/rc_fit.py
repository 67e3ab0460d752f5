import re
import statistics
import sys

import numpy

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def routed_lengths(path):
    """Routed length per layer of every net in a DEF, in um."""
    lengths = {}
    net = None
    units = 1000.0
    in_nets = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                break
            elif in_nets and text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
            elif in_nets and net is not None:
                match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)", text)
                if not match or match.group(1) not in LAYERS:
                    continue
                x0 = y0 = None
                for x, y in POINT.findall(match.group(2)):
                    if x0 is None:
                        x0, y0 = int(x), int(y)
                        continue
                    x1 = x0 if x == "*" else int(x)
                    y1 = y0 if y == "*" else int(y)
                    lengths[net][match.group(1)] += (abs(x1 - x0) + abs(y1 - y0)) / units
                    x0, y0 = x1, y1
    return lengths


def net_capacitance(path):
    """Total wire capacitance of every net in a SPEF, in fF."""
    names = {}
    totals = {}
    scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                net = names.get(key, key).replace("\\", "")
                totals[net] = 0.0
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*CONN", "*END")):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "cap":
                words = line.split()
                if len(words) >= 3:
                    totals[net] += float(words[-1]) * scale
    return totals


lengths = routed_lengths(sys.argv[1])
capacitance = net_capacitance(sys.argv[2])
rows = []
targets = []
for net, by_layer in lengths.items():
    if net in capacitance and sum(by_layer.values()) >= 20:
        rows.append([by_layer[layer] for layer in LAYERS[1:]])
        targets.append(capacitance[net])
if len(rows) < 1000:
    sys.exit(f"only {len(rows)} routed nets found in both files")
matrix = numpy.array(rows)
measured = numpy.array(targets)
fit, *_ = numpy.linalg.lstsq(matrix, measured, rcond=None)
print(f"{len(rows)} nets of at least 20 um")
for layer, value in zip(LAYERS[1:], fit):
    print(f"{layer} {value * 1e-3:.3e} pF/um")
predicted = matrix @ fit
total = matrix.sum(axis=1)
for low, high in ((20, 100), (100, 300), (300, 600), (600, 1e9)):
    chosen = (total >= low) & (total < high)
    ratio = statistics.median(measured[chosen] / predicted[chosen])
    print(f"routed {low:.0f} to {high:.0f} um: {chosen.sum()} nets, extracted / fitted {ratio:.3f}")
