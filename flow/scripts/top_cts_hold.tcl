# -----------------------------------------------------------------------------
# top_cts_hold.tcl: hold repair of the top's tree at FF
# -----------------------------------------------------------------------------

source [file dirname [info script]]/top_procs.tcl

read_corner_libraries { fast }
read_db $::env(STAGE_OUTPUT)
set_top_wire_rc
set_dont_use $::env(DONT_USE)

set ::clock_tree_built 1
estimate_parasitics -placement
read_top_constraints

repair_hold fast a
report_worst_slack -max
report_tns

global_connect
write_db $::env(STAGE_OUTPUT)
