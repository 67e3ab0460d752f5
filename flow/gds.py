import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
klayout_tech = os.path.join(kit, "libs.tech", "klayout", "tech")
stdcell = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")

# The SRAM GDS holds bit-cell placeholders that are empty by design.
empty_allowed = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$"
)

# MASTERS IN THE DEF
with open(def_file) as source:
    text = source.read()
top_name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
macros = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\S+)", components, re.M)))

# READ THE DEF
# LEF paths are given in full, because the technology's own paths count from
# the DEF's folder and a miss there only drops the vias with a warning.
technology = pya.Technology()
technology.load(os.path.join(klayout_tech, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(klayout_tech, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(stdcell, "lef", "sg13g2_tech.lef"),
    os.path.join(stdcell, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram, "lef", name + ".lef") for name in macros]
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# MERGE CELL LAYOUTS
for path in [os.path.join(stdcell, "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(sram, "gds", name + ".gds") for name in macros
]:
    print("merging", path)
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# CHECKS
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1

# Without timestamps the stream depends only on the layout, so that a rebuild
# gives the same bytes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
streamed.write(gds_file, options)
print("wrote %s, %d cells, %d errors" % (gds_file, streamed.cells(), errors))
sys.exit(1 if errors else 0)
