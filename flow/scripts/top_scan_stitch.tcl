# -----------------------------------------------------------------------------
# top_scan_stitch.tcl: top flops stitched into chains 64 to 71
# -----------------------------------------------------------------------------

source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/top_procs.tcl
set_dont_use $::env(DONT_USE)

set first_chain 64
set hclk_chain  71

# ==============================================================================
# Flops by domain
# ==============================================================================

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set host_flops [dict get [clock_sinks [mux_output hclk]] flops]
set host       {}
foreach inst $host_flops {
  dict set host [$inst getName] 1
}

set dsp_flops  {}
set host_entry {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [dict exists $host [$inst getName]] } {
    lappend host_entry [list $inst {*}[centre $inst]]
  } else {
    lappend dsp_flops [list $inst {*}[centre $inst]]
  }
}
if { [llength $host_entry] != [llength $host_flops] } {
  utl::error FLW 121 "[llength $host_flops] flops behind the hclk mux, [llength $host_entry] of them scan flops"
}

# ==============================================================================
# Order
# ==============================================================================

# The clk_dsp chains each take an upright strip of the core with an equal
# share of the flops, climbing its west half from the south edge, where the
# scan pins are, and coming back down its east half. The hclk flops sit
# together by the register file and go in one such strip.
proc strip_order { entries } {
  set entries [lsort -integer -index 1 $entries]
  set half    [expr { [llength $entries] / 2 }]
  set up      [lsort -integer -index 2 [lrange $entries 0 [expr { $half - 1 }]]]
  set down    [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  return [concat $up $down]
}

set dsp_chains [expr { $hclk_chain - $first_chain }]
set count      [llength $dsp_flops]
set dsp_flops  [lsort -integer -index 1 $dsp_flops]
set orders     {}
for { set k 0 } { $k < $dsp_chains } { incr k } {
  set first [expr { $k * $count / $dsp_chains }]
  set last  [expr { ($k + 1) * $count / $dsp_chains - 1 }]
  dict set orders [expr { $first_chain + $k }] [strip_order [lrange $dsp_flops $first $last]]
}
dict set orders $hclk_chain [strip_order $host_entry]

# ==============================================================================
# Stitch
# ==============================================================================

# The input buffer stands on the core's south edge below its pin. The output
# buffer stands by the chain's last flop, whose QN could not drive the wire
# to the pin in time; the legaliser then moves both onto rows.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core          [$block getCoreArea]

proc add_buffer { name x y } {
  global block buffer_master core
  set x      [expr { min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y      [expr { min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set report [open $::env(WORK_DIR)/reports/cpr_top.scan_chains w]
set wire   0.0
dict for { k order } $orders {
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    utl::error FLW 122 "chain $k has no scan_in or scan_out port"
  }

  # scan_in to the first flop
  set in_net [$in_port getNet]
  set box    [$in_port getBBox]
  set buffer [add_buffer scan_in_${k}_buffer [$box xMin] [$core yMin]]
  set feed   [odb::dbNet_create $block scan_in_${k}_buffered]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $feed

  set previous ""
  foreach entry $order {
    lassign $entry inst x y
    set si [$inst findITerm SI]
    $si disconnect
    if { $previous eq "" } {
      $si connect $feed
    } else {
      lassign $previous before px py
      $si connect [[$before findITerm QN] getNet]
      set wire [expr { $wire + abs($x - $px) + abs($y - $py) }]
    }
    puts $report "$k [$inst getName]"
    set previous $entry
  }

  # Last flop to scan_out, in place of the RTL's tie
  set out_net [$out_port getNet]
  foreach pin [$out_net getITerms] {
    set tie [$pin getInst]
    if { ![string match TIE* [[$tie getMaster] getName]] } {
      utl::error FLW 123 "scan_out\[$k\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  lassign $previous last x y
  set buffer [add_buffer scan_out_${k}_buffer $x $y]
  [$buffer findITerm A] connect [[$last findITerm QN] getNet]
  [$buffer findITerm Y] connect $out_net
  utl::info FLW 124 "chain $k: [llength $order] flops"
}
close $report

utl::info FLW 125 [format "stitched %d clk_dsp flops into chains %d to %d and %d hclk flops into chain %d, %.0f um between flops" \
  $count $first_chain [expr { $hclk_chain - 1 }] [llength $host_entry] $hclk_chain [microns $wire]]

# ==============================================================================
# Repair and legalisation
# ==============================================================================

# The constraints hold scan_en at 0, and a constant net is never repaired.
# Free it here so that its fan-out to every SE and test enable gets a tree.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement
set cells_before [sta::network_leaf_instance_count]
repair_design
utl::info FLW 126 "cells before repair $cells_before, after [sta::network_leaf_instance_count]"
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $::env(STAGE_OUTPUT)
