# -----------------------------------------------------------------------------
# top_eco_route.tcl: snapshot, legal placement and re-routing of an ECO on a
# detailed-routed top
# -----------------------------------------------------------------------------
# The seventh ECO sources these procedures. The fifth and sixth ECO hold
# their own copies of the same steps inline (runs/top_chain_final.rst); the
# copies are left in place, since any edit of those scripts reruns their
# stages and the sixth ECO's detailed route.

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
# Func constraints that also hold the shift-mode hold checks
# ------------------------------------------------------------------------------
# In func, hclk and clk_dsp are asynchronous and their hold checks are
# false paths. In shift both muxes pass scan_clk, so the same paths are
# paths of one clock through both trees. The copy read here drops the two
# hold false paths, and scan_en is freed with the minimum input delay that
# shift gives it, so that repair_timing -hold sees the shift-mode checks
# while its setup guard reads func setup. The copy lives in the stage's
# work folder. (The fifth ECO reads the same copy, written inline.)
proc eco_read_hold_constraints { name } {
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
    utl::error FLW 286 "$dropped hold false paths between hclk and clk_dsp in $::env(TOP_SDC), not 2"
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
}
