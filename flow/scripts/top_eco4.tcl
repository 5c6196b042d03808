# -----------------------------------------------------------------------------
# top_eco4.tcl: fourth ECO of the top
# -----------------------------------------------------------------------------
# After the third ECO the top's sign-off run (runs/top_eco2.rst) missed:
#   - the clock-pin slew limit at TT on 40 pins of a few long leaf nets,
#     since the second ECO's leaf split inserted no buffer;
#   - port skew on one register (u_window symbol_data[418], 46.2 ps ahead of
#     clk_dsp's mean at SS against 44.4 ps): the second ECO balanced each
#     port register group's mean, not each register;
#   - the slew limit on the clock muxes' select net, which one INVx1 drives
#     across the core, and on six ingress nets by up to 13 ps.
# This stage, on the third ECO's routed database and its extracted wires:
#   1. splits the leaf nets whose clock-pin slew is high, with a copy of the
#      leaf's driver for each cluster of sinks away from it;
#   2. puts a delay buffer ahead of each clk_dsp port register that arrives
#      more than a set amount before the mean;
#   3. removes hold buffers that the split left without purpose;
#   4. sizes up the clock-mux select driver, then repairs slew with a wider
#      margin;
#   5. repairs hold;
#   6. legalises the new and resized cells alone, and routes again only the
#      nets whose pins changed or moved.
# With TOP_ECO4_TRIAL set, the stage stops after step 4 and writes nothing.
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
set dbu   [$block getDbUnitsPerMicron]
set trial [expr { [info exists ::env(TOP_ECO4_TRIAL)] && $::env(TOP_ECO4_TRIAL) ne "" }]

# ==============================================================================
# Constraints: the earlier ECOs' reading of the shift-mode hold checks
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
  utl::error FLW 220 "$dropped hold false paths between hclk and clk_dsp in $::env(TOP_SDC), not 2"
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
                            -endpoint_path_count 1 -slack_max $::env(TOP_ECO4_HOLD_MARGIN)]]
  utl::info FLW 221 [format "%-16s setup %8.1f ps  TNS %10.1f ps  hold %8.1f ps, %5d endpoints under the margin" \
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

proc is_register { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match SDFH* $master] || [string match DFF* $master] || [string match ICG* $master] }]
}

# ==============================================================================
# 1. Long leaf nets split by cluster
# ==============================================================================

# A clock net whose register clock pins see more than the limit at SS gets
# one buffer for each cluster of sinks within a square of the given side,
# placed at the cluster's centre.
set split_nets      0
set split_buffers   0
set split_registers {}
set cluster [expr { $::env(TOP_LEAF_CLUSTER_UM) * $dbu }]
set leaf_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set sinks {}
  set worst 0.0
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] || [[$pin getMTerm] getName] ne "CLK" } {
      continue
    }
    set inst [$pin getInst]
    if { ![is_register $inst] || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
    set worst [tcl::mathfunc::max $worst $slew]
    lappend sinks $pin
  }
  if { $worst > $::env(TOP_LEAF_SLEW_LIMIT) && [llength $sinks] > 0 } {
    lappend leaf_nets [list $net $sinks $worst]
  }
}
foreach leaf $leaf_nets {
  lassign $leaf net sinks worst
  set net_name [$net getName]
  foreach pin $sinks {
    lappend split_registers [$pin getInst]
  }
  set placed {}
  foreach pin $sinks {
    lassign [[$pin getInst] getLocation] x y
    lappend placed [list $x $y $pin]
  }
  set placed [lsort -integer -index 0 $placed]
  set clusters {}
  foreach item $placed {
    lassign $item x y pin
    set home -1
    for { set i 0 } { $i < [llength $clusters] } { incr i } {
      lassign [lindex $clusters $i] cx0 cy0 cx1 cy1 pins
      if { [tcl::mathfunc::max $cx1 $x] - [tcl::mathfunc::min $cx0 $x] <= $cluster &&
           [tcl::mathfunc::max $cy1 $y] - [tcl::mathfunc::min $cy0 $y] <= $cluster } {
        set home $i
        break
      }
    }
    if { $home < 0 } {
      lappend clusters [list $x $y $x $y [list $pin]]
    } else {
      lassign [lindex $clusters $home] cx0 cy0 cx1 cy1 pins
      lappend pins $pin
      lset clusters $home [list [tcl::mathfunc::min $cx0 $x] [tcl::mathfunc::min $cy0 $y] \
                               [tcl::mathfunc::max $cx1 $x] [tcl::mathfunc::max $cy1 $y] $pins]
    }
  }
  # The cluster nearest the leaf's driver stays on it; each other cluster
  # gets a copy of the driver at its centre, fed from the driver's own
  # input net, so that its registers keep the same number of tree stages
  # and about the same arrival. A buffer inserted ahead of each cluster
  # instead added a stage and put 72 hold endpoints under the margin, up to
  # 45 ps short, against a hold-buffer area with almost no room left.
  set driver ""
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
    }
  }
  # A leaf may be driven by a clock gate clone, whose copy takes the same
  # clock, enable and scan enable.
  if { $driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]] } {
    utl::error FLW 222 "leaf net [$net getName] is driven by no buffer or clock gate"
  }
  set inputs {}
  foreach pin [$driver getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } {
      lappend inputs [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  lassign [$driver getLocation] dx dy
  set nearest -1
  set nearest_distance ""
  for { set i 0 } { $i < [llength $clusters] } { incr i } {
    lassign [lindex $clusters $i] cx0 cy0 cx1 cy1 pins
    set distance [expr { abs(($cx0 + $cx1) / 2.0 - $dx) + abs(($cy0 + $cy1) / 2.0 - $dy) }]
    if { $nearest < 0 || $distance < $nearest_distance } {
      set nearest $i
      set nearest_distance $distance
    }
  }
  # A driver with no cluster within reach, or with other loads, keeps none:
  # each cluster gets a copy, and the driver is removed if nothing else
  # hangs on its net.
  set other_loads 0
  foreach pin [$net getITerms] {
    if { ![$pin isOutputSignal] && [lsearch -exact $sinks $pin] < 0 } {
      incr other_loads
    }
  }
  if { $nearest_distance > $cluster || $other_loads > 0 } {
    set nearest -1
  }
  for { set i 0 } { $i < [llength $clusters] } { incr i } {
    if { $i == $nearest } {
      continue
    }
    lassign [lindex $clusters $i] cx0 cy0 cx1 cy1 pins
    set copy [odb::dbInst_create $block [$driver getMaster] eco4_leaf_$split_buffers]
    set copy_net [odb::dbNet_create $block eco4_leaf_${split_buffers}_net]
    $copy_net setSigType CLOCK
    foreach { input feed } $inputs {
      [$copy findITerm $input] connect $feed
    }
    [$copy findITerm Y] connect $copy_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $copy_net
    }
    $copy setLocation [expr { int(($cx0 + $cx1) / 2) }] [expr { int(($cy0 + $cy1) / 2) }]
    $copy setPlacementStatus PLACED
    incr split_buffers
  }
  set loads_left 0
  foreach pin [$net getITerms] {
    if { ![$pin isOutputSignal] } {
      incr loads_left
    }
  }
  if { $loads_left == 0 } {
    utl::info FLW 224 "[$driver getName] drives nothing now and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  utl::info FLW 224 [format "%s: clock-pin slew %.1f ps at SS, %d sinks in %d clusters" \
    $net_name $worst [llength $sinks] [llength $clusters]]
  incr split_nets
}
set worst_after 0.0
foreach leaf $leaf_nets {
  foreach pin [lindex $leaf 1] {
    set worst_after [tcl::mathfunc::max $worst_after \
      [get_property [get_pins "[[$pin getInst] getName]/CLK"] slew_max]]
  }
}
utl::info FLW 224 [format "%d leaf nets split by %d driver copies; their clock pins' worst slew now %.1f ps at SS (new wires estimated)" \
  $split_nets $split_buffers $worst_after]
report_state "leaves split"

# ==============================================================================
# 2. Port registers near the mean arrival, one register at a time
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

# Port registers: reached from a data input port, or reaching an output
# port, through cells that are no register, with the scan ports and the scan
# pins of the flops left out (func holds scan_en at 0).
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
        if { [$pin isOutputSignal] || [[$pin getMTerm] getName] in { SI SE CLK } } {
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

# The widest offset of the port registers from the mean, by corner
proc port_offsets { port_regs arrivals } {
  set report {}
  foreach corner { slow fast } {
    set mean [mean_of $arrivals $corner]
    set early 0.0
    set late  0.0
    foreach reg $port_regs {
      if { ![dict exists $arrivals $reg] } {
        continue
      }
      set offset [expr { [dict get $arrivals $reg $corner] - $mean }]
      set early [tcl::mathfunc::max $early [expr { -$offset }]]
      set late  [tcl::mathfunc::max $late $offset]
    }
    lappend report [format "%s early %.1f late %.1f ps" $corner $early $late]
  }
  return [join $report ", "]
}

set port_regs [port_registers]
set arrivals  [clk_dsp_arrivals]
utl::info FLW 225 "[llength $port_regs] port registers; before: [port_offsets $port_regs $arrivals]"

set register_buffers 0
foreach corner { slow fast } {
  dict set means $corner [mean_of $arrivals $corner]
}
foreach reg $port_regs {
  if { ![dict exists $arrivals $reg] } {
    continue
  }
  set early 0.0
  foreach corner { slow fast } {
    set early [tcl::mathfunc::max $early [expr { [dict get $means $corner] - [dict get $arrivals $reg $corner] }]]
  }
  if { $early <= $::env(TOP_PORT_REGISTER_EARLY) } {
    continue
  }
  # The buffer delays every path that the register launches: one whose
  # setup slack can't take a buffer and the setup margin stays as it is.
  set launch_slack [get_property [lindex [find_timing_paths -path_delay max \
    -from [get_cells $reg] -group_path_count 1] 0] slack]
  if { $launch_slack < $::env(TOP_SKEW_BUFFER_DELAY) + $::env(TOP_ECO4_SETUP_MARGIN) } {
    utl::warn FLW 235 [format "%s: %.1f ps ahead of the mean, left: its paths have %.1f ps of setup slack" \
      $reg $early $launch_slack]
    continue
  }
  set inst [$block findInst $reg]
  set old_net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $::env(TOP_SKEW_BUFFER) -load_pins [get_pins -quiet "$reg/CLK"] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name eco4_skew_$register_buffers -net_name eco4_skew_${register_buffers}_net
  if { [[$inst findITerm CLK] getNet] eq $old_net } {
    utl::error FLW 226 "no buffer inserted ahead of $reg/CLK"
  }
  utl::info FLW 227 [format "%s: %.1f ps ahead of the mean, one buffer (launch slack %.1f ps)" \
    $reg $early $launch_slack]
  incr register_buffers
}
utl::info FLW 225 "after: [port_offsets $port_regs [clk_dsp_arrivals]]"
report_state "port registers"

# ==============================================================================
# 3. Hold buffers that the split left without purpose
# ==============================================================================

# Registers on a split leaf are now clocked up to 60 ps earlier, so paths
# into them gained hold slack, and some of the earlier stages' hold buffers
# in front of their D and SI pins serve nothing. Such a hold buffer is
# removed, its loads moved to its input net, when the worst hold path through it keeps the hold margin
# and TOP_ECO4_REMOVAL_GUARD (ps) more without the buffer's delay. Paths that
# start or end at a lane must keep TOP_ECO4_LANE_GUARD more, since flat
# timing reads them tighter than the lane's view does. Each removal is
# judged on the timing left by the ones before it.
set lanes [get_cells -filter "ref_name == cpr_lane" *]
if { [llength $lanes] != 8 } {
  utl::error FLW 230 "[llength $lanes] lanes found, not 8"
}
proc path_pin_arrival { path pin_name } {
  foreach point [get_property $path points] {
    if { [get_full_name [get_property $point pin]] eq $pin_name } {
      return [get_property $point arrival]
    }
  }
  return ""
}

set removed_count 0
set removed_area  0.0
set guard [expr { $::env(TOP_ECO4_HOLD_MARGIN) + $::env(TOP_ECO4_REMOVAL_GUARD) }]
set hold_names {}
foreach register $split_registers {
  foreach pin_name { D SI } {
    set pin [$register findITerm $pin_name]
    while { $pin ne "NULL" && [$pin getNet] ne "NULL" } {
      set driver ""
      foreach other [[$pin getNet] getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $driver eq "" || ![regexp {(^|/)hold\d+$} [$driver getName]] } {
        break
      }
      lappend hold_names [$driver getName]
      set pin [$driver findITerm A]
    }
  }
}
set hold_names [lsort -unique $hold_names]
utl::info FLW 236 "[llength $hold_names] hold buffers ahead of the split leaves' registers"
foreach inst_name $hold_names {
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    continue
  }
  set out_net [[$inst findITerm Y] getNet]
  set in_net  [[$inst findITerm A] getNet]
  if { $out_net eq "NULL" || $in_net eq "NULL" || [llength [$out_net getBTerms]] > 0 } {
    continue
  }
  if { [get_property [get_pins $inst_name/Y] slack_min] < $guard } {
    continue
  }
  # A path end lasts only until the next search, so each is read at once.
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $inst_name/Y] -group_path_count 1] 0]
  if { $path eq "" } {
    continue
  }
  set in_arrival  [path_pin_arrival $path $inst_name/A]
  set out_arrival [path_pin_arrival $path $inst_name/Y]
  set slack       [get_property $path slack]
  if { $in_arrival eq "" || $out_arrival eq "" } {
    continue
  }
  set delay [expr { $out_arrival - $in_arrival }]
  if { $slack - $delay < $guard } {
    continue
  }
  set lane_slack ""
  foreach way { from to } {
    if { $way eq "from" } {
      set lane_path [lindex [find_timing_paths -path_delay min -from $lanes -through [get_pins $inst_name/Y] \
                               -group_path_count 1] 0]
    } else {
      set lane_path [lindex [find_timing_paths -path_delay min -through [get_pins $inst_name/Y] -to $lanes \
                               -group_path_count 1] 0]
    }
    if { $lane_path ne "" } {
      set lane_path_slack [get_property $lane_path slack]
      if { $lane_slack eq "" || $lane_path_slack < $lane_slack } {
        set lane_slack $lane_path_slack
      }
    }
  }
  if { $lane_slack ne "" && $lane_slack - $delay < $guard + $::env(TOP_ECO4_LANE_GUARD) } {
    continue
  }
  set master [$inst getMaster]
  set removed_area [expr { $removed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  # remove_buffers refuses these (RSZ-0097), so the loads move by hand.
  foreach pin [$out_net getITerms] {
    if { [$pin getInst] ne $inst } {
      $pin disconnect
      $pin connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr removed_count
}
utl::info FLW 236 [format "%d hold buffers removed, %.2f um2" $removed_count $removed_area]
report_state "buffers removed"

# ==============================================================================
# 4. Slew
# ==============================================================================

# The clock muxes' select: each net that an inverter or buffer on the
# scan_mode port drives. Case analysis holds it in each mode, and the
# earlier repairs left its one INVx1 driving both muxes across the core;
# each such driver is sized up here.
set selects [dict create]
foreach pin [[[$block findBTerm scan_mode] getNet] getITerms] {
  set driver [$pin getInst]
  set master [[$driver getMaster] getName]
  if { [$pin isOutputSignal] || ![regexp {^(INV|BUF)x} $master] } {
    continue
  }
  foreach out [$driver getITerms] {
    if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
      dict set selects [[$out getNet] getName] [$driver getName]
      utl::info FLW 228 "scan_mode drives [[$out getNet] getName] by [$driver getName] ($master at [$driver getLocation]); loads: [net_pins [$out getNet]]"
    }
  }
  regsub {^INVx[0-9p]+|^BUFx[0-9p]+f?} $master [string range $master 0 2]x$::env(TOP_SELECT_DRIVE) bigger
  if { $bigger ne $master } {
    replace_cell [$driver getName] $bigger
  }
}
if { [dict size $selects] == 0 } {
  utl::error FLW 229 "no inverter or buffer on scan_mode"
}

set enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $enable
set_input_delay {*}[at_mean_arrival clk_dsp] -min 30 $enable

repair_design -slew_margin $::env(TOP_ECO4_SLEW_MARGIN) -cap_margin $::env(TOP_ECO4_SLEW_MARGIN) -verbose
report_state "slew repaired"
foreach net_name [dict keys $selects] {
  foreach pin [[$block findNet $net_name] getITerms] {
    set name_of "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    utl::info FLW 234 [format "select pin %s slew %.1f ps" $name_of \
      [get_property [get_pins $name_of] slew_max]]
  }
}

# ==============================================================================
# 5. Hold
# ==============================================================================

repair_timing -hold -hold_margin $::env(TOP_ECO4_HOLD_MARGIN) -verbose
report_state "hold repaired"

set hold_count 0
set hold_area  0.0
foreach inst [$block getInsts] {
  if { ![dict exists $before_cells [$inst getName]] && [regexp {(^|/)hold\d+$} [$inst getName]] } {
    incr hold_count
    set master [$inst getMaster]
    set hold_area [expr { $hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
utl::info FLW 231 [format "%d hold buffers added, %.2f um2" $hold_count $hold_area]
if { $trial } {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  utl::info FLW 231 "trial: stopped before placement"
  exit
}
set_case_analysis 0 $enable

# ==============================================================================
# 6. Legal placement of new and resized cells alone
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
utl::info FLW 232 "$added cells added and $resized resized; [llength $held] held in place"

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
utl::info FLW 233 "[dict size $moved] cells new, resized or moved; wires of $rerouted nets removed, $unrouted changed nets already without"

global_route -end_incremental -congestion_report_file $::env(WORK_DIR)/reports/$name.congestion.rpt

# ==============================================================================
# Detailed routing of the changed nets
# ==============================================================================

eco_detailed_route $name

set summary [open $::env(WORK_DIR)/reports/$name.summary w]
puts $summary [format "%-22s %d" leaf_nets_split    $split_nets]
puts $summary [format "%-22s %d" leaf_buffers       $split_buffers]
puts $summary [format "%-22s %d" register_buffers   $register_buffers]
puts $summary [format "%-22s %d" hold_buffers_removed $removed_count]
puts $summary [format "%-22s %d" hold_buffers_added $hold_count]
puts $summary [format "%-22s %d" cells_added        $added]
puts $summary [format "%-22s %d" cells_resized      $resized]
puts $summary [format "%-22s %d" nets_rerouted      [expr { $rerouted + $unrouted }]]
close $summary

global_connect
write_db $::env(STAGE_OUTPUT)
