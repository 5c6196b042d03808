# -----------------------------------------------------------------------------
# top_repair.tcl: top timing repair on the global routes
# -----------------------------------------------------------------------------

source [file dirname [info script]]/top_procs.tcl

read_corner_libraries { slow fast }
read_db $::env(STAGE_INPUT)
set_top_wire_rc
set ::clock_tree_built 1
read_eco_parasitics

set block [ord::get_db_block]
set name  [eco_stage_name]
read_repair_constraints $name

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)

proc report_state { label } {
  set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max $::env(TOP_REPAIR_HOLD_MARGIN)]]
  utl::info FLW 191 [format "%-16s setup %8.1f ps  TNS %10.1f ps  hold %8.1f ps, %5d endpoints under the margin" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold_ends]
}

eco_snapshot
report_state "routed"
global_route -start_incremental

# ==============================================================================
# Slew and setup
# ==============================================================================

repair_design -slew_margin $::env(TOP_REPAIR_SLEW_MARGIN) -cap_margin $::env(TOP_REPAIR_SLEW_MARGIN) -verbose
report_state "slew repaired"
repair_timing -setup -setup_margin $::env(TOP_REPAIR_SETUP_MARGIN) -max_passes $::env(TOP_SETUP_PASSES) -verbose
report_state "setup repaired"

# A register that launches a failing clock gate enable through a long
# branch of its own fanout buffers gets a feed for the path's first logic
# gate (feed_first_gate), up to three a register, so that neither the gate
# nor the register is clocked apart for it.
set feed_regs [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
  set inst  [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
  set start [get_property $path startpoint]
  if { ![string match ICG* [[$inst getMaster] getName]] || [$start is_top_level_port] } {
    continue
  }
  dict set feed_regs [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName] 1
}
foreach reg [dict keys $feed_regs] {
  for { set round 0 } { $round < 3 } { incr round } {
    if { ![feed_first_gate $reg repair_feed] } {
      break
    }
  }
}
if { [feed_count repair_feed] > 0 } {
  refresh_eco_parasitics
  report_state "gates fed"
  repair_timing -setup -setup_margin $::env(TOP_REPAIR_SETUP_MARGIN) -max_passes $::env(TOP_SETUP_PASSES) -verbose
  report_state "setup repaired"
}

# ==============================================================================
# Hold
# ==============================================================================

repair_timing -hold -hold_margin $::env(TOP_REPAIR_HOLD_MARGIN) -verbose
report_state "hold repaired"
lassign [eco_hold_buffers] hold_count hold_area
utl::info FLW 192 [format "%d hold buffers added, %.2f um2" $hold_count $hold_area]

# ==============================================================================
# Legal placement of new and resized cells alone
# ==============================================================================

lassign [eco_place_new_cells $::env(CELL_PAD_DETAIL)] added resized held
utl::info FLW 193 "$added cells added and $resized resized; $held held in place"
global_route -end_incremental -congestion_report_file $::env(WORK_DIR)/reports/$name.congestion.rpt

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -global_routing -spef_file $::env(WORK_DIR)/$name.spef
report_state "placed"

utl::redirectFileBegin $::env(WORK_DIR)/reports/$name.timing.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout net}
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd

set summary [open $::env(WORK_DIR)/reports/$name.summary w]
puts $summary [format "%-22s %d" gate_feeds         [feed_count repair_feed]]
puts $summary [format "%-22s %d" hold_buffers_added $hold_count]
puts $summary [format "%-22s %.2f" hold_buffer_um2  $hold_area]
puts $summary [format "%-22s %d" cells_added        $added]
puts $summary [format "%-22s %d" cells_resized      $resized]
close $summary

global_connect
write_db $::env(STAGE_OUTPUT)
