# -----------------------------------------------------------------------------
# top_eco6.tcl: port registers and shift-mode hold on extracted wires
# -----------------------------------------------------------------------------
# The fifth ECO's signoff run missed hold in shift mode at FF by 3.0 ps on
# five crossings of the register port (u_regs/u_host config_hold into
# u_regs/u_dsp config_copy), paths that func holds false, and port skew at
# SS on four clk_dsp port registers: two chain heads fed from scan_in ports
# (u_ingress beat_data[323], u_window symbol_data[418]) 47.9 and 47.0 ps
# ahead of the mean, and the two dm output registers (u_egress dm_valid,
# dm_pilot) 46.9 and 47.0 ps behind it, against 44.4 ps. This stage reads
# the shift-mode constraints; moves each clk_dsp port register that lies
# too far from the mean, an early one behind up to three delay buffers or,
# farther ahead, onto an ungated leaf net near the mean (feeding the first
# logic gate of its worst launch path directly where that path lacks the
# setup slack for the move), and a late one onto a nearby tap that arrives
# nearer the mean; repairs hold on the extracted wires at a small margin;
# and routes its own and the fifth ECO's changed nets. Both read the
# detailed route's extraction, in which the fifth ECO's new nets have no
# parasitics. Before the second ECO fed the ingress gates' enables
# (feed_first_gate), the reset port register u_reset.port_rst_n came here
# more than 100 ps early (runs/top_eco6.rst), which the leaf move and the
# feeds were for.

source [file dirname [info script]]/top_corners.tcl
source [file dirname [info script]]/top_clock_domains.tcl

read_corner_libraries { slow fast }
read_db $::env(STAGE_INPUT)
set_top_wire_rc
set ::clock_tree_built 1
read_eco_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set name  [eco_stage_name]

# ==============================================================================
# Constraints: shift mode
# ==============================================================================

# In shift both clock muxes pass scan_clk from its own port, and scan_en is
# a timed input. The earlier ECOs read shift-mode hold through the func
# constraints without the false paths between hclk and clk_dsp, which
# leaves out the scan_clk port's own wires to the two muxes.
# The func period of clk_dsp, for the func setup slack of section 1
set func_sdc [open $::env(TOP_SDC)]
set func_text [read $func_sdc]
close $func_sdc
if { ![regexp -line {^create_clock -name clk_dsp -period ([0-9.]+) } $func_text -> ::dsp_period] } {
  utl::error FLW 265 "no clk_dsp period in $::env(TOP_SDC)"
}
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
# 1. clk_dsp port registers near the mean arrival
# ==============================================================================

# Sign-off measures port skew in func, from each clk_dsp port register's
# arrival to the mean arrival over all clk_dsp registers (macros left out).
# In shift both muxes pass scan_clk into the same trees, so below the muxes
# every register's offset from the clk_dsp registers' mean is the same as
# in func; the hclk registers, all on the host side of the register block,
# are left out of the mean. ::clock_arrival comes with the SDC (signoff's
# sdc.tcl): each register's latency midway between early and late.
proc dsp_arrivals {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $all $::env(TOP_SHIFT_CLOCK)] } {
    utl::error FLW 255 "no register arrivals of $::env(TOP_SHIFT_CLOCK)"
  }
  set found {}
  dict for {pin corners} [dict get $all $::env(TOP_SHIFT_CLOCK)] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if { [string match $::env(TOP_HCLK_REGISTERS) $name] } {
      continue
    }
    dict set found $name [dict map {corner seconds} $corners { expr { $seconds * 1e12 } }]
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

proc is_register { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match SDFH* $master] || [string match DFF* $master] || [string match ICG* $master] }]
}

# Port registers as sign-off counts them in func: reached from an input
# port, or reaching an output port, through cells that are no register.
# The chains' scan_in and scan_out ports count (their paths are timed in
# func); the clocks, scan_en and scan_mode, which func holds by case
# analysis, do not, nor do the registers' scan enable and clock pins.
proc port_registers { arrivals } {
  set block [ord::get_db_block]
  set skipped_ports { clk_dsp hclk scan_clk scan_en scan_mode }
  set found [dict create]
  set todo {}
  foreach port [$block getBTerms] {
    if { [$port getNet] eq "NULL" || [$port getName] in $skipped_ports } {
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
        if { [$pin isOutputSignal] || [[$pin getMTerm] getName] in { SE CLK } } {
          continue
        }
        if { [is_register $inst] } {
          if { [dict exists $arrivals [$inst getName]] } {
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
          if { [dict exists $arrivals [$inst getName]] } {
            dict set found [$inst getName] 1
          }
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

# Signed offset from the mean (ps) of the register farthest from it, by corner
proc port_offsets { port_regs arrivals } {
  set report {}
  foreach corner { slow fast } {
    set mean  [mean_of $arrivals $corner]
    set early 0.0
    set late  0.0
    foreach reg $port_regs {
      set offset [expr { [dict get $arrivals $reg $corner] - $mean }]
      set early [tcl::mathfunc::max $early [expr { -$offset }]]
      set late  [tcl::mathfunc::max $late $offset]
    }
    lappend report [format "%s early %.1f late %.1f ps" $corner $early $late]
  }
  return [join $report ", "]
}

# Setup slack (ps) that the register's paths would have in func. Shift
# times the same cells and wires at the scan clock's period with the same
# uncertainty, so a path between registers has the difference of the
# periods less in func. A port path has in func also the difference of the
# port budgets: shift's, less the widest that func gives a clk_dsp port.
# scan_en paths exist in shift alone.
proc func_setup_slack { args } {
  set period [get_property [get_clocks $::env(TOP_SHIFT_CLOCK)] period]
  set worst  1e9
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 {*}$args] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if { [$start is_top_level_port] && [get_full_name $start] eq $::env(SCAN_ENABLE) } {
      continue
    }
    set slack [expr { [get_property $path slack] - $period + $::dsp_period }]
    if { [$start is_top_level_port] || [$end is_top_level_port] } {
      set slack [expr { $slack + $::env(TOP_SHIFT_PORT_BUDGET) - $::env(TOP_FUNC_PORT_BUDGET) }]
    }
    set worst [expr { min($worst, $slack) }]
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Leaf nets near the mean for a register far ahead of it
# ------------------------------------------------------------------------------
# A register more than three skew buffers ahead of the mean moves onto the
# nearest leaf net of its own ungated tree whose registers arrive near the
# mean at both corners.

proc clock_tree_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return ""
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc near_mean_leaf { reg arrivals means limit } {
  set block [ord::get_db_block]
  set inst  [$block findInst $reg]
  set root  [clock_tree_root [[$inst findITerm CLK] getNet]]
  if { $root eq "" } {
    return ""
  }
  set groups [dict create]
  dict for {name corners} $arrivals {
    if { $name eq $reg } {
      continue
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend groups [$net getName] $name
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  dict for {net_name regs} $groups {
    set offsets {}
    foreach corner { slow fast } {
      set sum 0.0
      foreach name $regs {
        set sum [expr { $sum + [dict get $arrivals $name $corner] }]
      }
      lappend offsets [expr { $sum / [llength $regs] - [dict get $means $corner] }]
    }
    if { abs([lindex $offsets 0]) > $limit / 2.0 || abs([lindex $offsets 1]) > $limit / 2.0 } {
      continue
    }
    set net [$block findNet $net_name]
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
         [clock_tree_root $net] ne $root } {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best [list $net_name [lindex $offsets 0] [lindex $offsets 1] \
                   [expr { $distance / double([$block getDbUnitsPerMicron]) }]]
    }
  }
  return $best
}

set arrivals  [dsp_arrivals]
set port_regs [port_registers $arrivals]
foreach corner { slow fast } {
  dict set means $corner [mean_of $arrivals $corner]
}
utl::info FLW 256 [format "%d clk_dsp registers, %d port registers; mean %.1f ps at SS, %.1f at FF; before: %s" \
  [dict size $arrivals] [llength $port_regs] [dict get $means slow] [dict get $means fast] \
  [port_offsets $port_regs $arrivals]]

set limit       $::env(TOP_PORT_REGISTER_LIMIT)
set delayed     0
set rehung      0
set releafed    0
set left        0
set late_groups [dict create]
foreach reg $port_regs {
  set offsets {}
  foreach corner { slow fast } {
    dict set offsets $corner [expr { [dict get $arrivals $reg $corner] - [dict get $means $corner] }]
  }
  set worst [expr { max(abs([dict get $offsets slow]), abs([dict get $offsets fast])) }]
  if { $worst <= $limit } {
    continue
  }
  set inst [$block findInst $reg]
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  if { [dict get $offsets slow] < 0 } {
    # Early: a chain of up to three delay buffers ahead of the clock pin
    # (5 ps inside the limit, counting TOP_SKEW_BUFFER_DELAY a buffer), or,
    # for one farther ahead, a leaf net near the mean. Either delays every
    # path that the register launches, so their func setup slack must take
    # it; where it falls short, its first logic gate gets a feed (at most
    # three rounds), and the feeds' estimated wire delay is kept in hand.
    set early   [expr { -min([dict get $offsets slow], [dict get $offsets fast]) }]
    set buffers [expr { max(1, int(ceil(($early - $limit + 5.0) / $::env(TOP_SKEW_BUFFER_DELAY)))) }]
    set leaf    ""
    if { $buffers > 3 } {
      set leaf [near_mean_leaf $reg $arrivals $means $limit]
      if { $leaf eq "" } {
        utl::warn FLW 268 [format "%s: %.1f ps ahead of the mean, left: no leaf net near the mean on its tree" $reg $early]
        incr left
        continue
      }
      set shift [expr { [lindex $leaf 1] - [dict get $offsets slow] }]
    } else {
      set shift [expr { $buffers * $::env(TOP_SKEW_BUFFER_DELAY) }]
    }
    set ::feed_wire_delay 0.0
    set launch_slack [func_setup_slack -from [get_cells $reg]]
    for { set round 0 } { $round < 3 && $launch_slack < $shift + $::env(TOP_ECO6_SETUP_MARGIN) } { incr round } {
      if { ![feed_first_gate $reg eco6_feed] } {
        break
      }
      set launch_slack [expr { [func_setup_slack -from [get_cells $reg]] - $::feed_wire_delay }]
    }
    if { $launch_slack < $shift + $::env(TOP_ECO6_SETUP_MARGIN) } {
      utl::warn FLW 257 [format "%s: %.1f ps ahead of the mean, left: its paths have %.1f ps of func setup slack for a move of %.1f ps" \
        $reg [expr { -[dict get $offsets slow] }] $launch_slack $shift]
      incr left
      continue
    }
    if { $leaf ne "" } {
      lassign $leaf leaf_net leaf_slow leaf_fast distance
      $clock_pin disconnect
      $clock_pin connect [$block findNet $leaf_net]
      utl::info FLW 269 [format "%s: %.1f ps ahead of the mean at SS, %.1f at FF; moved to leaf %s (%.1f ps and %.1f ps from the mean, %.0f um away; func launch slack %.1f ps)" \
        $reg [expr { -[dict get $offsets slow] }] [expr { -[dict get $offsets fast] }] $leaf_net \
        $leaf_slow $leaf_fast $distance $launch_slack]
      incr releafed
      continue
    }
    for { set k 0 } { $k < $buffers } { incr k } {
      set before_net [$clock_pin getNet]
      insert_buffer -buffer_cell $::env(TOP_SKEW_BUFFER) -load_pins [get_pins -quiet "$reg/CLK"] \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name eco6_skew_${delayed}_$k -net_name eco6_skew_${delayed}_${k}_net
      if { [$clock_pin getNet] eq $before_net } {
        utl::error FLW 258 "no buffer inserted ahead of $reg/CLK"
      }
    }
    utl::info FLW 259 [format "%s: %.1f ps ahead of the mean at SS, %.1f at FF; %d buffers (func launch slack %.1f ps)" \
      $reg [expr { -[dict get $offsets slow] }] [expr { -[dict get $offsets fast] }] $buffers $launch_slack]
    incr delayed
    continue
  }
  # Late: gathered by leaf net, below
  dict lappend late_groups [$old_net getName] $reg
}

# Late registers: a new buffer beside their leaf's driver, fed from that
# driver's input net, clocks them one buffer nearer the root than their
# leaf, so that they keep their gating. They gain the leaf driver's delay
# less the new buffer's, read here from the slow corner. Moving them
# earlier takes setup from the paths that they capture, and hold from the
# paths that they launch, which section 2 repairs.
set master [[ord::get_db] findMaster $::env(TOP_SKEW_BUFFER)]
dict for {net_name regs} $late_groups {
  set net    [$block findNet $net_name]
  set driver ""
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
    }
  }
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    utl::warn FLW 260 "[join $regs]: late, left: their leaf $net_name has no buffer for a driver"
    incr left [llength $regs]
    continue
  }
  set leaf_delay [expr { [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise] -
                         [get_property [get_pins "[$driver getName]/A"] arrival_max_rise] }]
  set gain [expr { $leaf_delay - $::env(TOP_SKEW_BUFFER_DELAY) }]
  # A tap that gains less than 5 ps at SS is not worth its buffer.
  set fits [expr { $gain >= 5.0 }]
  if { !$fits } {
    utl::warn FLW 270 [format "%s: late, left: a tap beside %s would gain %.1f ps" \
      [join $regs] [$driver getName] $gain]
  }
  foreach reg $regs {
    set after [expr { [dict get $arrivals $reg slow] - [dict get $means slow] - $gain }]
    set capture_slack [func_setup_slack -to [get_cells $reg]]
    if { $after > $limit || $capture_slack < $gain + $::env(TOP_ECO6_SETUP_MARGIN) } {
      utl::warn FLW 261 [format "%s: late, left: %.1f ps behind the mean after a gain of %.1f ps, func capture slack %.1f ps" \
        $reg $after $gain $capture_slack]
      set fits 0
    }
  }
  if { !$fits } {
    incr left [llength $regs]
    continue
  }
  set tap     [odb::dbInst_create $block $master eco6_tap_$rehung]
  set tap_net [odb::dbNet_create $block eco6_tap_${rehung}_net]
  $tap_net setSigType CLOCK
  lassign [$driver getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect [[$driver findITerm A] getNet]
  [$tap findITerm Y] connect $tap_net
  foreach reg $regs {
    set clock_pin [[$block findInst $reg] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap_net
  }
  utl::info FLW 262 [format "%s: %.1f ps behind the mean at SS at most; clocked by eco6_tap_%d from %s, the input of %s (its delay %.1f ps, gain %.1f ps)" \
    [join $regs] [expr { [tcl::mathfunc::max {*}[lmap reg $regs { dict get $arrivals $reg slow }]] - [dict get $means slow] }] \
    $rehung [[[$driver findITerm A] getNet] getName] [$driver getName] $leaf_delay $gain]
  incr rehung
}
utl::info FLW 263 "$delayed port registers delayed, $releafed moved to a leaf near the mean ([feed_count eco6_feed] first gates fed), $rehung buffers for late ones, $left left"
# Registers left stand in the summary; sign-off judges the port skew.
if { $left > 0 } {
  utl::warn FLW 264 "$left port registers lie more than $limit ps from the mean and could not be moved"
}
report_state "port registers"

# ==============================================================================
# 2. Shift-mode hold on the routed wires
# ==============================================================================

repair_timing -hold -hold_margin $::env(TOP_ECO6_HOLD_MARGIN) -verbose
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
utl::info FLW 252 [format "%d hold buffers added, %.2f um2" $hold_count $hold_area]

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

# Neighbours of the changes
# This stage's first detailed route stopped in its third pass with DRT-1231
# (no access point) on the SE pin of an untouched register, as ECO routes
# can beside new cells. The nets of every cell within 1 um across and 0.3 um
# up or down of a cell that this stage or the fifth ECO added or moved lose
# their wires too, so that the router reaches their pins afresh.
set centres $moved
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" } {
    foreach pin [$net getITerms] {
      dict set centres [[$pin getInst] getName] 1
    }
  }
}
set reach_x $dbu
set reach_y [expr { round(0.3 * $dbu) }]
set bin     [expr { 5 * $dbu }]
set bins    [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins "[expr { [$box xMin] / $bin }],[expr { [$box yMin] / $bin }]" $inst
}
set neighbours [dict create]
dict for {key unused} $centres {
  set box [[$block findInst $key] getBBox]
  set x0 [expr { [$box xMin] - $reach_x }]
  set x1 [expr { [$box xMax] + $reach_x }]
  set y0 [expr { [$box yMin] - $reach_y }]
  set y1 [expr { [$box yMax] + $reach_y }]
  for { set bx [expr { $x0 / $bin - 1 }] } { $bx <= $x1 / $bin } { incr bx } {
    for { set by [expr { $y0 / $bin - 1 }] } { $by <= $y1 / $bin } { incr by } {
      if { ![dict exists $bins "$bx,$by"] } {
        continue
      }
      foreach inst [dict get $bins "$bx,$by"] {
        set other [$inst getBBox]
        if { [$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1 } {
          dict set neighbours [$inst getName] 1
        }
      }
    }
  }
}
utl::info FLW 271 "[dict size $centres] cells added or moved here or in the fifth ECO, [dict size $neighbours] cells beside them"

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
      set key [[$pin getInst] getName]
      if { [dict exists $moved $key] || [dict exists $neighbours $key] } {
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
# Wires that meet a long pin bar away from its access point
# ==============================================================================

# Both detailed routes of this stage on the earlier chain stopped in the
# router's third pass with DRT-1231 (no access point) on the SE pin of an
# untouched scan register (runs/top_eco6.rst). That pin is an M2 bar
# 1.02 um long. The detailed route had left the net's VIA23 on the bar at
# its east end, 0.97 um from the pin's preferred access point at its west
# end and in another gcell. The router's later passes take a pin into a
# worker when one of its net's vias inside the worker's box lands on the
# pin, but then look for the pin's access points inside that box alone. A
# worker whose edge falls between the via and every access point therefore
# stops the route. Worker boxes are made of whole gcells. The pin's access
# points include the preferred one, so a via in the same gcell as the
# preferred access point is always in the same box as it. The stage removes
# the wires of every net whose via lands on a pin bar longer than a gcell in
# a gcell other than the bar's preferred access point, and the detailed
# route routes those nets from their global routes. On the earlier chain's
# edited database this came to 127 nets: 126 scan-enable nets, which are
# held in func and in shift have a 4,000 ps input budget, and one
# three-pin data net (u_spine/_1663_). A clock net keeps its wires, with a
# warning.
pin_access
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell_size [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]
proc gcell_index { lines value } {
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
# Master pins with a bar longer than a gcell on a layer that the router's
# wires also run on, where a wire can overlap the pin and turn up from it
# anywhere along it (an M1 pin is reached only by a via at an access point)
set min_level [[[ord::get_db_tech] findLayer $::env(TOP_MIN_ROUTING_LAYER)] getRoutingLevel]
set long_bars [dict create]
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
    set net [$pin getNet]
    if { ![dict exists $long_bars $mterm] || $net eq "NULL" || [$net getWire] eq "NULL" } {
      continue
    }
    # Access points are kept in the placed cell's orientation, from its
    # lower left corner.
    lassign [$inst getLocation] origin_x origin_y
    set box [$pin getBBox]
    set access {}
    foreach point [$pin getPrefAccessPoints] {
      lassign [$point getPoint] ap_x ap_y
      set ap_x [expr { $origin_x + $ap_x }]
      set ap_y [expr { $origin_y + $ap_y }]
      # An access point lies on its pin: one outside the pin's box means the
      # points are read in the wrong frame.
      if { $ap_x < [$box xMin] || $ap_x > [$box xMax] || $ap_y < [$box yMin] || $ap_y > [$box yMax] } {
        utl::error FLW 273 "[$inst getName]/[$mterm getName]: access point ($ap_x $ap_y) outside the pin"
      }
      lappend access [list [gcell_index $grid_x $ap_x] [gcell_index $grid_y $ap_y]]
    }
    if { [llength $access] == 0 } {
      utl::error FLW 274 "[$inst getName]/[$mterm getName] has no preferred access point"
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
      set cell [list [gcell_index $grid_x $via_x] [gcell_index $grid_y $via_y]]
      if { [lsearch -exact $access $cell] < 0 } {
        incr bar_vias
        dict set bar_nets [$net getName] $net
      }
    }
  }
}
dict for { net_name net } $bar_nets {
  if { [$net getSigType] eq "CLOCK" } {
    utl::warn FLW 275 "clock net $net_name meets a long pin bar away from its access point; its wires stay"
    dict unset bar_nets $net_name
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 272 "[dict size $bar_nets] nets with $bar_vias vias on long pin bars away from their access points, wires removed"

# ==============================================================================
# Detailed routing of the changed nets
# ==============================================================================

eco_detailed_route $name

set summary [open $::env(WORK_DIR)/reports/$name.summary w]
puts $summary [format "%-22s %d" port_regs_delayed  $delayed]
puts $summary [format "%-22s %d" early_port_leaves  $releafed]
puts $summary [format "%-22s %d" gate_feeds         [feed_count eco6_feed]]
puts $summary [format "%-22s %d" late_port_taps     $rehung]
puts $summary [format "%-22s %d" port_regs_left     $left]
puts $summary [format "%-22s %d" hold_buffers_added $hold_count]
puts $summary [format "%-22s %d" cells_added        $added]
puts $summary [format "%-22s %d" cells_resized      $resized]
puts $summary [format "%-22s %d" nets_rerouted      [expr { $rerouted + $unrouted }]]
puts $summary [format "%-22s %d" bar_nets_rerouted  [dict size $bar_nets]]
close $summary

global_connect
write_db $::env(STAGE_OUTPUT)
