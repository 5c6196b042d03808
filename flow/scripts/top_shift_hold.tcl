# -----------------------------------------------------------------------------
# top_shift_hold.tcl: top hold repair in shift mode
# -----------------------------------------------------------------------------

source [file dirname [info script]]/top_procs.tcl

read_corner_libraries { slow fast }
read_db $::env(SHIFT_HOLD_INPUT)
set_top_wire_rc
set ::clock_tree_built 1
read_eco_parasitics

set name [eco_stage_name]

# In shift both clock muxes pass scan_clk from its own port. The func
# constraints launch hclk at its port, about 200 ps of wire ahead of its
# mux, so the repairs in func read the paths from hclk registers into
# clk_dsp registers that much later than shift launches them.
set ::env(TOP_SDC) $::env(TOP_SHIFT_SDC)
read_top_constraints
set_timing_derate -early -cell_delay $::env(TOP_LANE_HOLD_DERATE) [get_cells -filter "ref_name == cpr_lane" *]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)

proc report_shift_hold { label } {
  set margin $::env(SHIFT_HOLD_MARGIN)
  set ends [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max $margin]]
  utl::info FLW 430 [format "%-14s shift hold %8.1f ps, %5d endpoints under %s ps" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd min]] $ends $margin]
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1] {
    utl::info FLW 431 [format "%-14s FF hold %7.1f ps from %s into %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# ==============================================================================
# Snapshot
# ==============================================================================

# An ECO stage that routes afterwards reads the snapshot back, so that it
# routes this pass's cells and nets with its own.
eco_snapshot
if { [info exists ::env(SHIFT_HOLD_SNAPSHOT)] } {
  set file [open $::env(SHIFT_HOLD_SNAPSHOT) w]
  puts $file [list set ::eco_before_cells $::eco_before_cells]
  puts $file [list set ::eco_before_nets $::eco_before_nets]
  close $file
}

# ==============================================================================
# Hold
# ==============================================================================

report_shift_hold "before"
global_route -start_incremental
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
report_shift_hold "repaired"
lassign [eco_hold_buffers] hold_count hold_area
utl::info FLW 432 [format "%d shift hold buffers added, %.2f um2" $hold_count $hold_area]

lassign [eco_place_new_cells $::env(CELL_PAD_DETAIL)] added resized held
utl::info FLW 433 "$added cells added and $resized resized; $held held in place"
global_route -end_incremental

set summary [open $::env(WORK_DIR)/reports/$name.shift_hold w]
puts $summary [format "%-22s %d" shift_hold_buffers $hold_count]
puts $summary [format "%-22s %.2f" shift_hold_um2    $hold_area]
puts $summary [format "%-22s %.1f" shift_hold_ps     [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

global_connect
write_db $::env(STAGE_OUTPUT)
