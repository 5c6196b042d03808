# -----------------------------------------------------------------------------
# top_detail_route.tcl: top antenna repair and detailed routing
# -----------------------------------------------------------------------------

source [file dirname [info script]]/top_procs.tcl

read_corner_libraries { slow }
read_db $::env(STAGE_INPUT)
set_top_wire_rc
set ::clock_tree_built 1
estimate_parasitics -placement
read_top_constraints
set_dont_use $::env(DONT_USE)

set name [eco_stage_name]

# ==============================================================================
# Antennas on the global routes
# ==============================================================================

set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
if { ![grt::have_routes] } {
  utl::error FLW 170 "[ord::get_db_block] holds no global routes"
}
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose

# ==============================================================================
# Detailed routing
# ==============================================================================

set route_args [list \
  -output_drc           $::env(WORK_DIR)/reports/$name.drc.rpt \
  -droute_end_iter      64 \
  -or_seed              42 \
  -verbose              1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again, so the check and repair
# go round at most twice more.
for { set round 0 } { $round < 2 } { incr round } {
  if { [check_antennas] == 0 } {
    break
  }
  repair_antennas -ratio_margin 20
  detailed_placement
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(WORK_DIR)/reports/$name.antenna.rpt

global_connect
write_db $::env(STAGE_OUTPUT)
