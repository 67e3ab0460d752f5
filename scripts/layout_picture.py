import os
import sys

import klayout.db as db
import klayout.lay as lay

# ARGUMENTS
def_path = sys.argv[1]
png_path = sys.argv[2]
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# READ
# Cells and macros come from their LEF views, so the picture shows outlines, pins
# and the grid rather than transistors.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
config.produce_cell_outlines = True
config.produce_placement_blockages = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()

# DRAW
view.save_image(png_path, 800, 540)
