# -----------------------------------------------------------------------------
# top_cts.tcl: top clock trees, lane and SRAM taps, timing repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/top_procs.tcl

# The lane pins' latency is set per pin and can't differ by corner, so this
# session loads SS alone; top_cts_hold.tcl repairs hold at FF after it.
read_corner_libraries { slow }
read_db $::env(STAGE_INPUT)
read_top_constraints
set_top_wire_rc

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_placement_padding -global -left $::env(CELL_PAD_DETAIL) -right $::env(CELL_PAD_DETAIL)

# ==============================================================================
# Clock drivers
# ==============================================================================

# The clock muxes are AO21x1. Driving the wire to its tree's root, a mux
# took 140 ps with a slew near 230 ps. A BUFx16f beside each now drives
# that wire.
proc buffer_output { pin name } {
  global block
  set net    [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $name]
  $buffer setLocation {*}[[$pin getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set feed   [odb::dbNet_create $block ${name}_in]
  $feed setSigType CLOCK
  $pin disconnect
  $pin connect $feed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  return $net
}

proc mux_pin { port } {
  foreach pin [[mux_output $port] getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
}

set dsp_net  [buffer_output [mux_pin clk_dsp] clk_dsp_mux_buffer]
set host_net [buffer_output [mux_pin hclk] hclk_mux_buffer]

# With -clk_nets the tree builder moves each net's driver to its root. That
# left each mux's AO21x1 driving 144 to 178 um of wire, on clk_dsp through
# three repeaters, so the buffers are held beside the muxes.
foreach buffer { clk_dsp_mux_buffer hclk_mux_buffer } {
  [$block findInst $buffer] setPlacementStatus FIRM
}

# Case analysis holds the muxes' select in each mode, so no repair sizes its
# driver, and an INVx1 drove it to both muxes across the core: 409 ps of
# slew at SS on the routed wire against the limit of 320 ps. Each inverter
# or buffer on scan_mode goes to TOP_SELECT_DRIVE.
set selects 0
foreach pin [[[$block findBTerm scan_mode] getNet] getITerms] {
  set driver [$pin getInst]
  set master [[$driver getMaster] getName]
  if { [$pin isOutputSignal] || ![regexp {^(INV|BUF)x} $master] } {
    continue
  }
  regsub {^INVx[0-9p]+|^BUFx[0-9p]+f?} $master [string range $master 0 2]x$::env(TOP_SELECT_DRIVE) bigger
  if { $bigger ne $master } {
    replace_cell [$driver getName] $bigger
  }
  utl::info FLW 158 "scan_mode drives [$driver getName], $master to $bigger"
  incr selects
}
if { $selects == 0 } {
  utl::error FLW 159 "no inverter or buffer on scan_mode"
}

# ==============================================================================
# Clock gate clones
# ==============================================================================

# A gate that clocks a whole unit got a tree of four levels below it, and
# the tree builder then delayed the free branches to match it. Each gate is
# cloned instead, one copy for each group of at most TOP_GATE_SINKS
# registers within a square of TOP_LEAF_CLUSTER_UM, placed among them, so
# that a gate stands at the leaf level and drives its group directly.
proc pin_centre { pin } {
  set box [$pin getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Groups of pins by recursive cuts across the wider side of their box,
# until each holds at most limit pins within a square of side span (um)
proc split_pins { pins limit span } {
  set count [llength $pins]
  set points {}
  foreach pin $pins {
    lappend points [list $pin {*}[pin_centre $pin]]
  }
  set xs     [lmap point $points { lindex $point 1 }]
  set ys     [lmap point $points { lindex $point 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $count == 1 || ($count <= $limit && [microns [expr { max($width, $height) }]] <= $span) } {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $points]
  set groups [expr { max(2, ($count + $limit - 1) / $limit) }]
  set cut    [expr { $count * ($groups / 2) / $groups }]
  set first  [lmap point [lrange $sorted 0 [expr { $cut - 1 }]] { lindex $point 0 }]
  set second [lmap point [lrange $sorted $cut end] { lindex $point 0 }]
  return [concat [split_pins $first $limit $span] [split_pins $second $limit $span]]
}

proc group_centre { pins } {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $pins] }] [expr { $sum_y / [llength $pins] }]]
}

set gates [concat [dict get [clock_sinks $dsp_net] gates] [dict get [clock_sinks $host_net] gates]]
set gate_master [[ord::get_db] findMaster $::env(TOP_GATE_MASTER)]
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks  {}
  foreach pin [$output getITerms] {
    if { ![$pin isOutputSignal] } {
      lappend sinks $pin
    }
  }
  set groups [split_pins $sinks $::env(TOP_GATE_SINKS) $::env(TOP_LEAF_CLUSTER_UM)]
  set base   [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
  $gate swapMaster $gate_master
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master ${base}_clone_$index]
    foreach name { CLK ENA SE } {
      [$clone findITerm $name] connect [[$gate findITerm $name] getNet]
    }
    set net [odb::dbNet_create $block ${base}_clone_${index}_clock]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    $clone setLocation {*}[group_centre $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
detailed_placement
utl::info FLW 155 "[llength $gates] clock gates, $clones clones added"

# ==============================================================================
# Macro clock pins off the tree
# ==============================================================================

# The tree builder would put the lanes and SRAMs on a macro tree of their
# own, which clocked SRAMs ahead of the flops and lanes behind them. Their
# clock pins come off the clk_dsp net here and are tapped from the register
# tree once it is built, each at the arrival its schedule asks for.
set macro_pins {}
foreach pin [$dsp_net getITerms] {
  if { [[[$pin getInst] getMaster] isBlock] } {
    lappend macro_pins $pin
  }
}
set lane_pins {}
set sram_pins {}
foreach pin $macro_pins {
  if { [[[$pin getInst] getMaster] getName] eq "cpr_lane" } {
    lappend lane_pins $pin
  } else {
    lappend sram_pins $pin
  }
  $pin disconnect
}
if { [llength $lane_pins] != 8 || [llength $sram_pins] != 20 } {
  utl::error FLW 150 "[llength $lane_pins] lane and [llength $sram_pins] SRAM clock pins on [$dsp_net getName]"
}
utl::info FLW 151 "[llength $lane_pins] lane and [llength $sram_pins] SRAM clock pins held off the tree"

# ==============================================================================
# Leaf buffers for the free registers
# ==============================================================================

# The free registers are grouped like the gates' registers, each group
# behind a TOP_LEAF_BUFFER, whose delay at SS is near the gate's. Clones and
# leaf buffers then stand as equal sinks of one tree.
set leaf_master [[ord::get_db] findMaster $::env(TOP_LEAF_BUFFER)]
foreach net [list $dsp_net $host_net] label { dsp host } {
  set free {}
  foreach pin [$net getITerms] {
    if { ![$pin isOutputSignal] && [regexp {^(SDFH|DFF)} [[[$pin getInst] getMaster] getName]] } {
      lappend free $pin
    }
  }
  set index 0
  foreach group [split_pins $free $::env(TOP_GATE_SINKS) $::env(TOP_LEAF_CLUSTER_UM)] {
    set name   clkleaf_${label}_$index
    set buffer [odb::dbInst_create $block $leaf_master $name]
    $buffer setLocation {*}[group_centre $group]
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block ${name}_clock]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    foreach pin $group {
      $pin disconnect
      $pin connect $leaf_net
    }
    incr index
  }
  utl::info FLW 156 "[$net getName]: [llength $free] free registers behind $index leaf buffers"
}
detailed_placement

# ==============================================================================
# Tree
# ==============================================================================

# Left to itself, the builder put the gates on a macro tree of their own
# (clusters of 4 over 279 um), built a tree below each clone and delayed
# every branch to the latest clone's registers: 15 delay buffers (306 ps)
# on the free registers' trunk. Built on the muxes' nets alone, it builds
# nothing below the clones and leaf buffers and adds no delay buffers.
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets                     [list [$dsp_net getName] [$host_net getName]] \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -buf_list                     $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -obstruction_aware \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_pin { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
}

# ==============================================================================
# Branch balance
# ==============================================================================

# The H-tree balances only down to its last regions. Around the macros its
# last nets run long, and the groups came out up to 155 ps apart at SS. A
# branch whose groups all lead the latest group's mean by at least
# TOP_SKEW_BUFFER_DELAY gets a chain of TOP_SKEW_BUFFER at its input, at the
# highest level where that holds, so that few buffers serve many groups.
proc latest_below { pin means } {
  set inst [$pin getInst]
  if { [dict exists $means [$inst getName]] } {
    return [dict get $means [$inst getName]]
  }
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    return -1
  }
  set latest -1
  foreach load [[$output getNet] getITerms] {
    if { ![$load isOutputSignal] } {
      set latest [expr { max($latest, [latest_below $load $means]) }]
    }
  }
  return $latest
}

proc pad_branches { net means target } {
  global block
  set master [[ord::get_db] findMaster $::env(TOP_SKEW_BUFFER)]
  set added  0
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      continue
    }
    set latest [latest_below $pin $means]
    if { $latest < 0 } {
      continue
    }
    set count [expr { int(($target - $latest) / $::env(TOP_SKEW_BUFFER_DELAY)) }]
    if { $count < 1 } {
      if { ![dict exists $means [[$pin getInst] getName]] } {
        incr added [pad_branches [[[$pin getInst] findITerm Y] getNet] $means $target]
      }
      continue
    }
    lassign [pin_centre $pin] x y
    $pin disconnect
    set feed $net
    for { set index 0 } { $index < $count } { incr index } {
      set name   clkpad_[incr ::pad_index]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set padded [odb::dbNet_create $block ${name}_clock]
      $padded setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $padded
      set feed $padded
    }
    $pin connect $feed
    incr added $count
  }
  return $added
}

proc group_means { net } {
  set sums [dict create]
  foreach inst [dict get [clock_sinks $net] flops] {
    set pin    [$inst findITerm CLK]
    set driver [[driver_pin [$pin getNet]] getInst]
    dict lappend sums [$driver getName] [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
  }
  set means [dict create]
  dict for {name arrivals} $sums {
    dict set means $name [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }
  return $means
}

set means  [group_means $dsp_net]
set latest [tcl::mathfunc::max {*}[dict values $means]]

# ==============================================================================
# Taps for lanes and SRAMs
# ==============================================================================

proc sta_pin { pin } {
  return [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

proc pin_arrival { pin } {
  return [get_property [sta_pin $pin] arrival_max_rise]
}

# Input pins on the clk_dsp tree's own nets, each with its net, place and
# arrival. Leaf and tap nets are left out, since a tap there delays the
# registers or macro pin behind it.
proc tap_points { root } {
  set points {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        continue
      }
      set inst [$pin getInst]
      if { [regexp {^clk(tap|feed|macropad)_} [$inst getName]] } {
        continue
      }
      lappend points [list $net {*}[pin_centre $pin] [pin_arrival $pin]]
      if { [string match clkleaf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [$inst findITerm Y]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
  return $points
}

# A tap starts with a feed buffer on the tree pin it is aimed at, so that
# the tree sees one buffer input and no new wire. Its guess is the pin's
# arrival, a fixed delay for the tap's cells and 0.25 ps/um of wire to the
# macro pin. A late tap can only move and an early one is padded, so a
# late guess costs three times an early one.
set tap_delay_per_um 0.25

proc best_point { points x y target } {
  global tap_delay_per_um
  set best {}
  set best_cost 1e30
  foreach point $points {
    lassign $point net px py arrival
    set distance [microns [expr { abs($x - $px) + abs($y - $py) }]]
    set error    [expr { $arrival + $tap_delay_per_um * $distance - $target }]
    set cost     [expr { ($error > 0 ? 3.0 * $error : -$error) + 0.05 * $distance }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best      $point
    }
  }
  return $best
}

proc add_buffer { master name x y input } {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

# For each macro clock pin, a tap buffer beside the pin and its feed
# buffer on the chosen tree pin
proc tap_sinks { pins master_name target delay } {
  global dsp_net
  set master [[ord::get_db] findMaster $master_name]
  set feed   [[ord::get_db] findMaster $::env(TOP_SKEW_BUFFER)]
  set points [tap_points $dsp_net]
  set heads  {}
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    lassign [best_point $points $x $y [expr { $target - $delay }]] net px py
    set name   [regsub -all {[^A-Za-z0-9_]} [string map {u_ ""} "[[$pin getInst] getName]_[[$pin getMTerm] getName]"] _]
    set head   [add_buffer $feed clkfeed_$name $px $py $net]
    set buffer [add_buffer $master clktap_$name $x $y [[$head findITerm Y] getNet]]
    $pin connect [[$buffer findITerm Y] getNet]
    lappend heads $head
  }
  return $heads
}

# Pads between the tree and a tap's first cell, at that cell's place
proc pad_tap { head count } {
  set master [[ord::get_db] findMaster $::env(TOP_SKEW_BUFFER)]
  set input  [$head findITerm A]
  set feed   [$input getNet]
  $input disconnect
  for { set index 0 } { $index < $count } { incr index } {
    set buffer [add_buffer $master clkmacropad_[incr ::macro_pad_index] {*}[$head getLocation] $feed]
    if { $index == 0 } {
      set first $buffer
    }
    set feed [[$buffer findITerm Y] getNet]
  }
  $input connect $feed
  return $first
}

# Up to count pads off the front of a tap's chain; returns the new head and
# the number removed
proc unpad_tap { head count } {
  set removed 0
  while { $removed < $count && [string match clkmacropad_* [$head getName]] } {
    set feed   [[$head findITerm A] getNet]
    set output [[$head findITerm Y] getNet]
    foreach pin [$output getITerms] {
      if { ![$pin isOutputSignal] } {
        set next $pin
      }
    }
    $next disconnect
    $next connect $feed
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output
    set head [$next getInst]
    incr removed
  }
  return [list $head $removed]
}

# A tap's cells ahead of its tap buffer, from its first
proc tap_chain { head } {
  set chain {}
  while { ![string match clktap_* [$head getName]] } {
    lappend chain $head
    foreach pin [[[$head findITerm Y] getNet] getITerms] {
      if { ![$pin isOutputSignal] } {
        set head [$pin getInst]
      }
    }
  }
  return $chain
}

proc sink_arrivals { pins } {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [pin_arrival $pin]
  }
  return $arrivals
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / max(1, [llength $values]) }]
}

proc report_sinks { label pins } {
  set arrivals [sink_arrivals $pins]
  utl::info FLW 154 [format "%-10s %4d pins, arrival %.1f / %.1f / %.1f ps" $label [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set top_flops {}
foreach inst [dict get [clock_sinks $dsp_net] flops] {
  lappend top_flops [$inst findITerm CLK]
}
report_sinks "tree alone" $top_flops
set lane_target [expr { $latest - $::env(TOP_LANE_INSERTION_SLOW) }]
set sram_target [expr { $latest - $::env(TOP_SRAM_LEAD) }]
utl::info FLW 152 [format "latest group mean %.1f ps: lane pins aimed at %.1f, SRAM pins at %.1f" \
  $latest $lane_target $sram_target]

# A BUFx4 takes 57 to 72 ps at SS to drive an SRAM clock pin, against
# 23 to 36 ps for a lane's BUFx16f, and the feed buffer about 25 ps.
set lane_heads [tap_sinks $lane_pins $::env(TOP_LANE_TAP_BUFFER) $lane_target 55.0]
set sram_heads [tap_sinks $sram_pins $::env(TOP_SRAM_TAP_BUFFER) $sram_target 90.0]
detailed_placement
estimate_parasitics -placement

# ==============================================================================
# Branch padding
# ==============================================================================

# A branch is padded at the highest level where all its groups lead, which
# leaves the earlier groups inside it behind, so padding is measured and
# repeated against the latest group's mean. It follows the taps so that it
# sees their feed buffers on the tree.
set means     [group_means $dsp_net]
set latest    [tcl::mathfunc::max {*}[dict values $means]]
set pad_index 0
for { set pass 1 } { $pass <= 5 } { incr pass } {
  set padded [pad_branches $dsp_net $means $latest]
  detailed_placement
  estimate_parasitics -placement
  set means [group_means $dsp_net]
  utl::info FLW 157 [format "pass %d: %d leaf groups, aimed at %.1f ps, %d buffers added, group means %.1f to %.1f ps" \
    $pass [dict size $means] $latest $padded [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
  if { $padded == 0 } {
    break
  }
}

# ==============================================================================
# Tap passes
# ==============================================================================

# Each pass takes the targets from the flops' mean as it then stands. A
# pin at least half a pad early gets pads ahead of its tap. One more than
# 15 ps late moves its feed and pads to an earlier tree pin, aimed with the
# delay measured from the feed's input to the macro pin, less half a pad,
# since a pin that lands early can be padded and one that lands late can
# only move again. A late pin with pads loses pads before it moves. The
# last two passes only pad or unpad. With moves in passes 2 to 5 alone, one
# SRAM pin ended 46 ps late (runs/top_cts_trunk.rst), so moves go on to
# pass 8.
set macro_pad_index 0
set macro_pins [concat $lane_pins $sram_pins]
set heads      [concat $lane_heads $sram_heads]
for { set pass 2 } { $pass <= 10 } { incr pass } {
  set flop_mean [mean [sink_arrivals $top_flops]]
  set targets   [concat [lrepeat 8 [expr { $flop_mean - $::env(TOP_LANE_INSERTION_SLOW) }]] \
                        [lrepeat 20 [expr { $flop_mean - $::env(TOP_SRAM_LEAD) }]]]
  set points    [tap_points $dsp_net]
  set padded    0
  set unpadded  0
  set moved     0
  set new_heads {}
  foreach pin $macro_pins head $heads target $targets {
    set arrival [pin_arrival $pin]
    set early   [expr { $target - $arrival }]
    set late    [expr { -$early }]
    if { $early >= $::env(TOP_SKEW_BUFFER_DELAY) / 2.0 } {
      set count [expr { int($early / $::env(TOP_SKEW_BUFFER_DELAY) + 0.5) }]
      set head  [pad_tap $head $count]
      incr padded $count
    } elseif { $late >= $::env(TOP_SKEW_BUFFER_DELAY) / 2.0 && [string match clkmacropad_* [$head getName]] } {
      lassign [unpad_tap $head [expr { int($late / $::env(TOP_SKEW_BUFFER_DELAY) + 0.5) }]] head count
      incr unpadded $count
    } elseif { $late > 15.0 && $pass <= 8 } {
      set input [$head findITerm A]
      lassign [pin_centre $input] hx hy
      lassign [pin_centre $pin] x y
      set fixed [expr { $arrival - [pin_arrival $input] - $tap_delay_per_um * [microns [expr { abs($x - $hx) + abs($y - $hy) }]] }]
      set aim   [expr { $target - $fixed - $::env(TOP_SKEW_BUFFER_DELAY) / 2.0 }]
      lassign [best_point $points $x $y $aim] net px py
      $input disconnect
      $input connect $net
      foreach cell [tap_chain $head] {
        $cell setLocation $px $py
      }
      incr moved
    }
    lappend new_heads $head
  }
  set heads $new_heads
  utl::info FLW 153 [format "pass %d: top flops' mean %.1f ps, %d pads added, %d removed, %d taps moved" \
    $pass $flop_mean $padded $unpadded $moved]
  if { $padded + $unpadded + $moved == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# ==============================================================================
# Constraints on the built tree
# ==============================================================================

# Port budgets now count from the registers' mean arrival, which the
# constraints take from the built tree once the flag is set.
set ::clock_tree_built 1
estimate_parasitics -placement
read_top_constraints

report_sinks "top flops" $top_flops
report_sinks "lane pins" $lane_pins
report_sinks "SRAM pins" $sram_pins

# ==============================================================================
# hclk balance for shift
# ==============================================================================

# In shift both muxes pass scan_clk, and the hclk tree, much shorter than
# the clk_dsp tree, launches into the clk_dsp registers on the chains that
# cross. A chain of TOP_HCLK_DELAY_BUFFER ahead of hclk_mux_buffer brings
# the hclk registers' mean arrival to within TOP_HCLK_BALANCE_TOLERANCE of
# the clk_dsp registers' at SS.
# Arrivals count from each mux's output, since in shift both muxes take
# scan_clk from one net and the ports' own wires play no part.

set host_flops {}
foreach inst [dict get [clock_sinks $host_net] flops] {
  lappend host_flops [$inst findITerm CLK]
}
set hclk_master [[ord::get_db] findMaster $::env(TOP_HCLK_DELAY_BUFFER)]
set hclk_root   [[$block findInst hclk_mux_buffer] findITerm A]
set hclk_target [expr { [mean [sink_arrivals $top_flops]] - [pin_arrival [mux_pin clk_dsp]] }]
set hclk_chain  0
while { 1 } {
  set host [expr { [mean [sink_arrivals $host_flops]] - [pin_arrival [mux_pin hclk]] }]
  if { $host >= $hclk_target - $::env(TOP_HCLK_BALANCE_TOLERANCE) } {
    break
  }
  if { $hclk_chain >= $::env(TOP_HCLK_DELAY_LIMIT) } {
    utl::error FLW 148 [format "hclk registers at %.1f ps after %d delay buffers, target %.1f ps" \
      $host $hclk_chain $hclk_target]
  }
  set buffer [add_buffer $hclk_master hclk_delay_$hclk_chain {*}[[$hclk_root getInst] getLocation] \
                [$hclk_root getNet]]
  $hclk_root disconnect
  $hclk_root connect [[$buffer findITerm Y] getNet]
  set hclk_root [$buffer findITerm A]
  incr hclk_chain
}
utl::info FLW 149 [format "hclk registers at %.1f ps after %d delay buffers, clk_dsp registers at %.1f ps (SS)" \
  $host $hclk_chain $hclk_target]

# The chain is measured behind the mux, where the func session times it,
# and then moves to the mux's scan_clk input, so that it delays shift alone.
# Behind the mux it also held back hclk in func: its registers sat 702 ps
# behind the hclk port at SS, against 600 ps (runs/input_scale.rst).
proc reaches_port { net port depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  if { $depth == 0 || $driver eq "NULL" } {
    return 0
  }
  foreach pin [[$driver getInst] getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] ne "NULL" && [reaches_port [$pin getNet] $port [expr { $depth - 1 }]] } {
      return 1
    }
  }
  return 0
}

if { $hclk_chain > 0 } {
  set mux_net   [$hclk_root getNet]
  set mux       [[$mux_net getFirstOutput] getInst]
  set mux_input [[$block findInst hclk_mux_buffer] findITerm A]
  set chain_out [$mux_input getNet]
  set scan_pin  ""
  foreach pin [$mux getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] ne "NULL" && [reaches_port [$pin getNet] scan_clk 4] } {
      set scan_pin $pin
    }
  }
  if { $scan_pin eq "" } {
    utl::error FLW 147 "no input of [$mux getName] reaches scan_clk"
  }
  set scan_net [$scan_pin getNet]
  $mux_input disconnect
  $mux_input connect $mux_net
  $hclk_root disconnect
  $hclk_root connect $scan_net
  $scan_pin disconnect
  $scan_pin connect $chain_out
  utl::info FLW 146 "$hclk_chain delay buffers moved to [$mux getName]/[[$scan_pin getMTerm] getName], the scan_clk input"
}

# On its new input the chain also carries scan_clk's longer wire to the
# hclk mux, so it is trimmed against the two means as shift times them:
# scan_clk as a clock of its own, with both muxes held on it.
proc shift_offset { host_flops top_flops } {
  set_case_analysis 1 [get_ports scan_mode]
  create_clock -name shift_balance -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks shift_balance]
  set offset [expr { [mean [sink_arrivals $host_flops]] - [mean [sink_arrivals $top_flops]] }]
  delete_clock [get_clocks shift_balance]
  set_case_analysis 0 [get_ports scan_mode]
  return $offset
}

if { $hclk_chain > 0 } {
  set head_pin $hclk_root
  for { set round 0 } { $round < 4 } { incr round } {
    set offset [shift_offset $host_flops $top_flops]
    set steps  [expr { int(round($offset / $::env(TOP_HCLK_DELAY_STEP))) }]
    utl::info FLW 145 [format "shift: hclk registers %+.1f ps from the clk_dsp registers' mean, %d delay buffers" \
      $offset $hclk_chain]
    if { abs($offset) <= $::env(TOP_HCLK_BALANCE_TOLERANCE) || $steps == 0 } {
      break
    }
    if { $steps > 0 } {
      for { set k 0 } { $k < $steps && $hclk_chain > 1 } { incr k } {
        set head    [$head_pin getInst]
        set feed    [$head_pin getNet]
        set output  [[$head findITerm Y] getNet]
        foreach pin [$output getITerms] {
          if { [$pin isInputSignal] } {
            set next $pin
          }
        }
        $head_pin disconnect
        $next disconnect
        $next connect $feed
        odb::dbInst_destroy $head
        odb::dbNet_destroy $output
        set head_pin $next
        incr hclk_chain -1
      }
    } else {
      for { set k 0 } { $k < -$steps } { incr k } {
        set feed   [$head_pin getNet]
        set buffer [add_buffer $hclk_master hclk_delay_$hclk_chain {*}[[$head_pin getInst] getLocation] $feed]
        $head_pin disconnect
        $head_pin connect [[$buffer findITerm Y] getNet]
        set head_pin [$buffer findITerm A]
        incr hclk_chain
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement
report_sinks "hclk flops" $host_flops

# ==============================================================================
# Repair
# ==============================================================================

# Each gate's enable and test enable now fan out to all its clones across
# the unit: one NAND2 drove 49 clone enables at 699 ps of slew, 151 ps short
# of setup. Slew and load are repaired first, with scan_en freed at its
# shift-mode delay so that its net is buffered too.
set enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $enable
set_input_delay {*}[at_mean_arrival clk_dsp] -min 30 $enable
repair_design -slew_margin $::env(TOP_REPAIR_SLEW_MARGIN) -cap_margin $::env(TOP_REPAIR_SLEW_MARGIN)
set_case_analysis 0 $enable
detailed_placement
estimate_parasitics -placement

# The clock gates' enables from the ports are checked at the gates, ahead of
# the registers' mean arrival by their gated branch; repair can't close
# them, so it gets a bounded number of passes.
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -max_passes $::env(TOP_SETUP_PASSES) -verbose

repair_hold slow w

# ==============================================================================
# Outcome
# ==============================================================================

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# The mux buffers end up a row off the muxes but in the muxes' orientation,
# so clk_dsp_mux_buffer sat with its rails on the other supply
# (runs/input_scale.rst). Each takes its row's.
foreach buffer { clk_dsp_mux_buffer hclk_mux_buffer } {
  set inst [$block findInst $buffer]
  set y    [lindex [$inst getLocation] 1]
  foreach row [$block getRows] {
    if { [[$row getBBox] yMin] == $y } {
      $inst setPlacementStatus PLACED
      $inst setOrient [$row getOrient]
      $inst setLocation [lindex [$inst getLocation] 0] $y
      $inst setPlacementStatus FIRM
      break
    }
  }
}

global_connect
write_db $::env(STAGE_OUTPUT)
