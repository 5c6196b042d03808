# -----------------------------------------------------------------------------
# top_eco.tcl: first timing and electrical ECO of the top
# -----------------------------------------------------------------------------
# The routed top missed (runs/top_final.rst):
#   - slew on the clock gate clones' SE and ENA pins, whose nets were not
#     repaired after cloning;
#   - setup on those enables, hold between the ingress and ring registers;
#   - hold in shift mode, where both clock muxes pass scan_clk and the hclk
#     tree, about 375 ps shorter than the clk_dsp tree, launches into the
#     clk_dsp registers, and output hold of hrdata against scan_clk.
# This stage delays the hclk tree at its root to the clk_dsp registers' mean
# arrival, repairs slew, setup and hold on the extracted parasitics at SS
# and FF, legalises the new and resized cells alone, and routes again only
# the nets whose pins changed or moved.
# In the flow this stage runs on the global routes, ahead of the single
# detailed route: with STAGE_SPEF empty it reads parasitics estimated from
# the global routes and keeps the updated global routes (top_corners.tcl).
# The history above is that of its first runs, on the routed top.

source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_clock_domains.tcl

read_corner_libraries { slow fast }
read_db $::env(STAGE_INPUT)
set_top_wire_rc
set ::clock_tree_built 1
read_eco_parasitics

set block [ord::get_db_block]
set name  [eco_stage_name]

# ==============================================================================
# Constraints
# ==============================================================================

# In func, hclk and clk_dsp are asynchronous and their hold checks are false
# paths. In shift both muxes pass scan_clk, so the same paths are paths of
# one clock with both trees' latency; the ECO times their hold in func
# without the two false paths, which holds them for shift as well. The
# setup side keeps its -ignore_clock_latency maximum delay. The copy lives
# in the build folder and is read only here.
set source [open $::env(TOP_SDC)]
set lines  [split [read $source] "\n"]
close $source
set kept    {}
set dropped 0
foreach line $lines {
  if { [regexp {^set_false_path -hold -from \[get_clocks (hclk|clk_dsp)\] -to \[get_clocks (hclk|clk_dsp)\]} $line] } {
    incr dropped
  } else {
    lappend kept $line
  }
}
if { $dropped != 2 } {
  utl::error FLW 190 "$dropped hold false paths between hclk and clk_dsp in $::env(TOP_SDC), not 2"
}
set eco_sdc $::env(WORK_DIR)/$name.sdc
set copy [open $eco_sdc w]
puts $copy [join $kept "\n"]
close $copy
set ::env(TOP_SDC) $eco_sdc
read_top_constraints

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)

proc report_state { label } {
  utl::info FLW 191 [format "%-14s setup %8.1f ps  TNS %10.1f ps  hold %8.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ==============================================================================
# Snapshot of cells and connections
# ==============================================================================

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_pins { net } {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}

set before_nets [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set before_nets [$net getName] [net_pins $net]
}

report_state "routed"
global_route -start_incremental

# ==============================================================================
# hclk tree delayed at its root
# ==============================================================================

proc sta_pin { pin } {
  return [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property [sta_pin $pin] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc port_arrival { port } {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

set dsp_pins {}
foreach inst [dict get [clock_sinks [mux_output clk_dsp]] flops] {
  lappend dsp_pins [$inst findITerm CLK]
}
set host_pins {}
foreach inst [dict get [clock_sinks [mux_output hclk]] flops] {
  lappend host_pins [$inst findITerm CLK]
}

# The chain goes in ahead of the buffer that the tree's stage put beside
# the hclk mux, each new stage nearest the mux.
set root [[$block findInst hclk_mux_buffer] findITerm A]
if { $root eq "NULL" } {
  utl::error FLW 192 "no hclk_mux_buffer in [$block getName]"
}
set master [[ord::get_db] findMaster $::env(TOP_HCLK_DELAY_BUFFER)]
set target [expr { [mean_arrival $dsp_pins] - [port_arrival clk_dsp] }]
set chain  0
while { 1 } {
  set host [expr { [mean_arrival $host_pins] - [port_arrival hclk] }]
  if { $host >= $target - $::env(TOP_HCLK_BALANCE_TOLERANCE) } {
    break
  }
  if { $chain >= $::env(TOP_HCLK_DELAY_LIMIT) } {
    utl::error FLW 193 [format "hclk registers at %.1f ps after %d delay buffers, target %.1f ps" $host $chain $target]
  }
  set inst [odb::dbInst_create $block $master hclk_delay_$chain]
  $inst setLocation {*}[[$root getInst] getLocation]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block hclk_delay_${chain}_out]
  $out setSigType CLOCK
  set feed [$root getNet]
  $root disconnect
  $root connect $out
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $out
  set root [$inst findITerm A]
  incr chain
}
utl::info FLW 194 [format "hclk registers at %.1f ps after %d delay buffers, clk_dsp registers at %.1f ps (SS)" \
  $host $chain $target]
report_state "hclk delayed"

# ==============================================================================
# Repair
# ==============================================================================

# scan_en is freed with its shift-mode delay, so that its own slew and the
# SE pins' hold are seen too.
set enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $enable
set_input_delay {*}[at_mean_arrival clk_dsp] -min 30 $enable

repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
report_state "slew repaired"
repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN) -max_passes $::env(TOP_SETUP_PASSES) -verbose
report_state "setup repaired"
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
report_state "hold repaired"
set_case_analysis 0 $enable

# ==============================================================================
# Legal placement of new and resized cells alone
# ==============================================================================

set added   0
set resized 0
set held    {}
foreach inst [$block getInsts] {
  set key [$inst getName]
  if { ![dict exists $before_cells $key] } {
    incr added
    continue
  }
  if { [lindex [dict get $before_cells $key] 0] ne [[$inst getMaster] getName] } {
    incr resized
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
utl::info FLW 195 "$added cells added and $resized resized; [llength $held] held in place"

set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==============================================================================
# Nets to route again
# ==============================================================================

set moved {}
foreach inst [$block getInsts] {
  set key [$inst getName]
  if { ![dict exists $before_cells $key] } {
    dict set moved $key 1
    continue
  }
  lassign [dict get $before_cells $key] old_master old_location old_orient
  if { $old_master ne [[$inst getMaster] getName] || $old_location ne [$inst getLocation] \
         || $old_orient ne [$inst getOrient] } {
    dict set moved $key 1
  }
}

set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set changed [expr { ![dict exists $before_nets [$net getName]] ||
                      [dict get $before_nets [$net getName]] ne [net_pins $net] }]
  if { !$changed } {
    foreach pin [$net getITerms] {
      if { [dict exists $moved [[$pin getInst] getName]] } {
        set changed 1
        break
      }
    }
  }
  if { $changed && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 196 "[dict size $moved] cells new, resized or moved; wires of $rerouted nets removed"

global_route -end_incremental -congestion_report_file $::env(WORK_DIR)/reports/$name.congestion.rpt

# ==============================================================================
# Detailed routing of the changed nets
# ==============================================================================

eco_detailed_route $name

set summary [open $::env(WORK_DIR)/reports/$name.summary w]
puts $summary [format "%-22s %d" hclk_delay_buffers $chain]
puts $summary [format "%-22s %d" cells_added        $added]
puts $summary [format "%-22s %d" cells_resized      $resized]
puts $summary [format "%-22s %d" nets_rerouted      $rerouted]
close $summary

global_connect
write_db $::env(STAGE_OUTPUT)
