# -----------------------------------------------------------------------------
# top_procs.tcl: procedures shared by the top's stages
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set_thread_count $::env(NUM_CORES)
file mkdir $::env(WORK_DIR)/reports

# ==============================================================================
# Libraries, constraints and parasitics
# ==============================================================================

# The SRAM has a typical view only, which each corner reads; the
# constraints derate it.
proc read_corner_libraries { corners } {
  define_corners {*}$corners
  foreach corner $corners {
    set variable [expr { $corner eq "slow" ? "TOP_SLOW_LIBS" : "TOP_FAST_LIBS" }]
    foreach library $::env($variable) {
      read_liberty -corner $corner $library
    }
  }
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# A warning while reading the SDC stops the stage: a pattern that matches
# nothing leaves its paths unconstrained without an error.
proc read_top_constraints {} {
  utl::teeStringBegin
  set failed [catch { read_sdc $::env(TOP_SDC) } message]
  set log [utl::teeStringEnd]
  if { $failed } {
    utl::error FLW 140 "reading $::env(TOP_SDC) failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*} $log]
  if { [llength $warnings] > 0 } {
    utl::error FLW 141 "[llength $warnings] warnings while reading $::env(TOP_SDC)"
  }
}

proc set_top_wire_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Hold repair at the session's corner, then legal placement. The functional
# constraints hold scan_en at 0, but in shift mode it arrives 30 ps after
# the mean clock, like every other input: it is freed with that minimum
# delay for the repair, so that the SE pins and the clock gates' test
# enables are held too. Each corner adds a line to the hold buffer report.
proc repair_hold { corner mode } {
  set block  [ord::get_db_block]
  set enable [get_ports $::env(SCAN_ENABLE)]
  unset_case_analysis $enable
  set_input_delay {*}[at_mean_arrival clk_dsp] -min 30 $enable

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose

  set buffers   0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } {
      continue
    }
    set area      [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    set cell_area [expr { $cell_area + $area }]
    if { ![dict exists $before [$inst getName]] } {
      incr buffers
      set hold_area [expr { $hold_area + $area }]
    }
  }

  set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -min
  set_case_analysis 0 $enable

  set report [open $::env(WORK_DIR)/reports/4_2_cts.hold_buffers $mode]
  puts $report [format "%-6s %5d buffers %8.1f um2 of %8.1f um2 (%.2f%%, limit 8%% = %.1f um2)" \
    $corner $buffers $hold_area $cell_area [expr { 100.0 * $hold_area / $cell_area }] [expr { 0.08 * $cell_area }]]
  close $report
}

# Parasitics of an ECO stage. On a detailed-routed database the stage reads
# the extraction of its input (STAGE_SPEF) at both corners; ahead of
# detailed routing, where STAGE_SPEF is empty, it estimates them from the
# global routes, which the stage's edits then update incrementally.
proc read_eco_parasitics {} {
  # The check also readies the detailed placer, without which insert_buffer
  # -location stops with a floating-point exception in its legalisation.
  check_placement
  set spef [expr { [info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : "" }]
  if { $spef ne "" } {
    foreach corner { slow fast } {
      read_spef -corner $corner $spef
    }
    # New nets on extracted wires have no parasitics; each edit sets what
    # it needs (feed_first_gate).
    proc ::refresh_eco_parasitics {} {}
    return
  }
  if { ![grt::have_routes] } {
    utl::error FLW 171 "[ord::get_db_block] holds neither global routes nor an extraction for the ECO"
  }
  estimate_parasitics -global_routing
  # After edits made through the database, the resizer's commands stop with
  # EST-0104 (inconsistent parasitics state), even once the edits are routed
  # and the parasitics estimated again from the global routes; an estimate
  # from placement in between clears that state. Each repair therefore first
  # routes the stage's edits so far, estimates from placement and then from
  # the global routes, and opens a new incremental routing for the edits
  # after it. insert_buffer and replace_cell, which a stage may call many
  # times, do the same only when they stop so, before they change anything.
  foreach command { repair_design repair_timing } {
    rename ::$command ::eco_resizer_$command
    proc ::$command { args } [format {
      global_route -end_incremental
      estimate_parasitics -placement
      estimate_parasitics -global_routing
      ::eco_resizer_%s {*}$args
      global_route -start_incremental
    } $command]
  }
  proc ::refresh_eco_parasitics {} {
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
  foreach command { insert_buffer replace_cell } {
    rename ::$command ::eco_resizer_$command
    proc ::$command { args } [format {
      if { [catch { ::eco_resizer_%1$s {*}$args } message options] } {
        if { ![string match "*EST-0104*" $message] } {
          return -options $options $message
        }
        utl::info FLW 173 "%1$s: parasitics estimated again after the stage's database edits"
        global_route -end_incremental
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        global_route -start_incremental
        ::eco_resizer_%1$s {*}$args
      }
    } $command]
  }
}

# Detailed routing of the nets that an ECO stage changed, with at most two
# rounds of antenna repair. Ahead of detailed routing the stage keeps the
# updated global routes alone, and the detailed-route stage routes them all.
proc eco_detailed_route { name } {
  set spef [expr { [info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : "" }]
  if { $spef eq "" } {
    utl::info FLW 172 "$name: ahead of detailed routing, global routes kept"
    return
  }
  set route_args [list \
    -output_drc           $::env(WORK_DIR)/reports/$name.drc.rpt \
    -droute_end_iter      64 \
    -or_seed              42 \
    -verbose              1]
  detailed_route {*}$route_args

  for { set round 0 } { $round < 2 } { incr round } {
    if { [check_antennas] == 0 } {
      break
    }
    repair_antennas -ratio_margin 20
    detailed_placement
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(WORK_DIR)/reports/$name.antenna.rpt
}

# A stage's name, for its reports: its output's name without the suffix
proc eco_stage_name {} {
  return [file rootname [file tail $::env(STAGE_OUTPUT)]]
}

# ------------------------------------------------------------------------------
# Feeds for a register's first logic gate
# ------------------------------------------------------------------------------
# On the global routes of the rebuild (runs/top_rebuild.rst), the launch
# path from u_reset.port_rst_n to the ingress stage gates' enables ran
# through the deepest branch of the register's own fanout buffers (from the
# middle of the west half down to the south edge, back to the west edge and
# up to the enable's NAND gate) before the NAND fanned out to the gate
# clones: about 390 ps of a 782 ps path. The resizer's setup repair left it,
# and the earlier chain delayed the gates and clocked the register 159.5 ps
# early, away from the port registers' mean. feed_first_gate walks a
# register's worst launch path to the first input of a cell that is neither
# a buffer nor an inverter, and where the path reaches it much later than
# the earliest net of the same polarity on the path, drives that input from
# a new buffer on that net, placed beside the net's driver. It returns 1
# when it laid a feed. Each stage names its feeds PREFIX_N.

proc path_pin_names { pin } {
  set full [get_full_name $pin]
  set cut  [string last / $full]
  return [list [string range $full 0 [expr { $cut - 1 }]] [string range $full [expr { $cut + 1 }] end]]
}

# The feed's wire, from the net's driver to the gate, estimated from the
# platform's signal wire per unit length at the slow corner (Elmore, the
# wire alone): length (um), capacitance (F) and delay (ps).
proc feed_wire_delay { driver_inst gate_pin } {
  lassign [$driver_inst getLocation] x0 y0
  lassign [[$gate_pin getInst] getLocation] x1 y1
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) * 1e-6 }]
  set scene  [sta::find_scene slow]
  set r [expr { [est::wire_signal_resistance $scene] * $length }]
  set c [expr { [est::wire_signal_capacitance $scene] * $length }]
  return [list [expr { $length * 1e6 }] $c [expr { $r * ($c / 2.0) * 1e12 }]]
}

# The feed buffer: strong enough to drive a long wire to one pin.
set ::feed_buffer     BUFx12f_ASAP7_75t_SL
set ::feed_counts     [dict create]
set ::feed_wire_delay 0.0

proc feed_count { prefix } {
  return [expr { [dict exists $::feed_counts $prefix] ? [dict get $::feed_counts $prefix] : 0 }]
}

proc feed_first_gate { reg prefix } {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -from [get_cells $reg] -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return 0
  }
  set parity   0
  set earliest [dict create]
  set gate_pin ""
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] } {
      break
    }
    lassign [path_pin_names $pin] inst_name pin_name
    set inst   [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    if { [get_property $pin direction] eq "output" } {
      if { $inst_name eq $reg } {
        set parity [expr { $pin_name eq "QN" ? 1 : 0 }]
      } elseif { [string match INV* $master] } {
        set parity [expr { 1 - $parity }]
      }
      if { ![dict exists $earliest $parity] } {
        dict set earliest $parity [list [[$inst findITerm $pin_name] getNet] $inst \
                                     [get_property $point arrival]]
      }
      continue
    }
    if { $inst_name eq $reg || [regexp {^(BUF|INV)} $master] } {
      continue
    }
    set gate_pin     [$inst findITerm $pin_name]
    set gate_arrival [get_property $point arrival]
    break
  }
  if { $gate_pin eq "" || ![dict exists $earliest $parity] } {
    return 0
  }
  lassign [dict get $earliest $parity] source driver source_arrival
  if { [$gate_pin getNet] eq $source } {
    return 0
  }
  set gate_name "[[$gate_pin getInst] getName]/[[$gate_pin getMTerm] getName]"
  lassign [feed_wire_delay $driver $gate_pin] length cap wire_delay
  # A feed pays its buffer (about 20 ps at SS) and the wire; it is laid only
  # where the branch costs clearly more.
  if { $gate_arrival - $source_arrival < $wire_delay + 100.0 } {
    utl::info FLW 174 [format "%s: first gate %s %.1f ps after %s, no feed (wire %.0f um, %.1f ps)" \
      $reg $gate_name [expr { $gate_arrival - $source_arrival }] [$source getName] $length $wire_delay]
    return 0
  }
  set index    [feed_count $prefix]
  set master   [[ord::get_db] findMaster $::feed_buffer]
  set feed     [odb::dbInst_create $block $master ${prefix}_$index]
  set feed_net [odb::dbNet_create $block ${prefix}_${index}_net]
  lassign [$driver getLocation] x y
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect $source
  $gate_pin disconnect
  $gate_pin connect $feed_net
  [$feed findITerm Y] connect $feed_net
  # On extracted wires the new net has no parasitics: its wire's
  # capacitance stands as its load, and its delay is kept in hand by the
  # caller. On the global routes the next repair estimates it from them.
  if { [info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne "" } {
    set_load [expr { $cap * 1e15 }] [get_nets [$feed_net getName]]
  }
  set ::feed_wire_delay [expr { max($::feed_wire_delay, $wire_delay) }]
  utl::info FLW 175 [format "%s: first gate %s fed by %s_%d from %s (%.1f ps after it on the path; feed wire %.0f um, about %.1f ps)" \
    $reg $gate_name $prefix $index [$source getName] [expr { $gate_arrival - $source_arrival }] $length $wire_delay]
  dict set ::feed_counts $prefix [expr { $index + 1 }]
  return 1
}

# ==============================================================================
# Clock domains
# ==============================================================================

# Sinks behind a clock net, through clock gates and buffers: a dict of
# flops, macros and gates, each a list of instances.
proc clock_sinks { net } {
  set sinks  [dict create flops {} macros {} gates {}]
  set nets   [list $net]
  set seen   {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        continue
      }
      set inst [$pin getInst]
      set cell [[$inst getMaster] getName]
      if { [[$inst getMaster] isBlock] } {
        dict lappend sinks macros $inst
      } elseif { [string match SDFH* $cell] || [string match DFF* $cell] } {
        dict lappend sinks flops $inst
      } elseif { [string match ICG* $cell] || [string match BUF* $cell] || [string match INV* $cell] } {
        if { [string match ICG* $cell] } {
          dict lappend sinks gates $inst
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Output net of the clock mux that selects a port's clock, past any
# buffers that the tree's wire repair put on the port's net
proc mux_output { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while { 1 } {
    set next ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        continue
      }
      set inst [$pin getInst]
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          set next [$out getNet]
        }
      }
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        return $next
      }
    }
    if { $next eq "" } {
      utl::error FLW 120 "no clock mux behind port $port"
    }
    set net $next
  }
}

# ==============================================================================
# ECO on a routed database
# ==============================================================================

# Cells (master, location, orientation, status) and each net's pins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_before_cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set ::eco_before_nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    dict set ::eco_before_nets [$net getName] [eco_net_pins $net]
  }
}

proc eco_net_pins { net } {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}

# New cells whose name ends in holdN, and their area (um2)
proc eco_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  set area  0.0
  foreach inst [$block getInsts] {
    if { ![dict exists $::eco_before_cells [$inst getName]] && [regexp {(^|/)hold\d+$} [$inst getName]] } {
      incr count
      set master [$inst getMaster]
      set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    }
  }
  return [list $count $area]
}

# Legal placement of new and resized cells alone: every other placed cell
# is locked around detailed_placement. Returns {added resized held}.
proc eco_place_new_cells { padding } {
  set block   [ord::get_db_block]
  set added   0
  set resized 0
  set held    {}
  foreach inst [$block getInsts] {
    set key [$inst getName]
    if { ![dict exists $::eco_before_cells $key] } {
      incr added
      continue
    }
    if { [lindex [dict get $::eco_before_cells $key] 0] ne [[$inst getMaster] getName] } {
      incr resized
      continue
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [list $added $resized [llength $held]]
}

# Cells new, resized or moved since the snapshot
proc eco_moved_cells {} {
  set block [ord::get_db_block]
  set moved [dict create]
  foreach inst [$block getInsts] {
    set key [$inst getName]
    if { ![dict exists $::eco_before_cells $key] } {
      dict set moved $key 1
      continue
    }
    lassign [dict get $::eco_before_cells $key] old_master old_location old_orient
    if { $old_master ne [[$inst getMaster] getName] || $old_location ne [$inst getLocation] \
           || $old_orient ne [$inst getOrient] } {
      dict set moved $key 1
    }
  }
  return $moved
}

# Cells within reach_x (um) across and reach_y (um) up or down of the given
# cells, the given cells included
proc eco_neighbours { centres reach_x reach_y } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set dx    [expr { round($reach_x * $dbu) }]
  set dy    [expr { round($reach_y * $dbu) }]
  set bin   [expr { 5 * $dbu }]
  set bins  [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend bins "[expr { [$box xMin] / $bin }],[expr { [$box yMin] / $bin }]" $inst
  }
  set found [dict create]
  dict for {key unused} $centres {
    set box [[$block findInst $key] getBBox]
    set x0 [expr { [$box xMin] - $dx }]
    set x1 [expr { [$box xMax] + $dx }]
    set y0 [expr { [$box yMin] - $dy }]
    set y1 [expr { [$box yMax] + $dy }]
    for { set bx [expr { $x0 / $bin - 1 }] } { $bx <= $x1 / $bin } { incr bx } {
      for { set by [expr { $y0 / $bin - 1 }] } { $by <= $y1 / $bin } { incr by } {
        if { ![dict exists $bins "$bx,$by"] } {
          continue
        }
        foreach inst [dict get $bins "$bx,$by"] {
          set other [$inst getBBox]
          if { [$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1 } {
            dict set found [$inst getName] 1
          }
        }
      }
    }
  }
  return $found
}

# Removes the wires of every net whose pins changed since the snapshot, or
# that touches a cell in the given set. Returns {removed already_without}.
proc eco_unroute_changed { cells } {
  set block    [ord::get_db_block]
  set rerouted 0
  set unrouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set changed [expr { ![dict exists $::eco_before_nets [$net getName]] ||
                        [dict get $::eco_before_nets [$net getName]] ne [eco_net_pins $net] }]
    if { !$changed } {
      foreach pin [$net getITerms] {
        if { [dict exists $cells [[$pin getInst] getName]] } {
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
  return [list $rerouted $unrouted]
}

# ------------------------------------------------------------------------------
# Wires that meet a long pin bar away from its access point
# ------------------------------------------------------------------------------
# The router's later passes take a pin into a worker when one of its net's
# vias inside the worker's box lands on the pin, and then look for the pin's
# access points inside that box alone; a worker whose edge falls between
# the via and every access point stops the route with DRT-1231 (the SE pin
# of SDFHx1, an M2 bar 1.02 um long; runs/top_eco6.rst). Worker boxes are
# whole gcells, and the preferred access point is one of the pin's access
# points, so a via in the gcell of the preferred access point always shares
# a box with it. This removes the wires of every net whose via lands on a
# routing-layer pin bar longer than a gcell in a gcell other than the bar's
# preferred access point, after global_route -end_incremental. Clock nets
# keep their wires, with a warning. Returns {nets vias}.
proc eco_gcell_index { lines value } {
  set lo 0
  set hi [expr { [llength $lines] - 1 }]
  while { $lo < $hi } {
    set mid [expr { ($lo + $hi + 1) / 2 }]
    if { [lindex $lines $mid] <= $value } {
      set lo $mid
    } else {
      set hi [expr { $mid - 1 }]
    }
  }
  return $lo
}

proc eco_unroute_bar_nets { min_layer } {
  set block [ord::get_db_block]
  pin_access
  set grid       [$block getGCellGrid]
  set grid_x     [$grid getGridX]
  set grid_y     [$grid getGridY]
  set gcell_size [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]
  set min_level  [[[ord::get_db_tech] findLayer $min_layer] getRoutingLevel]
  set long_bars  [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] in { POWER GROUND } } {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if { $layer eq "NULL" || [$layer getType] ne "ROUTING"
                 || [$layer getRoutingLevel] < $min_level } {
              continue
            }
            set length [expr { max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) }]
            if { $length > $gcell_size } {
              dict set long_bars $mterm [$layer getName] 1
            }
          }
        }
      }
    }
  }
  set bar_nets [dict create]
  set bar_vias 0
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      set net   [$pin getNet]
      if { ![dict exists $long_bars $mterm] || $net eq "NULL" || [$net getWire] eq "NULL" } {
        continue
      }
      # Access points are kept in the placed cell's orientation, from its
      # lower left corner.
      lassign [$inst getLocation] origin_x origin_y
      set box    [$pin getBBox]
      set access {}
      foreach point [$pin getPrefAccessPoints] {
        lassign [$point getPoint] ap_x ap_y
        set ap_x [expr { $origin_x + $ap_x }]
        set ap_y [expr { $origin_y + $ap_y }]
        if { $ap_x < [$box xMin] || $ap_x > [$box xMax] || $ap_y < [$box yMin] || $ap_y > [$box yMax] } {
          utl::error FLW 282 "[$inst getName]/[$mterm getName]: access point ($ap_x $ap_y) outside the pin"
        }
        lappend access [list [eco_gcell_index $grid_x $ap_x] [eco_gcell_index $grid_y $ap_y]]
      }
      if { [llength $access] == 0 } {
        utl::error FLW 283 "[$inst getName]/[$mterm getName] has no preferred access point"
      }
      set decoder [odb::dbWireDecoder]
      $decoder begin [$net getWire]
      while { 1 } {
        set op [$decoder next]
        if { $op == $odb::dbWireDecoder_END_DECODE } {
          break
        }
        if { $op != $odb::dbWireDecoder_TECH_VIA } {
          continue
        }
        set bottom [[[$decoder getTechVia] getBottomLayer] getName]
        if { ![dict exists $long_bars $mterm $bottom] } {
          continue
        }
        lassign [$decoder getPoint] via_x via_y
        if { $via_x < [$box xMin] || $via_x > [$box xMax] || $via_y < [$box yMin] || $via_y > [$box yMax] } {
          continue
        }
        set cell [list [eco_gcell_index $grid_x $via_x] [eco_gcell_index $grid_y $via_y]]
        if { [lsearch -exact $access $cell] < 0 } {
          incr bar_vias
          dict set bar_nets [$net getName] $net
        }
      }
    }
  }
  dict for { net_name net } $bar_nets {
    if { [$net getSigType] eq "CLOCK" } {
      utl::warn FLW 284 "clock net $net_name meets a long pin bar away from its access point; its wires stay"
      dict unset bar_nets $net_name
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  return [list [dict size $bar_nets] $bar_vias]
}

# ------------------------------------------------------------------------------
# Constraints of the timing repairs
# ------------------------------------------------------------------------------
# The repairs read the func constraints with scan_en freed at the minimum
# input delay that shift gives it, so that repair_timing -hold also holds
# the SE pins and the clock gates' test enables. The hold false paths
# between hclk and clk_dsp stay. In shift both muxes pass scan_clk, and
# top_shift_hold.tcl repairs those paths with the shift constraints, since
# func launches hclk from its own port: read through func, the status paths
# into hclk registers showed hold misses of about 100 ps that shift does not
# have. The copy lives in the stage's work folder.
#
# The eq ports and dsp_rst_n arrive TOP_REPAIR_INPUT_GUARD later than the
# constraints give. Their enables reach about 92 clock gate clones of the
# ingress, and the dm_valid register at the east edge, and the detailed
# route of an ECO's changes took back up to 15 ps of what it had met
# (runs/top_stages.rst).
#
# The lanes' clock-to-output arcs get an early derate of
# TOP_LANE_HOLD_DERATE in place of the constraints' 0.95, so that hold on
# paths that a lane launches keeps a margin that the lane's timing view does
# not show: flat timing read -4.4 ps on such a path (u_lane_7 score_sum into
# u_ring, runs/make_signoff_resumed.rst) where the top's timing against the
# view read no hold miss. Early cell delays of a lane serve only its launch
# side, since its inputs' hold is a check arc.
proc read_repair_constraints { name } {
  set source [open $::env(TOP_SDC)]
  set lines  [split [read $source] "\n"]
  close $source
  set kept    {}
  set guarded 0
  foreach line $lines {
    if { [regexp {^(set_input_delay .* -max )([0-9.]+)( \[get_ports \{eq_data\* .*dsp_rst_n\}\])$} $line \
                  -> head delay tail] } {
      lappend kept "$head[expr { $delay + $::env(TOP_REPAIR_INPUT_GUARD) }]$tail"
      incr guarded
    } else {
      lappend kept $line
    }
  }
  if { $guarded != 1 } {
    utl::error FLW 434 "$guarded late input delays of the eq ports and dsp_rst_n in $::env(TOP_SDC), not 1"
  }
  set copy_name $::env(WORK_DIR)/$name.sdc
  set copy [open $copy_name w]
  puts $copy [join $kept "\n"]
  close $copy
  set ::env(TOP_SDC) $copy_name
  read_top_constraints
  set enable [get_ports $::env(SCAN_ENABLE)]
  unset_case_analysis $enable
  set_input_delay {*}[at_mean_arrival clk_dsp] -min 30 $enable
  set_timing_derate -early -cell_delay $::env(TOP_LANE_HOLD_DERATE) [get_cells -filter "ref_name == cpr_lane" *]
}
