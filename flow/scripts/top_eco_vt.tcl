# -----------------------------------------------------------------------------
# top_eco_vt.tcl: threshold-voltage swaps of registers on the routed top
# -----------------------------------------------------------------------------

# The LVT, RVT and SLVT masters of a flip-flop share outline and pin shapes,
# so a swap moves no wire and the input's extraction stays exact. VT_PHASE
# picks one single-corner session: select (SS, func), hold (VT_CORNER,
# VT_MODE) or apply (SS, func).

source [file dirname [info script]]/top_procs.tcl

set phase  $::env(VT_PHASE)
set corner [expr { $phase eq "hold" ? $::env(VT_CORNER) : "slow" }]
set mode   [expr { $phase eq "hold" ? $::env(VT_MODE) : "func" }]

read_corner_libraries $corner
read_db $::env(STAGE_INPUT)
set_top_wire_rc
set ::clock_tree_built 1
read_spef $::env(STAGE_SPEF)
if { $mode eq "shift" } {
  set ::env(TOP_SDC) $::env(TOP_SHIFT_SDC)
} elseif { $mode ne "func" } {
  utl::error FLW 450 "unknown mode $mode"
}
read_top_constraints

set db [ord::get_db]

# The SLVT twin of a flip-flop's master, or "" where it has none or is SLVT
proc vt_twin { inst } {
  set master [$inst getMaster]
  if { ![regexp {^((SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_)(L|R)$} [$master getName] -> stem] } {
    return ""
  }
  set twin [$::db findMaster ${stem}SL]
  if { $twin eq "NULL" } {
    return ""
  }
  return $twin
}

# The database instance of a name as timing reports give it (the database
# escapes the brackets of a flat name)
proc db_inst { name } {
  set cells [get_cells -quiet $name]
  if { [llength $cells] != 1 } {
    return "NULL"
  }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}

proc vt_swap { name master_name } {
  set inst [db_inst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 451 "no instance $name"
  }
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 452 "no master $master_name"
  }
  replace_cell [get_cells $name] $master_name
  if { [[$inst getMaster] getName] ne $master_name } {
    utl::error FLW 453 "$name is still [[$inst getMaster] getName], not $master_name"
  }
}

proc read_list { file } {
  set channel [open $file]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  set result {}
  foreach item $items {
    if { [string trim $item] eq "" } {
      continue
    }
    if { [llength $item] != 3 } {
      utl::error FLW 454 "$file: unparsed line '$item'"
    }
    lappend result $item
  }
  return $result
}

proc write_list { file items } {
  set channel [open $file w]
  foreach item $items {
    puts $channel $item
  }
  close $channel
}

proc slack_ps { paths } {
  if { [llength $paths] == 0 } {
    return 1e9
  }
  # a path's slack property is in the constraints' unit, ps
  return [get_property [lindex $paths 0] slack]
}

# Worst hold slack of the paths that start or end at a register
proc register_hold { name } {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set direction [get_property $pin direction]
    if { [get_property $pin lib_pin_name] eq "CLK" } {
      continue
    }
    if { $direction eq "output" } {
      set slack [slack_ps [find_timing_paths -path_delay min -through $pin]]
    } else {
      set slack [slack_ps [find_timing_paths -path_delay min -to $pin]]
    }
    set worst [expr { min($worst, $slack) }]
  }
  return $worst
}

proc report_worst { label } {
  utl::info FLW 455 [format "%-8s %-6s %-5s setup %8.2f ps, hold %8.2f ps" $label $::corner $::mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

report_worst "before"

# ==============================================================================
# Phases
# ==============================================================================

proc rejected_names {} {
  set rejected {}
  foreach file [glob -nocomplain $::env(VT_REJECTED_GLOB)] {
    foreach item [read_list $file] {
      dict set rejected [lindex $item 0] 1
    }
  }
  return $rejected
}

# Registers on paths under the setup margin, round by round
if { $phase eq "select" } {
  set margin $::env(TOP_VT_SETUP_MARGIN)
  set candidates {}
  set swapped [rejected_names]
  for { set round 1 } { $round <= 8 } { incr round } {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 8 \
                 -slack_max $margin]
    set added 0
    foreach path $paths {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set pin_name [get_full_name $pin]
        if { [llength [get_ports -quiet $pin_name]] > 0 } {
          continue
        }
        regsub {/[^/]+$} $pin_name "" inst_name
        if { [dict exists $swapped $inst_name] } {
          continue
        }
        set inst [db_inst $inst_name]
        if { $inst eq "NULL" } {
          continue
        }
        set twin [vt_twin $inst]
        if { $twin eq "" } {
          continue
        }
        set from [[$inst getMaster] getName]
        vt_swap $inst_name [$twin getName]
        dict set swapped $inst_name 1
        lappend candidates [list $inst_name $from [$twin getName]]
        incr added
      }
    }
    utl::info FLW 456 [format "round %d: %d paths under %s ps, %d registers swapped" $round [llength $paths] $margin $added]
    if { $added == 0 } {
      break
    }
  }
  write_list $::env(VT_CANDIDATES) $candidates
  report_worst "selected"
# Candidates sent back while a path into or out of one holds under the
# smaller of the hold margin and its slack before the swap
} elseif { $phase eq "hold" } {
  set margin     $::env(TOP_VT_HOLD_MARGIN)
  set candidates [read_list $::env(VT_CANDIDATES)]
  set floor {}
  foreach item $candidates {
    lassign $item name from to
    dict set floor $name [expr { min($margin, [register_hold $name]) }]
  }
  foreach item $candidates {
    lassign $item name from to
    vt_swap $name $to
  }
  report_worst "swapped"
  set rejected {}
  set active $candidates
  while { 1 } {
    set failed {}
    set kept {}
    foreach item $active {
      lassign $item name from to
      set slack [register_hold $name]
      if { $slack < [dict get $floor $name] } {
        utl::info FLW 457 [format "%s back to %s: hold %.2f ps under %.2f ps" $name $from $slack [dict get $floor $name]]
        lappend failed $item
      } else {
        lappend kept $item
      }
    }
    if { [llength $failed] == 0 } {
      break
    }
    foreach item $failed {
      lassign $item name from to
      vt_swap $name $from
      lappend rejected $item
    }
    set active $kept
  }
  write_list $::env(VT_REJECTED) $rejected
  utl::info FLW 458 "[llength $kept] of [llength $candidates] swaps keep hold at $corner in $mode"
  report_worst "kept"
# Candidates that no hold session sent back
} elseif { $phase eq "apply" } {
  set candidates [read_list $::env(VT_CANDIDATES)]
  set rejected [rejected_names]
  set count 0
  foreach item $candidates {
    lassign $item name from to
    if { [dict exists $rejected $name] } {
      continue
    }
    vt_swap $name $to
    utl::info FLW 459 "$name $from -> $to"
    incr count
  }
  utl::info FLW 460 "[llength $candidates] candidates, [dict size $rejected] sent back earlier, $count swapped"
  report_worst "applied"
  write_db $::env(STAGE_OUTPUT)
} else {
  utl::error FLW 461 "unknown VT_PHASE $phase"
}
