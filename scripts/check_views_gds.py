import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the routed block's DEF, for its die and masters")
arguments = parser.parse_args()


def stop(message):
    print(f"FAIL check-views gds: {message}")
    sys.exit(1)


# DIE AND MASTERS OF THE ROUTED BLOCK
if not os.path.isfile(arguments.def_file):
    stop(f"no {arguments.def_file}")
with open(arguments.def_file) as source:
    text = source.read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", text, re.M)
if not (design and units and area) or "\nEND COMPONENTS" not in text:
    stop(f"{arguments.def_file} lacks its design name, units, die area or components")
scale = int(units.group(1))
die = [int(value) / scale for value in area.groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
del text

# LAYOUT
if not os.path.isfile(arguments.gds):
    stop(f"no {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    stop(f"{arguments.gds} does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design.group(1)]:
    stop(f"top cells are {tops}, expected only {design.group(1)}")
top = layout.top_cell()

box = top.dbbox()
found = [box.left, box.bottom, box.right, box.top]
if any(abs(a - b) > layout.dbu for a, b in zip(found, die)):
    stop(f"top cell spans {found} um, the die is {die} um")

# CELL REFERENCES
# A reference to a cell the file does not define reads as a ghost cell.
ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if ghosts:
    stop(f"{len(ghosts)} cells are referenced but not defined: {ghosts[:10]}")
defined = {cell.name: cell for cell in layout.each_cell()}
absent = sorted(master for master in masters if master not in defined)
if absent:
    stop(f"{len(absent)} masters of the DEF are not in the layout: {absent[:10]}")
empty = sorted(master for master in masters if defined[master].is_empty())
if empty:
    stop(f"{len(empty)} masters of the DEF have no layout: {empty[:10]}")
placed = top.child_instances()

print(f"PASS check-views gds: top cell {top.name}, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
      f"{len(masters)} masters all defined, {placed} placements, no ghost cell")
