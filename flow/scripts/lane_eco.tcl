# -----------------------------------------------------------------------------
# lane_eco.tcl: slew on the routed lane's extraction
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file dirname [info script]]/common.tcl
# The ECO procedures (snapshot, placement of new cells alone, nets to route
# again, detailed route of the changes) are the top's.
source [file dirname [info script]]/top_procs.tcl

# The placement and global-route estimates read less slew than the routed
# wires: the sync reset's placement buffer (place4172, BUFx10, 65 loads
# across the lane) read 297.8 ps at FF on the global routes and 341.5 ps
# routed, against 320 ps (runs/relayout.rst). A net over the limit, less
# LANE_ECO_SLEW_MARGIN per cent, at either corner gets its loads split into
# groups of at most LANE_ECO_GROUP by halving the longer side of their
# spread, with one LANE_ECO_BUFFER at each group's centre, driven by the
# net. Nothing else changes, so with no such net the stage writes its input.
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
set ::clock_tree_built 1
foreach corner { slow fast } {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

set block [design_block]
set name  [file rootname [file tail $::env(STAGE_OUTPUT)]]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)

# ==============================================================================
# Nets over the tightened limit
# ==============================================================================

set slew_misses [sta::max_slew_violation_count]
set limit [expr { $::env(LANE_SLEW_LIMIT) * (100.0 - $::env(LANE_ECO_SLEW_MARGIN)) / 100.0 }]
set_max_transition $limit [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
set_max_transition $::env(LANE_SLEW_LIMIT) [current_design]

set nets [dict create]
set pins 0
foreach line [split $text "\n"] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
    continue
  }
  incr pins
  set inst [$block findInst [file dirname $pin]]
  if { $inst eq "NULL" } {
    utl::error FLW 300 "$pin over the slew limit: no instance [file dirname $pin]"
  }
  set iterm [$inst findITerm [file tail $pin]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 301 "$pin over the slew limit: no net on the pin"
  }
  set net [$iterm getNet]
  if { [$net getSigType] eq "CLOCK" } {
    utl::warn FLW 302 "$pin over the slew limit is on clock net [$net getName], left"
    continue
  }
  dict set nets [$net getName] $net
}
if { $pins == 0 && [regexp {VIOLATED} $text] } {
  utl::error FLW 303 "slew misses reported, but no pin read from the report"
}
utl::info FLW 304 [format "%d slew misses at the limit, %d pins on %d nets over %.1f ps" \
  $slew_misses $pins [dict size $nets] $limit]

# ==============================================================================
# Load groups
# ==============================================================================

proc pin_xy { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Halves a list of {iterm x y} on the longer side of its spread until each
# part holds at most limit loads
proc load_groups { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index  [expr { $spread_x >= $spread_y ? 1 : 2 }]
  set sorted [lsort -integer -index $index $loads]
  set half   [expr { [llength $sorted] / 2 }]
  return [concat [load_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [load_groups [lrange $sorted $half end] $limit]]
}

# The check also readies the detailed placer for the new cells.
check_placement
eco_snapshot
set master [[ord::get_db] findMaster $::env(LANE_ECO_BUFFER)]
if { $master eq "NULL" } {
  utl::error FLW 305 "no master $::env(LANE_ECO_BUFFER)"
}
# The incremental global route opens ahead of the edits, so that it routes
# the new nets: opened after them, it left three of the five unrouted.
if { [dict size $nets] > 0 } {
  global_route -start_incremental
}
set added 0
dict for {net_name net} $nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm {*}[pin_xy $iterm]]
    }
  }
  if { [llength $loads] <= 1 } {
    utl::warn FLW 306 "$net_name over the slew limit has [llength $loads] load, left"
    continue
  }
  set groups [load_groups $loads $::env(LANE_ECO_GROUP)]
  foreach group $groups {
    set xs [lmap load $group { lindex $load 1 }]
    set ys [lmap load $group { lindex $load 2 }]
    set x  [expr { round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) }]
    set y  [expr { round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0) }]
    set buffer [odb::dbInst_create $block $master slew_buffer_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block slew_net_$added]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    incr added
  }
  utl::info FLW 307 "$net_name: [llength $loads] loads in [llength $groups] groups, each behind a $::env(LANE_ECO_BUFFER)"
}

# ==============================================================================
# Placement and routing of the changes
# ==============================================================================

# The detailed route of the changed nets and their neighbours alone stopped
# with DRT-1231 on an untouched register's D pin (runs/relayout.rst), so
# every signal net loses its wires and is routed again from its global
# route, which the changed nets update.
set rerouted 0
if { $added > 0 } {
  lassign [eco_place_new_cells $::env(CELL_PAD_DETAIL)] new_cells resized held
  global_route -end_incremental -congestion_report_file $::env(WORK_DIR)/reports/$name.congestion.rpt
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 308 "$new_cells cells added; wires of all $rerouted signal nets removed"
  eco_detailed_route $name
} elseif { [dict size $nets] > 0 } {
  global_route -end_incremental
}

set summary [open $::env(WORK_DIR)/reports/$name.summary w]
puts $summary [format "%-22s %d"   slew_misses       $slew_misses]
puts $summary [format "%-22s %.1f" eco_limit_ps      $limit]
puts $summary [format "%-22s %d"   pins_over         $pins]
puts $summary [format "%-22s %d"   nets_split        [dict size $nets]]
puts $summary [format "%-22s %d"   buffers_added     $added]
puts $summary [format "%-22s %d"   nets_rerouted     $rerouted]
close $summary

save_stage
