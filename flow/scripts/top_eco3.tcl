# -----------------------------------------------------------------------------
# top_eco3.tcl: third ECO of the top
# -----------------------------------------------------------------------------
# After the second ECO the routed top still missed setup at SS on the
# ingress stage gates' enables (-19.7 ps), whose launching register
# u_reset.port_rst_n hangs on a leaf about 230 ps later than the gates, and
# hold at FF by a few ps on scan hops into the moved port register groups.
# This stage clocks each register that launches a failing gate enable from
# the nearest net up its own branch of the tree that arrives early enough,
# then repairs slew, setup and hold on the extracted wires, legalises the new
# and resized cells alone, and routes again only the changed nets.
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
# Constraints: the first ECO's reading of the shift-mode hold checks
# ==============================================================================

# In func, hclk and clk_dsp are asynchronous and their hold checks are false
# paths. In shift both muxes pass scan_clk, so the same paths are paths of
# one clock with both trees' latency; the ECO times their hold in func
# without the two false paths, which holds them for shift as well. The copy
# lives in the build folder and is read only here.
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
  utl::error FLW 210 "$dropped hold false paths between hclk and clk_dsp in $::env(TOP_SDC), not 2"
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
  set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max $::env(TOP_ECO3_HOLD_MARGIN)]]
  utl::info FLW 211 [format "%-16s setup %8.1f ps  TNS %10.1f ps  hold %8.1f ps, %5d endpoints under the margin" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold_ends]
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
# 1. Launching registers of failing gate enables clocked earlier
# ==============================================================================

# Arrival at a pin (ps, rise, late) at one corner
proc pin_arrival { pin corner } {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set best ""
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) } [$path tag] -> path_corner] || $path_corner ne $corner } {
      continue
    }
    set time [expr { [$path arrival] * 1e12 }]
    if { $best eq "" || $time > $best } {
      set best $time
    }
  }
  $paths finish
  return $best
}

# The ancestor nets of a clock pin, nearest first
proc ancestors { pin } {
  set list {}
  set net [$pin getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend list $net
  }
  return $list
}

# A register that launches a gate enable short of the margin is moved to the
# nearest ancestor net of its clock pin that arrives at least the shortfall
# earlier; its other paths gain setup and lose as much hold.
set advanced [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 \
                -slack_max $::env(TOP_ECO3_LAUNCH_MARGIN)] {
  set end_inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
  if { ![string match ICG* [[$end_inst getMaster] getName]] } {
    continue
  }
  set start_inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
  set register [$start_inst getName]
  if { [dict exists $advanced $register] || [$start_inst findITerm CLK] eq "NULL" } {
    continue
  }
  set shortfall [expr { $::env(TOP_ECO3_LAUNCH_MARGIN) - [get_property $path slack] }]
  set clock_pin [$start_inst findITerm CLK]
  set arrival   [pin_arrival "$register/CLK" slow]
  set feed ""
  foreach net [ancestors $clock_pin] {
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    if { $driver eq "" } {
      break
    }
    if { [pin_arrival $driver slow] <= $arrival - $shortfall } {
      set feed $net
      break
    }
  }
  if { $feed eq "" } {
    utl::warn FLW 212 [format "%s launches a gate enable %.1f ps short and has no earlier net" \
      $register $shortfall]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $feed
  dict set advanced $register [$feed getName]
  utl::info FLW 213 [format "%s clocked from %s: %.1f ps short at %.1f ps" $register [$feed getName] \
    $shortfall $arrival]
}
report_state "launch advanced"

# ==============================================================================
# 2. Repair
# ==============================================================================

# scan_en is freed with its shift-mode delay, so that its own slew and the
# SE pins' hold are seen too.
set enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $enable
set_input_delay {*}[at_mean_arrival clk_dsp] -min 30 $enable

repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
report_state "slew repaired"

# No setup repair: on this database repair_timing -setup stops with RSZ-0074
# (a routed net whose guides reach only some of its pins), even without
# buffering. The launch step above is the setup fix, and the hold repair
# keeps the setup margin.

repair_timing -hold -hold_margin $::env(TOP_ECO3_HOLD_MARGIN) -verbose
report_state "hold repaired"
set_case_analysis 0 $enable

# ==============================================================================
# 3. Legal placement of new and resized cells alone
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
utl::info FLW 218 "$added cells added and $resized resized; [llength $held] held in place"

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

# repair_timing already drops the wires of the nets it splits.
set rerouted 0
set unrouted 0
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
  } elseif { $changed } {
    incr unrouted
  }
}
utl::info FLW 219 "[dict size $moved] cells new, resized or moved; wires of $rerouted nets removed, $unrouted changed nets already without"

global_route -end_incremental -congestion_report_file $::env(WORK_DIR)/reports/$name.congestion.rpt

# ==============================================================================
# Detailed routing of the changed nets
# ==============================================================================

eco_detailed_route $name

set summary [open $::env(WORK_DIR)/reports/$name.summary w]
puts $summary [format "%-22s %d" registers_advanced [dict size $advanced]]
puts $summary [format "%-22s %d" cells_added        $added]
puts $summary [format "%-22s %d" cells_resized      $resized]
puts $summary [format "%-22s %d" nets_rerouted      [expr { $rerouted + $unrouted }]]
close $summary

global_connect
write_db $::env(STAGE_OUTPUT)
