# -----------------------------------------------------------------------------
# top_global_route.tcl: top global routing under the M7 bus stripes
# -----------------------------------------------------------------------------

source [file dirname [info script]]/top_procs.tcl

read_corner_libraries { slow fast }
read_db $::env(STAGE_INPUT)
set_top_wire_rc

# Constraints ahead of routing, so that the router knows the clock nets
set ::clock_tree_built 1
estimate_parasitics -placement
read_top_constraints

set block [ord::get_db_block]
set name  5_1_global_route

# The bus stripes are the floorplan's M7 obstructions: without them the
# router would fill tracks that the chip keeps for itself.
set stripes 0
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M7" } {
    incr stripes
  }
}
if { $stripes == 0 } {
  utl::error FLW 160 "no M7 obstructions in $::env(STAGE_INPUT)"
}
utl::info FLW 161 "$stripes M7 bus stripes obstruct the router"

# ==============================================================================
# Route
# ==============================================================================

set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)

utl::teeStringBegin
global_route \
  -congestion_iterations  50 \
  -congestion_report_file $::env(WORK_DIR)/reports/$name.congestion.rpt \
  -verbose
set route_log [utl::teeStringEnd]

set overflow "unknown"
regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow
set wire "unknown"
regexp -nocase -line {total wirelength:?\s+([\d.]+)} $route_log -> wire

# ==============================================================================
# Timing
# ==============================================================================

estimate_parasitics -global_routing -spef_file $::env(WORK_DIR)/$name.spef

utl::redirectFileBegin $::env(WORK_DIR)/reports/$name.timing.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout net}
report_checks -path_delay min -group_path_count 5
utl::redirectFileEnd

set route [open $::env(WORK_DIR)/reports/$name.route w]
puts $route [format "%-20s %s" overflow    $overflow]
puts $route [format "%-20s %s" wire_um     $wire]
puts $route [format "%-20s %d" m7_stripes  $stripes]
close $route

global_connect
write_db $::env(STAGE_OUTPUT)
