# -----------------------------------------------------------------------------
# cts.tcl: clock tree, timing repair and legal placement
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file dirname [info script]]/common.tcl

# Slow and fast corners in one session, so that hold is repaired at both;
# the stage's reports come from sessions of one corner each.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_INPUT)
read_constraints
set_wire_parasitics

set block [design_block]
set_dont_use $::env(DONT_USE)
set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)

# ==============================================================================
# Tree
# ==============================================================================

estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -buf_list                     $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

detailed_placement

# Port budgets now count from the registers' mean arrival, which the
# constraints take from the built tree once the flag is set.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# ==============================================================================
# Repair
# ==============================================================================

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose

# The functional constraints hold scan_en at 0, but in shift mode it
# arrives 30 ps after the mean clock, like every lane input. Free it with
# that minimum delay for the hold repair, so that SE pins by the pin and
# the clock gates' test enables are held too.
set enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $enable
set_input_delay {*}[at_mean_arrival clk_dsp] -min 30 $enable

set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

set hold_buffers 0
set hold_area    0.0
set cell_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  set cell_area [expr { $cell_area + $area }]
  if { ![dict exists $before_hold [$inst getName]] } {
    incr hold_buffers
    set hold_area [expr { $hold_area + $area }]
  }
}

# The hold repair can leave SE pins on the scan_en port's own net, and a
# branch of the enable tree over the slew limit: the routed lane once read
# the port meeting flops directly and 340 ps of slew at FF on 60 pins
# (runs/input_scale.rst). The port gets one buffer for all its loads, and
# the tree is repaired again while scan_en is free. The repair keeps a
# margin, since a placement buffer's 65 loads read 308 ps of slew at SS and
# 342 ps at FF once routed, where the estimate had passed them.
insert_buffer -net $::env(SCAN_ENABLE) -buffer_cell $::env(SCAN_ENABLE_BUFFER) \
  -buffer_name scan_enable_port
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)

detailed_placement
optimize_mirroring
if { [catch { check_placement -verbose } message] } {
  utl::error FLW 80 "placement is not legal: $message"
}

# ==============================================================================
# Outcome
# ==============================================================================

estimate_parasitics -placement
report_worst_slack -min
set_case_analysis 0 $enable
report_worst_slack -max
report_worst_slack -min
report_tns

set repair [open $::env(WORK_DIR)/reports/4_2_cts.hold_buffers w]
puts $repair [format "%-20s %d"     hold_buffers  $hold_buffers]
puts $repair [format "%-20s %.1f"   hold_area_um2 $hold_area]
puts $repair [format "%-20s %.2f%%" hold_share    [expr { 100.0 * $hold_area / $cell_area }]]
close $repair

save_stage
