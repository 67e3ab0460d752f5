set stage pdn
source flow/common.tcl
load_stage $results/2_floorplan.odb

# SUPPLY NETS
# The macros' periphery (VDD!) and array (VDDARRAY!) supplies share the core VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1, straps on TopMetal1, which also carry the block's supply pins.
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# Metal5 straps across each SRAM cross its upright Metal4 supply pins, and the
# TopMetal1 straps above take them up.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
step pdngen

# CHECKS
# Cells are not placed yet, so only the grid and the macros are judged here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $results/3_pdn.odb
step checks
