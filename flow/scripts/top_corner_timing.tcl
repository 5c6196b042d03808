# -----------------------------------------------------------------------------
# top_corner_timing.tcl: top timing and clock arrivals at one corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/top_procs.tcl

set corner $::env(VIEW_CORNER)
read_corner_libraries [list $corner]
read_db $::env(STAGE_INPUT)
set_top_wire_rc

set ::clock_tree_built 1
# With several corners loaded, estimate_parasitics -spef_file writes one
# file a corner, NAME_CORNER.spef: that corner's file stands in for NAME.spef.
if { $::env(STAGE_SPEF) ne "" } {
  set spef $::env(STAGE_SPEF)
  if { ![file exists $spef] } {
    set spef [file rootname $spef]_$corner.spef
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
read_top_constraints

set block [ord::get_db_block]
set name  [file rootname [file tail $::env(STAGE_INPUT)]]_$corner

# ==============================================================================
# Arrivals
# ==============================================================================

proc sta_pin { pin } {
  return [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

proc late_arrivals { pins } {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property [sta_pin $pin] arrival_max_rise]
  }
  return $arrivals
}

proc spread { values offset } {
  set shifted {}
  foreach value $values {
    lappend shifted [expr { $value - $offset }]
  }
  return [list [tcl::mathfunc::min {*}$shifted] \
    [expr { [tcl::mathop::+ {*}$shifted] / [llength $shifted] }] [tcl::mathfunc::max {*}$shifted]]
}

# Insertion counts from the clk_dsp pin, past the constraints' port driver
proc port_arrival { port } {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 170 "no load on the $port port's net"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

set port_arrival [port_arrival clk_dsp]
set host_arrival [port_arrival hclk]
set insertion    [expr { $corner eq "slow" ? $::env(TOP_LANE_INSERTION_SLOW) : $::env(TOP_LANE_INSERTION_FAST) }]

set top_pins  {}
set lane_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "cpr_lane" } {
    lappend lane_pins [$inst findITerm clk_dsp]
  } elseif { [$master getName] eq "fakeregfile_128x64" } {
    lappend sram_pins [$inst findITerm rclk] [$inst findITerm wclk]
  }
}
set dsp_sinks  [clock_sinks [mux_output clk_dsp]]
set host_sinks [clock_sinks [mux_output hclk]]
foreach inst [dict get $dsp_sinks flops] {
  lappend top_pins [$inst findITerm CLK]
}
set host_pins {}
foreach inst [dict get $host_sinks flops] {
  lappend host_pins [$inst findITerm CLK]
}

set top    [spread [late_arrivals $top_pins]  $port_arrival]
set lane   [spread [late_arrivals $lane_pins] $port_arrival]
set sram   [spread [late_arrivals $sram_pins] $port_arrival]
set host   [spread [late_arrivals $host_pins] $host_arrival]
set inside [spread [late_arrivals $lane_pins] [expr { $port_arrival - $insertion }]]
set skew   [expr { max([lindex $top 2], [lindex $inside 2]) - min([lindex $top 0], [lindex $inside 0]) }]

# ==============================================================================
# Summary
# ==============================================================================

set summary [open $::env(WORK_DIR)/reports/$name.summary w]
puts $summary [format "%-22s %s"   corner            $corner]
puts $summary [format "%-22s %.1f" setup_slack_ps    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-22s %.1f" tns_ps            [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-22s %.1f" hold_slack_ps     [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach { label values } [list top_flops $top lane_pins $lane lane_flops $inside sram_pins $sram hclk_flops $host] {
  foreach part { min mean max } value $values {
    puts $summary [format "%-22s %.1f" ${label}_${part}_ps $value]
  }
}
puts $summary [format "%-22s %.1f" dsp_skew_ps       $skew]
puts $summary [format "%-22s %d"   sram_clock_pins   [llength $sram_pins]]
puts $summary [format "%-22s %d"   slew_misses       [sta::max_slew_violation_count]]
puts $summary [format "%-22s %d"   cap_misses        [sta::max_capacitance_violation_count]]

# Standard cells of the top, taps and end caps left out
set cells 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  incr cells
  set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
puts $summary [format "%-22s %d"   cells             $cells]
puts $summary [format "%-22s %.1f" cell_area_um2     $area]
close $summary

utl::redirectFileBegin $::env(WORK_DIR)/reports/$name.timing.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 5
utl::redirectFileEnd
