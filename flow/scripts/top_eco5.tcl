# -----------------------------------------------------------------------------
# top_eco5.tcl: hold repair on the routed top's extracted wires
# -----------------------------------------------------------------------------
# The fourth ECO removed hold buffers ahead of the split leaves' registers
# on the strength of estimated wires for the new leaf copies. Routed and
# extracted, the copies behind the record gate clones' long root nets clock
# those registers later, not earlier, and hold missed by up to 84 ps at SS
# and 82 ps at FF on scan hops into them. This stage repairs slew, setup
# where it misses and hold on the extracted wires, at a small margin, and
# leaves the changed nets to the sixth ECO's detailed route.
# In the flow this stage follows the single detailed route, which comes
# after the first four ECOs' edits on the global routes; the history above
# is that of its first run, after the fourth ECO's own detailed route.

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
  utl::error FLW 240 "$dropped hold false paths between hclk and clk_dsp in $::env(TOP_SDC), not 2"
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
                            -endpoint_path_count 1 -slack_max $::env(TOP_ECO5_HOLD_MARGIN)]]
  utl::info FLW 241 [format "%-16s setup %8.1f ps  TNS %10.1f ps  hold %8.1f ps, %5d endpoints under the margin" \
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
# 1. Slew and setup on the routed wires, where they miss
# ==============================================================================

# The earlier ECOs repaired slew and setup on estimated wires; once routed,
# a net can read over the limit or a path under the margin. Nothing is
# changed where both hold.
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
if { $slew_misses + $cap_misses > 0 } {
  repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
}
utl::info FLW 245 "$slew_misses slew and $cap_misses capacitance misses before repair"
if { [sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(TOP_ECO5_SETUP_MARGIN) } {
  repair_timing -setup -setup_margin $::env(TOP_ECO5_SETUP_MARGIN) -max_passes $::env(TOP_SETUP_PASSES) -verbose
}
report_state "slew, setup"

# ==============================================================================
# 2. Hold on the routed wires
# ==============================================================================

# scan_en is freed with its shift-mode delay, so that the SE pins' hold is
# seen too.
set enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $enable
set_input_delay {*}[at_mean_arrival clk_dsp] -min 30 $enable

repair_timing -hold -hold_margin $::env(TOP_ECO5_HOLD_MARGIN) -verbose
report_state "hold repaired"
set_case_analysis 0 $enable

set hold_count 0
set hold_area  0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![dict exists $before_cells [$inst getName]] && [regexp {(^|/)hold\d+$} [$inst getName]] } {
    incr hold_count
    set master [$inst getMaster]
    set hold_area [expr { $hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
utl::info FLW 242 [format "%d hold buffers added, %.2f um2" $hold_count $hold_area]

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
utl::info FLW 243 "$added cells added and $resized resized; [llength $held] held in place"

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
utl::info FLW 244 "[dict size $moved] cells new, resized or moved; wires of $rerouted nets removed, $unrouted changed nets already without"

global_route -end_incremental -congestion_report_file $::env(WORK_DIR)/reports/$name.congestion.rpt

# The changed nets keep their global routes, and the sixth ECO routes them
# in detail with its own: a detailed route of the top takes 80 to 90
# minutes, however few nets changed, since its first two passes cover the
# whole die.
utl::info FLW 246 "$name: changed nets routed with the sixth ECO's"

set summary [open $::env(WORK_DIR)/reports/$name.summary w]
puts $summary [format "%-22s %d" hold_buffers_added $hold_count]
puts $summary [format "%-22s %d" cells_added        $added]
puts $summary [format "%-22s %d" cells_resized      $resized]
puts $summary [format "%-22s %d" nets_rerouted      [expr { $rerouted + $unrouted }]]
close $summary

global_connect
write_db $::env(STAGE_OUTPUT)
