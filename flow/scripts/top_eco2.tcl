# -----------------------------------------------------------------------------
# top_eco2.tcl: second ECO of the top
# -----------------------------------------------------------------------------
# After the first ECO, the top's sign-off run (runs/top_eco.rst) missed:
#   - static IR drop on VSS: the core grid's M5 straps stop about 0.5 um short
#     of the followpin rail at each edge of the lanes' halo, so the rail of
#     the row beside a lane row reaches a strap only in the channels between
#     lanes;
#   - the port skew of the ingress and egress port registers, whose clock
#     gate clones hang at uneven depths of the tree;
#   - the clock-pin slew of a few leaf nets that run long;
#   - setup on the ingress stage gates' enables, hold at FF on one scan hop
#     and in shift mode, and slew on 24 pins.
# This stage, on the first ECO's routed database and its extracted wires:
#   1. extends those M5 straps over the rail and joins them to it;
#   2. moves each port register group's clock gate to the registers' mean
#      arrival, by delay buffers ahead of an early gate and a feed from an
#      earlier tree net for a late one;
#   3. (the split of long leaf nets, now in the fourth ECO);
#   4. repairs slew, setup (with delay ahead of a clock gate whose enable
#      still misses) and hold at SS and FF;
#   5. legalises the new and resized cells alone, and routes again only the
#      nets whose pins changed or moved.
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
set tech  [ord::get_db_tech]
set name  [eco_stage_name]
set dbu   [$block getDbUnitsPerMicron]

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
  utl::error FLW 200 "$dropped hold false paths between hclk and clk_dsp in $::env(TOP_SDC), not 2"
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
                            -endpoint_path_count 1 -slack_max $::env(TOP_ECO2_HOLD_MARGIN)]]
  utl::info FLW 201 [format "%-16s setup %8.1f ps  TNS %10.1f ps  hold %8.1f ps, %5d endpoints under the margin" \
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
# 1. Rails at the lanes' halo edges joined to the M5 straps
# ==============================================================================

# A followpin rail on M2, and an M5 strap of the same net that ends within
# reach of it without covering it: the strap is extended across the rail and
# a via stack like the grid's own (VIA23, VIA34, VIA45 and the M3 patch
# between them) is put at the crossing. The stack is copied from a crossing
# that pdngen made, so its vias and patch are the grid's.
proc grid_stack { net } {
  foreach swire [$net getSWires] {
    set found {}
    foreach box [$swire getWires] {
      if { [$box isVia] && [$box getBlockVia] eq "NULL" && [$box getTechVia] eq "NULL" } {
        continue
      }
      if { [$box isVia] } {
        set via [expr { [$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia] }]
        set bottom [[$via getBottomLayer] getName]
        if { $bottom in { M2 M3 M4 } } {
          lassign [$box getViaXY] x y
          dict set found "$x $y" $bottom [list via $via]
        }
      } elseif { [[$box getTechLayer] getName] eq "M3" && [$box getWireShapeType] eq "DRCFILL" } {
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        dict set found "$x $y" fill [list [expr { [$box xMin] - $x }] [expr { [$box yMin] - $y }] \
                                           [expr { [$box xMax] - $x }] [expr { [$box yMax] - $y }]]
      }
    }
    dict for {point parts} $found {
      if { [dict exists $parts M2] && [dict exists $parts M3] && [dict exists $parts M4] && [dict exists $parts fill] } {
        return $parts
      }
    }
  }
  utl::error FLW 202 "no complete M2 to M5 via stack on [$net getName]"
}

set half_reach [expr { int(0.7 * $dbu) }]
set joined 0
foreach net_name { VDD VSS } {
  set net   [$block findNet $net_name]
  set stack [grid_stack $net]
  set rails {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN" } {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif { $layer eq "M5" && [$box getWireShapeType] eq "STRIPE" } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
      }
    }
  }
  set m5 [$tech findLayer M5]
  set m3 [$tech findLayer M3]
  foreach rail $rails {
    lassign $rail rx0 ry0 rx1 ry1
    set ry [expr { ($ry0 + $ry1) / 2 }]
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1 swire
      if { $sx0 < $rx0 || $sx1 > $rx1 } {
        continue
      }
      if { $sy0 <= $ry0 && $sy1 >= $ry1 } {
        continue
      }
      if { $sy1 < $ry0 && $ry - $sy1 <= $half_reach } {
        set ext [list $sx0 $sy0 $sx1 [expr { $ry1 + ($ry1 - $ry0) }]]
      } elseif { $sy0 > $ry1 && $sy0 - $ry <= $half_reach } {
        set ext [list $sx0 [expr { $ry0 - ($ry1 - $ry0) }] $sx1 $sy1]
      } else {
        continue
      }
      set x [expr { ($sx0 + $sx1) / 2 }]
      odb::dbSBox_create $swire $m5 {*}$ext STRIPE
      foreach bottom { M2 M3 M4 } {
        odb::dbSBox_create $swire [lindex [dict get $stack $bottom] 1] $x $ry STRIPE
      }
      lassign [dict get $stack fill] fx0 fy0 fx1 fy1
      odb::dbSBox_create $swire $m3 [expr { $x + $fx0 }] [expr { $ry + $fy0 }] \
        [expr { $x + $fx1 }] [expr { $ry + $fy1 }] DRCFILL
      incr joined
    }
  }
}
utl::info FLW 203 "$joined M5 straps extended and joined to their followpin rail"

# ==============================================================================
# Clock arrivals as sign-off measures them
# ==============================================================================

# ::clock_arrival comes with the SDC (signoff's sdc.tcl): each register's
# latency midway between early and late, by corner, macros left out.
proc clk_dsp_arrivals {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set found {}
  dict for {pin corners} [dict get $all clk_dsp] {
    dict set found [[sta::sta_to_db_inst [$pin instance]] getName] \
      [dict map {corner seconds} $corners { expr { $seconds * 1e12 } }]
  }
  return $found
}

proc mean_of { arrivals corner } {
  set sum 0.0
  dict for {inst corners} $arrivals {
    set sum [expr { $sum + [dict get $corners $corner] }]
  }
  return [expr { $sum / [dict size $arrivals] }]
}

# ==============================================================================
# 2. Port register groups near the mean arrival
# ==============================================================================

# Port registers: reached from a data input port, or reaching an output
# port, through cells that are no register, with the scan ports and the scan
# pins of the flops left out (func holds scan_en at 0).
proc is_register { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match SDFH* $master] || [string match DFF* $master] || [string match ICG* $master] }]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set skipped_ports { clk_dsp hclk scan_clk scan_en scan_mode }
  set found [dict create]
  set todo {}
  foreach port [$block getBTerms] {
    set port_name [$port getName]
    if { [$port getNet] eq "NULL" || $port_name in $skipped_ports || [string match scan_* $port_name] } {
      continue
    }
    if { [$port getIoType] eq "INPUT" } {
      lappend todo [list forward [$port getNet]]
    } elseif { [$port getIoType] eq "OUTPUT" } {
      lappend todo [list backward [$port getNet]]
    }
  }
  set seen [dict create]
  while { [llength $todo] > 0 } {
    set todo [lassign $todo item]
    lassign $item way net
    if { [dict exists $seen "$way [$net getName]"] } {
      continue
    }
    dict set seen "$way [$net getName]" 1
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      if { $way eq "forward" } {
        if { [$pin isOutputSignal] } {
          continue
        }
        if { [[$pin getMTerm] getName] in { SI SE CLK } } {
          continue
        }
        if { [is_register $inst] } {
          if { ![string match ICG* [[$inst getMaster] getName]] } {
            dict set found [$inst getName] 1
          }
          continue
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend todo [list forward [$out getNet]]
          }
        }
      } else {
        if { ![$pin isOutputSignal] } {
          continue
        }
        if { [is_register $inst] } {
          dict set found [$inst getName] 1
          continue
        }
        foreach in [$inst getITerms] {
          if { [$in isInputSignal] && [$in getNet] ne "NULL" } {
            lappend todo [list backward [$in getNet]]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The clock gate above a register, through buffers and inverters; "" for a
# register on the ungated tree.
proc gate_above { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return $driver
    }
    if { ![string match BUF* $master] && ![string match INV* $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc group_mean { arrivals members corner } {
  set sum 0.0
  foreach member $members {
    set sum [expr { $sum + [dict get $arrivals $member $corner] }]
  }
  return [expr { $sum / [llength $members] }]
}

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

set port_regs [port_registers]
set groups [dict create]
foreach reg $port_regs {
  set gate [gate_above [$block findInst $reg]]
  if { $gate ne "" } {
    dict set groups [$gate getName] 1
  }
}
set group_members [dict create]
foreach gate_name [dict keys $groups] {
  set gate [$block findInst $gate_name]
  set members {}
  foreach flop [dict get [clock_sinks [[$gate findITerm GCLK] getNet]] flops] {
    lappend members [$flop getName]
  }
  dict set group_members $gate_name $members
}
utl::info FLW 204 "[llength $port_regs] port registers; [dict size $groups] clock gates above them"

set skew_master  [[ord::get_db] findMaster $::env(TOP_SKEW_BUFFER)]
set tolerance    $::env(TOP_PORT_SKEW_TOLERANCE)
set skew_buffers 0
set refed        0
set ::serial     0

# One buffer ahead of a clock pin, at its cell, named by a serial number
proc add_delay { load_pin tag } {
  set inst [$load_pin getInst]
  set location [$inst getLocation]
  set x [expr { [lindex $location 0] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  set y [expr { [lindex $location 1] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  set pin_name "[$inst getName]/[[$load_pin getMTerm] getName]"
  insert_buffer -buffer_cell $::env(TOP_SKEW_BUFFER) -load_pins [get_pins $pin_name] \
    -location [list $x $y] -buffer_name eco2_${tag}_$::serial -net_name eco2_${tag}_${::serial}_net
  incr ::serial
}

# The ancestor nets of a clock pin, nearest first, each with its driver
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

for { set round 0 } { $round < $::env(TOP_PORT_SKEW_ROUNDS) } { incr round } {
  set arrivals [clk_dsp_arrivals]
  set means {}
  foreach corner { slow fast } {
    dict set means $corner [mean_of $arrivals $corner]
  }
  set changed 0
  set worst 0.0
  dict for {gate_name members} $group_members {
    # Only clk_dsp groups: the hclk port registers are judged against hclk's
    # own mean, which they meet.
    set members [lmap member $members { expr { [dict exists $arrivals $member] ? $member : [continue] } }]
    if { [llength $members] == 0 } {
      continue
    }
    set gate [$block findInst $gate_name]
    set offset [expr { [group_mean $arrivals $members slow] - [dict get $means slow] }]
    set early  [expr { [dict get $means slow] - [tcl::mathfunc::min {*}[lmap m $members { dict get $arrivals $m slow }]] }]
    set late   [expr { [tcl::mathfunc::max {*}[lmap m $members { dict get $arrivals $m slow }]] - [dict get $means slow] }]
    set worst  [tcl::mathfunc::max $worst $early $late]
    set clock_pin [$gate findITerm CLK]
    if { $offset < -$tolerance } {
      add_delay $clock_pin skew
      incr skew_buffers
      set changed 1
    } elseif { $offset > $tolerance && $round == 0 } {
      # A late gate is fed from the nearest ancestor net that arrives at
      # least one buffer's delay ahead of where the gate should be clocked.
      set target [expr { [pin_arrival "$gate_name/CLK" slow] - $offset }]
      set feed ""
      foreach net [ancestors $clock_pin] {
        set driver ""
        foreach other [$net getITerms] {
          if { ![$other isOutputSignal] } {
            continue
          }
          set driver "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
        if { $driver eq "" } {
          break
        }
        if { [pin_arrival $driver slow] <= $target - $::env(TOP_SKEW_BUFFER_DELAY) } {
          set feed $net
          break
        }
      }
      if { $feed ne "" } {
        $clock_pin disconnect
        $clock_pin connect $feed
        add_delay $clock_pin feed
        incr skew_buffers
        incr refed
        set changed 1
      } else {
        utl::warn FLW 205 [format "%s is %.1f ps late and has no earlier feed" $gate_name $offset]
      }
    }
  }
  set widest 0.0
  foreach reg $port_regs {
    if { [dict exists $arrivals $reg] } {
      set widest [tcl::mathfunc::max $widest [expr { abs([dict get $arrivals $reg slow] - [dict get $means slow]) }]]
    }
  }
  utl::info FLW 206 [format "port skew round %d: mean %.1f ps (SS), %.1f ps (FF); widest %.1f ps in the gated groups, %.1f ps over all clk_dsp port registers; %d buffers" \
    $round [dict get $means slow] [dict get $means fast] $worst $widest $skew_buffers]
  if { !$changed } {
    break
  }
}
report_state "port gates"

# ==============================================================================
# 3. Long leaf nets
# ==============================================================================

# The split of long leaf nets stood here. In the routed run it inserted no
# buffer: get_pins matched none of the names passed to it as one list, and
# insert_buffer only warned (RSZ-3015). The split now runs in the fourth ECO
# (top_eco4.tcl), on the third ECO's routed database.


# ==============================================================================
# 4. Repair
# ==============================================================================

# scan_en is freed with its shift-mode delay, so that its own slew and the
# SE pins' hold are seen too.
set enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $enable
set_input_delay {*}[at_mean_arrival clk_dsp] -min 30 $enable

repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
report_state "slew repaired"
repair_timing -setup -setup_margin $::env(TOP_ECO2_SETUP_MARGIN) -max_passes $::env(TOP_SETUP_PASSES) -verbose
report_state "setup repaired"

# A register that launches a failing clock gate enable through a long
# branch of its own fanout buffers gets a feed for the path's first logic
# gate (feed_first_gate, top_corners.tcl), up to three a register, so that
# neither the gate nor the register's clock has to move for it.
set feed_regs [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
  set start [get_property $path startpoint]
  if { ![string match ICG* [[$inst getMaster] getName]] || [$start is_top_level_port] } {
    continue
  }
  dict set feed_regs [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName] 1
}
foreach reg [dict keys $feed_regs] {
  for { set round 0 } { $round < 3 } { incr round } {
    if { ![feed_first_gate $reg eco2_feed] } {
      break
    }
  }
}
if { [feed_count eco2_feed] > 0 } {
  refresh_eco_parasitics
  report_state "gates fed"
  repair_timing -setup -setup_margin $::env(TOP_ECO2_SETUP_MARGIN) -max_passes $::env(TOP_SETUP_PASSES) -verbose
  report_state "setup repaired"
}

# A clock gate whose enable still misses after that is clocked later, one
# buffer at a time ahead of its clock pin; its registers launch later by as
# much.
set gate_buffers 0
for { set round 0 } { $round < 3 } { incr round } {
  set late_gates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      dict set late_gates [$inst getName] 1
    }
  }
  if { [dict size $late_gates] == 0 } {
    break
  }
  foreach gate_name [dict keys $late_gates] {
    add_delay [[$block findInst $gate_name] findITerm CLK] gate
    incr gate_buffers
  }
  report_state "gates delayed"
}

repair_timing -hold -hold_margin $::env(TOP_ECO2_HOLD_MARGIN) -verbose
report_state "hold repaired"
set_case_analysis 0 $enable

# ==============================================================================
# 5. Legal placement of new and resized cells alone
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
utl::info FLW 208 "$added cells added and $resized resized; [llength $held] held in place"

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
utl::info FLW 209 "[dict size $moved] cells new, resized or moved; wires of $rerouted nets removed"

global_route -end_incremental -congestion_report_file $::env(WORK_DIR)/reports/$name.congestion.rpt

# ==============================================================================
# Detailed routing of the changed nets
# ==============================================================================

eco_detailed_route $name

set summary [open $::env(WORK_DIR)/reports/$name.summary w]
puts $summary [format "%-22s %d" rails_joined       $joined]
puts $summary [format "%-22s %d" port_skew_buffers  $skew_buffers]
puts $summary [format "%-22s %d" gates_refed        $refed]
puts $summary [format "%-22s %d" gate_feeds         [feed_count eco2_feed]]
puts $summary [format "%-22s %d" gate_delay_buffers $gate_buffers]
puts $summary [format "%-22s %d" cells_added        $added]
puts $summary [format "%-22s %d" cells_resized      $resized]
puts $summary [format "%-22s %d" nets_rerouted      $rerouted]
close $summary

global_connect
write_db $::env(STAGE_OUTPUT)
