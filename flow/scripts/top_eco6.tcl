# -----------------------------------------------------------------------------
# top_eco6.tcl: shift-mode hold repair on the fifth ECO's routed wires
# -----------------------------------------------------------------------------
# The fifth ECO's signoff run missed hold in shift mode at FF by 3.0 ps on
# five crossings of the register port (u_regs/u_host config_hold into
# u_regs/u_dsp config_copy), paths that func holds false. This stage reads
# the shift-mode constraints, repairs hold on the extracted wires at a small
# margin, and routes again only the changed nets.

source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_clock_domains.tcl

read_corner_libraries { slow fast }
read_db $::env(STAGE_INPUT)
set_top_wire_rc
set ::clock_tree_built 1
foreach corner { slow fast } {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

set block [ord::get_db_block]
set name  5_19_eco

# ==============================================================================
# Constraints: shift mode
# ==============================================================================

# In shift both clock muxes pass scan_clk from its own port, and scan_en is
# a timed input. The earlier ECOs read shift-mode hold through the func
# constraints without the false paths between hclk and clk_dsp, which
# leaves out the scan_clk port's own wires to the two muxes.
set ::env(TOP_SDC) $::env(TOP_SHIFT_SDC)
read_top_constraints

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)

proc report_state { label } {
  set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max $::env(TOP_ECO6_HOLD_MARGIN)]]
  utl::info FLW 251 [format "%-16s setup %8.1f ps  TNS %10.1f ps  hold %8.1f ps, %5d endpoints under the margin" \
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
# 1. Shift-mode hold on the routed wires
# ==============================================================================

repair_timing -hold -hold_margin $::env(TOP_ECO6_HOLD_MARGIN) -verbose
report_state "hold repaired"

set hold_count 0
set hold_area  0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![dict exists $before_cells [$inst getName]] && [regexp {^hold\d+$} [$inst getName]] } {
    incr hold_count
    set master [$inst getMaster]
    set hold_area [expr { $hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
utl::info FLW 252 [format "%d hold buffers added, %.2f um2" $hold_count $hold_area]

# ==============================================================================
# 2. Legal placement of new and resized cells alone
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
utl::info FLW 253 "$added cells added and $resized resized; [llength $held] held in place"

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
utl::info FLW 254 "[dict size $moved] cells new, resized or moved; wires of $rerouted nets removed, $unrouted changed nets already without"

global_route -end_incremental -congestion_report_file $::env(WORK_DIR)/reports/$name.congestion.rpt

# ==============================================================================
# Detailed routing of the changed nets
# ==============================================================================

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

set summary [open $::env(WORK_DIR)/reports/$name.summary w]
puts $summary [format "%-22s %d" hold_buffers_added $hold_count]
puts $summary [format "%-22s %d" cells_added        $added]
puts $summary [format "%-22s %d" cells_resized      $resized]
puts $summary [format "%-22s %d" nets_rerouted      [expr { $rerouted + $unrouted }]]
close $summary

global_connect
write_db $::env(STAGE_OUTPUT)
