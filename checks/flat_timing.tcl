# -----------------------------------------------------------------------------
# flat_timing.tcl: top and eight lanes timed flat, one mode and corner
# -----------------------------------------------------------------------------

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set name    ${mode}_$corner
file mkdir $reports

proc fail { message } {
  puts "error: $message"
  exit 1
}

# Warnings while reading a view or the constraints stop the session: an
# object that matches nothing leaves its constraint out without an error.
proc quietly { label script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if { $failed } {
    fail "$label: $message"
  }
  set warnings [regexp -all -inline -line {^Warning \d+:.*} $log]
  if { [llength $warnings] > 0 } {
    fail "$label: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# ==============================================================================
# Libraries and netlists
# ==============================================================================

# The kit's timing groups on output ports draw warning 1212 by the hundred,
# as in every flow stage; they carry no arc that these cells use.
suppress_msg 1212
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
if { [llength [get_lib_cells -quiet */cpr_lane]] > 0 } {
  fail "a Liberty view of cpr_lane is loaded; the lane must be linked from its netlist"
}

quietly "reading the netlists" {
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design cpr_top
}

set lane_names {}
for { set k 0 } { $k < 8 } { incr k } {
  set cell [get_cells -quiet u_lane_$k]
  if { [llength $cell] != 1 } {
    fail "no instance u_lane_$k"
  }
  if { [get_property $cell ref_name] ne "cpr_lane" || ![get_property $cell is_hierarchical] } {
    fail "u_lane_$k is not a hierarchical cpr_lane"
  }
  lappend lane_names u_lane_$k
}

# ==============================================================================
# Parasitics
# ==============================================================================

# A SPEF of a flat layout whose names hold slashes declares another divider;
# the names are read with it and everything else with the slash. Any warning
# means names that did not match, except warning 1655 on a lane port that the
# top leaves open. That one comes only from a lane SPEF that still holds its
# port nets, in a run without the top's parasitics, and costs nothing.
proc read_parasitics { spef args } {
  if { ![regexp -line {^\*DIVIDER\s+(\S)} [read [set channel [open $spef]] 4096] -> divider] } {
    close $channel
    fail "$spef has no DIVIDER line in its header"
  }
  close $channel
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set failed [catch { read_spef {*}$args $spef } message]
  set log [sta::redirect_string_end]
  sta::set_path_divider /
  if { $failed } {
    fail "reading $spef: $message"
  }
  set others [regexp -all -inline -line {^Warning (?!1655:).*} $log]
  if { [llength $others] > 0 } {
    fail "reading $spef $args: [llength $others] warnings, the first: [lindex $others 0]"
  }
}

# The top's SPEF comes with every lane port net joined to the top net on its
# pin, and the lane's without its port nets. sta keeps one network for a flat
# net and a read at the top level replaces it whole, so a lane segment read
# with -path would be lost at the second read below.
if { $::env(FLAT_TOP_SPEF) ne "none" } {
  read_parasitics $::env(FLAT_TOP_SPEF)
}
if { $::env(FLAT_LANE_SPEF) ne "none" } {
  foreach lane $lane_names {
    read_parasitics $::env(FLAT_LANE_SPEF) -path $lane
  }
}

# Lane ports that the top leaves open
set open_ports 0
foreach pin [get_pins u_lane_*/*] {
  if { [$pin net] eq "NULL" } {
    incr open_ports
  }
}

# ==============================================================================
# Constraints
# ==============================================================================

# The built tree gives the port budgets their reference register, as in the
# flow after clock tree synthesis.
set ::clock_tree_built 1
set here [pwd]
cd $::env(PROJECT_ROOT)
quietly "reading $::env(FLAT_SDC)" {
  source $::env(FLAT_SDC)
}
cd $here

# Registers of each clock
# The lists are taken as soon as the constraints are read, and only to
# cross-check the clock groups below, which come from the clock muxes.
set clocked [dict create]
foreach clock [all_clocks] {
  dict set clocked [get_name $clock] [all_registers -clock $clock -edge_triggered -clock_pins]
}
if { [llength [get_lib_cells -quiet */fakeregfile_128x64]] != 1 } {
  fail "the SRAM's Liberty cell is missing, so its 10% derate can't apply"
}

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load that the SDC sets after the parasitics is timed wrongly until the
# top's parasitics are read again.
if { $::env(FLAT_TOP_SPEF) ne "none" } {
  read_parasitics $::env(FLAT_TOP_SPEF)
}

# Every driver must reach all its loads through its net's parasitics. A net
# across a lane boundary that lost one level's segment leaves its driver
# without a network or with loads beyond its reach. Drivers of no load, such
# as the clock load cells and unused SRAM outputs, have no net to annotate.
if { $::env(FLAT_TOP_SPEF) ne "none" && $::env(FLAT_LANE_SPEF) ne "none" } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set part ""
  set missing {}
  set partial {}
  foreach line [split $annotation \n] {
    if { [regexp {^Found \d+ (partially )?unannotated drivers} $line -> part] } {
      continue
    }
    if { ![regexp {^ (\S+)$} $line -> pin_name] } {
      continue
    }
    if { $part ne "" } {
      lappend partial $pin_name
      continue
    }
    set pin [sta::find_pin $pin_name]
    if { $pin eq "NULL" } {
      lappend missing $pin_name
      continue
    }
    set net [$pin net]
    if { $net eq "NULL" && [$pin is_top_level_port] } {
      set net [[$pin term] net]
    }
    if { $net ne "NULL" && [llength [sta::net_load_pins $net]] > 0 } {
      lappend missing $pin_name
    }
  }
  if { [llength $missing] + [llength $partial] > 0 } {
    set file [open $reports/$name.annotation.rpt w]
    puts $file $annotation
    close $file
    fail "[llength $missing] drivers of loads without parasitics and [llength $partial] that reach\
      only part of their loads, the first [lindex [concat $missing $partial] 0];\
      see $reports/$name.annotation.rpt"
  }
}

# ==============================================================================
# Slack
# ==============================================================================

proc in_ps { value } {
  return [format %.1f [sta::time_sta_ui $value]]
}

set summary [open $reports/$name.summary w]
puts $summary "mode            $mode"
puts $summary "corner          $corner"
puts $summary "setup_wns_ps    [in_ps [sta::worst_slack_cmd max]]"
puts $summary "setup_tns_ps    [in_ps [sta::total_negative_slack_cmd max]]"
puts $summary "hold_wns_ps     [in_ps [sta::worst_slack_cmd min]]"
puts $summary "hold_tns_ps     [in_ps [sta::total_negative_slack_cmd min]]"
puts $summary "open_lane_ports $open_ports"

# Worst slack at register inputs, by the level that holds the register
proc level_of { pin_name } {
  if { [regexp {^(u_lane_\d+)/} $pin_name -> lane] } {
    return lanes
  }
  return top
}

array set worst { setup,top {} setup,lanes {} hold,top {} hold,lanes {} }
set ends(top)   [all_outputs]
set ends(lanes) {}
foreach pin [all_registers -data_pins] {
  set level [level_of [get_full_name $pin]]
  lappend ends($level) $pin
  foreach { check property } { setup slack_max hold slack_min } {
    set slack [get_property $pin $property]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      continue
    }
    if { $worst($check,$level) eq "" || $slack < $worst($check,$level) } {
      set worst($check,$level) $slack
    }
  }
}
set top_starts [all_inputs]
foreach pin [all_registers -clock_pins] {
  if { [level_of [get_full_name $pin]] eq "top" } {
    lappend top_starts $pin
  }
}
foreach key { setup,top setup,lanes hold,top hold,lanes } {
  if { $worst($key) eq "" } {
    fail "no timed register input for [split $key ,]"
  }
  puts $summary [format "%-15s %.1f" [string map {, _} $key]_ps $worst($key)]
}

# ==============================================================================
# Paths across a lane boundary
# ==============================================================================

# One search for each kind of crossing. A direct hop between lanes crosses
# both boundaries on one wire, which two -through lists in a row would miss,
# so lane to lane paths are those out of a lane that end in one. A path end
# lives only until the next search, so each is reported when found.
set lane_inputs  [get_pins -quiet u_lane_*/* -filter "direction == input"]
set lane_outputs [get_pins -quiet u_lane_*/* -filter "direction == output"]
if { [llength $lane_inputs] == 0 || [llength $lane_outputs] == 0 } {
  fail "no pins on the lane instances"
}

proc place_of { pin_name } {
  if { [regexp {^u_lane_(\d+)/} $pin_name -> lane] } {
    return lane$lane
  }
  return top
}

set searched     $::env(FLAT_PATHS)
set path_reports {}
foreach { check delay } { setup max hold min } {
  foreach { kind limits } [list top_lane  [list -from $top_starts -through $lane_inputs] \
                                lane_top  [list -through $lane_outputs -to $ends(top)] \
                                lane_lane [list -through $lane_outputs -to $ends(lanes)]] {
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay {*}$limits -group_path_count $searched \
                        -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [[[$path_end path] start_path] pin]]
      set end   [get_full_name [$path_end pin]]
      set from  [place_of $start]
      set to    [place_of $end]
      set slack [sta::time_sta_ui [$path_end slack]]
      if { $found eq "" || $slack < [lindex $found 0] } {
        sta::redirect_string_begin
        sta::report_path_ends [list $path_end]
        set found [list $slack $from $to $start $end [sta::redirect_string_end]]
      }
    }
    if { $found eq "" } {
      puts $summary "crossing_${check}_$kind none"
      continue
    }
    lassign $found slack from to start end text
    puts $summary [format "crossing_%s_%s %.1f %s %s %s %s" $check $kind $slack $from $to $start $end]
    lappend path_reports "Worst $check path, [string map {_ " to "} $kind]\n$text"
  }
}

# ==============================================================================
# Clock arrivals
# ==============================================================================

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Pins at the far end of a pin's timing edges of the given roles
proc next_pins { pin roles } {
  set found [dict create]
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      set edge [$edges next]
      if { [$edge role] in $roles } {
        dict set found [$edge to_pin] 1
      }
    }
    $edges finish
  }
  return [dict keys $found]
}

# Output of the clock mux behind a port, past the port's buffers
proc mux_output { port } {
  set loads [next_pins [sta::find_pin $port] wire]
  set muxes {}
  for { set k 0 } { $k < [llength $loads] } { incr k } {
    set load [lindex $loads $k]
    set outputs [next_pins $load combinational]
    if { [string match BUF* [[[$load instance] cell] name]] } {
      foreach output $outputs {
        lappend loads {*}[next_pins $output wire]
      }
    } else {
      lappend muxes {*}$outputs
    }
  }
  set muxes [lsort -unique $muxes]
  if { [llength $muxes] != 1 } {
    fail "the $port port reaches [llength $muxes] cells past its buffers, not one clock mux"
  }
  return [lindex $muxes 0]
}

# Sinks in a clock root's fan-out, each branch up to its first sink
proc sinks_below { root sinks } {
  set found {}
  set todo  [list $root]
  set seen  [dict create $root 1]
  for { set k 0 } { $k < [llength $todo] } { incr k } {
    foreach load [next_pins [lindex $todo $k] wire] {
      if { [dict exists $sinks $load] } {
        lappend found $load
        continue
      }
      foreach output [next_pins $load combinational] {
        if { ![dict exists $seen $output] } {
          dict set seen $output 1
          lappend todo $output
        }
      }
    }
  }
  return $found
}

proc names { pins } {
  return [lsort [lmap pin $pins { get_full_name $pin }]]
}

# Sinks: flop clock pins and the SRAMs' rclk and wclk. The SRAMs' flat names
# hold slashes, so they are found by their cell.
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks $pin flop
}
set instances [sta::leaf_instance_iterator]
while { [$instances has_next] } {
  set inst [$instances next]
  if { [[$inst cell] name] eq "fakeregfile_128x64" } {
    foreach port { rclk wclk } {
      dict set sinks [$inst find_pin $port] sram
    }
  }
}
$instances finish

# Clock groups by the mux that each sink is behind, which holds in both
# modes. Each group is measured from the port of the clock that reaches it.
if { $mode eq "func" } {
  set source_clock { clk_dsp clk_dsp hclk hclk }
} else {
  set source_clock { clk_dsp scan_clk hclk scan_clk }
}
set groups [dict create top {} lanes {} srams {} hclk {}]
set reached [dict create]
foreach { mux clock } $source_clock {
  foreach pin [sinks_below [mux_output $mux] $sinks] {
    set pin_name [get_full_name $pin]
    if { $mux eq "hclk" } {
      if { [dict get $sinks $pin] eq "sram" || [regexp {^u_lane_\d+/} $pin_name] } {
        fail "the hclk tree reaches $pin_name"
      }
      set group hclk
    } elseif { [dict get $sinks $pin] eq "sram" } {
      set group srams
    } elseif { [regexp {^u_lane_\d+/} $pin_name] } {
      set group lanes
    } else {
      set group top
    }
    dict lappend groups $group $pin
    dict lappend reached $clock $pin
  }
}

set stray [dict size $sinks]
dict for { clock pins } $reached {
  incr stray -[llength $pins]
}
if { $stray != 0 } {
  fail "$stray sinks are behind neither clock mux"
}

# The clocks' register lists must name the same flops as the muxes' trees.
proc flop_names { pins } {
  global sinks
  set flops {}
  foreach pin $pins {
    if { [dict exists $sinks $pin] && [dict get $sinks $pin] eq "flop" } {
      lappend flops $pin
    }
  }
  return [names $flops]
}

foreach clock [lsort [dict keys $clocked]] {
  set listed [flop_names [dict get $clocked $clock]]
  set traced {}
  if { [dict exists $reached $clock] } {
    set traced [flop_names [dict get $reached $clock]]
  }
  if { $listed ne $traced } {
    fail "all_registers -clock $clock gives [llength $listed] flops, the tree behind its clock mux\
      [llength $traced]"
  }
}

# Insertion counts from the first input on each clock port's net, as in the
# flow's reports, so the constraints' driving cell is left out.
proc port_arrival { port } {
  set first 1e30
  foreach pin [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] {
    set first [expr { min($first, [arrival $pin]) }]
  }
  if { $first == 1e30 } {
    fail "nothing loads the $port port"
  }
  return $first
}

foreach clock [lsort -unique [dict values $source_clock]] {
  set origin($clock) [port_arrival $clock]
  puts $summary [format "clock_port_%s %.1f" $clock [expr { $origin($clock) - [arrival [sta::find_pin $clock]] }]]
}

set listing [open $reports/$name.clock.rpt w]
puts $listing [format "%-6s %-9s %8s  %s" Group Clock "Arrival" Sink]
foreach { group mux } { top clk_dsp lanes clk_dsp srams clk_dsp hclk hclk } {
  set clock [dict get $source_clock $mux]
  set pins  [dict get $groups $group]
  if { [llength $pins] == 0 } {
    fail "no sink in the $group group"
  }
  set values {}
  foreach pin $pins {
    lappend values [list [expr { [arrival $pin] - $origin($clock) }] [get_full_name $pin]]
  }
  set values [lsort -real -index 0 $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + [lindex $value 0] }]
    puts $listing [format "%-6s %-9s %8.1f  %s" $group $clock {*}$value]
  }
  puts $summary [format "clock_%s %s %d %.1f %.1f %.1f %s %s" $group $clock [llength $values] \
    [lindex $values 0 0] [expr { $sum / [llength $values] }] [lindex $values end 0] \
    [lindex $values 0 1] [lindex $values end 1]]
}
close $listing
close $summary

# ==============================================================================
# Reports
# ==============================================================================

sta::redirect_file_begin $reports/$name.timing.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach text $path_reports {
  puts "\n$text"
}
puts "\nWorst paths overall"
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
sta::redirect_file_end

puts "flat timing $name done"
