# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_lefs [lmap master $macro_masters {string cat $kit/sg13g2_sram/lef/$master.lef}]
# Standard cells are timed with the platform's Liberty, as sign-off times them.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_libs [dict create \
  slow [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    {*}[lmap master $macro_masters {string cat $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib}]] \
  typ [list $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    {*}[lmap master $macro_masters {string cat $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib}]] \
  fast [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    {*}[lmap master $macro_masters {string cat $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib}]]]
set flow_corners {slow fast}
# The typical corner adds the SRAM's tighter input slew limit and the clock pin slew limit.
set repair_corners {slow typ fast}
set rc_script flow/rc.tcl
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# DIRECTORIES
set results build/flow
set reports build/flow/reports

# CONSTRAINTS
set flow_sdc constraints/ssm_func.sdc
set shift_sdc constraints/ssm_shift.sdc

# FLOORPLAN TARGETS
set utilization 0.56                ;# (cells after scan + macros) / core
set aspect_ratio 1.5                ;# core width / height
set core_margin_x 10.08             ;# die edge to core edge, 21 sites
set core_margin_y 11.34             ;# die edge to core edge, 3 rows
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42

# MACRO ROWS
set edge_row_macros {0 1 2 3}       ;# geometry banks, west to east
set inner_row_macros {crv}          ;# curvature table
set inner_row_align centre          ;# east, centre or split
set inner_row_faces band            ;# pins towards the channel or the middle band
set macro_gap 20.16                 ;# between macros of one row
set macro_halo_pin 20.0             ;# keep-out on the pin edge, towards the channel
set macro_halo_side 10.0            ;# keep-out on the other three edges
set lane_channel 151.2              ;# edge row to inner row, pin edge to pin edge
set allowed_orientations {R0 MX MY R180}

# LAYERS
set signal_layers {Metal2 Metal5}
set pin_layer_vertical Metal2       ;# north and south edges
set pin_layer_horizontal Metal3     ;# east and west edges
set forbidden_layers {TopMetal2}

# PIN PLAN
# Port patterns by edge. The band is the part of the edge that the floorplan script fills.
set pin_edges {
  west  {seg_sl0* seg_sl1* seg_sl2* seg_sl3* seg_frame seg_tag* clk}
  south {trk0_valid trk0_data* trk1_valid trk1_data* rst_n}
  east  {res0_valid res0_data* res1_valid res1_data*}
  north {scan_en scan_in* scan_out*}
}

# SCAN
set scan_chains 8
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# PLACEMENT
set place_density 0.60
set tie_fanout 8                    ;# loads on one tie cell, Liberty's fanout limit
set tie_span 20.0                   ;# um, along a macro's pin edge
set flow_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock too, so leaf clusters stop at 8.
set cts_root_buffer sg13g2_buf_16
set clock_gate_cell sg13g2_slgcp_1
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60         ;# um
set cts_buffer_distance 100         ;# um, between buffers on the trunk
# The tree builder hangs some registers straight on trunk nets. One 650 um from its
# buffer read 360 ps at the typical corner (R12), against sign-off's 150 ps, and
# the wire's part falls with the square of the length.
set clock_sink_reach 200            ;# um, driver to sink, beyond which a leaf buffer is added
set clock_leaf_buffer sg13g2_buf_4
set clock_pin_slew_typ 0.150        ;# ns, register clock pins at the typical corner
set sram_clock_pin A_CLK
set sram_clock_buffer sg13g2_buf_8
# The SRAM clock runs ahead of the registers' mean by enough that a register wired straight
# to an SRAM input (0.12 ns clock to output) meets its 0.41 ns hold with 60 ps of uncertainty.
set sram_clock_advance 0.35         ;# ns, fast corner
set sram_tap_reach 400              ;# um, farthest tree buffer an SRAM branch may start from
# The SDC's 40 ps of hold uncertainty is taken up to 60 ps for the SRAM inputs, and
# 30 ps more covers the step from placement estimates to extraction.
set hold_margin 0.05                ;# ns

# ROUTING
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_iterations 5
set antenna_ratio_margin 30

# ECO
# Every signal net is routed again after the ECO's repair, so the repair keeps a
# margin over the extraction it reads.
set eco_slew_margin 20              ;# percent
set eco_cap_margin 10               ;# percent

# REVISION B
# Only the nets that the ECO touches are routed again, so the margins are small.
set revb_func_sdc constraints/ssm_revb_func.sdc
set revb_slew_margin 10             ;# percent
set revb_hold_margin 0.02           ;# ns, over the SDC's 60 ps
