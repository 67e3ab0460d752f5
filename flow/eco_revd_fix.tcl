source flow/eco_revd_common.tcl
source flow/eco_revb_fix.tcl
