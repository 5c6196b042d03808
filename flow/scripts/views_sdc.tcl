# -----------------------------------------------------------------------------
# views_sdc.tcl: standalone constraints of one level, mode and corner
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file dirname [info script]]/views_session.tcl

set sdc    $::env(VIEWS_SDC)
set output $::env(VIEWS_OUTPUT)
set corner $::env(VIEWS_CORNER)
set label  [dict get { slow SS typical TT fast FF } $corner]

open_views_session
read_views_constraints $sdc

# ==============================================================================
# Mean arrivals
# ==============================================================================

# at_mean_arrival names the register nearest the mean, and the timer counts
# a port delay from that register's rising clock arrival: the late one for
# -max delays and the early one for -min, at inputs and outputs alike.
proc reference_arrivals { clock } {
  set words [at_mean_arrival $clock]
  if { ![dict exists $words -reference_pin] } {
    utl::error FLW 410 "$clock reaches no register through a built tree in $::env(VIEWS_DB)"
  }
  set pin   [dict get $words -reference_pin]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early]
       || abs($late) > 1e6 || abs($early) > 1e6 } {
    utl::error FLW 411 "no clock arrival at [get_full_name $pin]"
  }
  utl::info FLW 412 [format "%s: %s, %.3f ps late, %.3f ps early at %s" \
    $clock [get_full_name $pin] $late $early $::label]
  return [list [get_full_name $pin] $late $early]
}

# ==============================================================================
# Standalone copy
# ==============================================================================

set stream [open $sdc]
set lines  [split [read $stream] \n]
close $stream

set copy       {}
set clock      ""
set changed    0
set propagated 0
foreach line $lines {
  if { [regexp {^\s*source\s+(\S+)} $line -> file] } {
    if { $file ne "/opt/signoff/sdc.tcl" } {
      utl::error FLW 413 "$sdc sources $file, which the copy cannot resolve"
    }
    continue
  }
  if { [regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> clock] } {
    # at_mean_arrival propagates every clock once the tree is built; the
    # copy has to say so itself.
    if { !$propagated } {
      set names {}
      foreach each [all_clocks] {
        if { [get_property $each is_propagated] } {
          lappend names [get_name $each]
        }
      }
      if { [llength $names] > 0 } {
        lappend copy "# The tree is built, so the clocks are propagated." \
          "set_propagated_clock \[get_clocks {$names}\]" ""
      }
      set propagated 1
    }
    lassign [reference_arrivals $clock] pin late early
    lappend copy [format "# Port delays on %s count from its mean register arrival at %s" $clock $label] \
      [format "# (%s, %.3f ps late, %.3f ps early)." $pin $late $early]
    continue
  }
  if { [regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$outside\s+-(max|min)\s+([-0-9.]+)\s+(.*)$} \
        $line -> indent command side budget rest] } {
    if { $clock eq "" } {
      utl::error FLW 414 "$sdc: a port delay ahead of any at_mean_arrival"
    }
    set arrival [expr { $side eq "max" ? $late : $early }]
    if { $command eq "set_input_delay" } {
      set value [expr { $budget + $arrival }]
    } else {
      set value [expr { $budget - $arrival }]
    }
    lappend copy [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $side $value $rest]
    incr changed
    continue
  }
  if { [regexp {outside|at_mean_arrival|mean_clock_arrival|/opt/} $line] } {
    utl::error FLW 415 "$sdc: cannot resolve the line '$line'"
  }
  lappend copy $line
}
if { $changed == 0 } {
  utl::error FLW 416 "$sdc has no port delay from at_mean_arrival"
}

# The banner names the copy, and a note after it says where it came from.
set name   [file tail $output]
set prefix "# [file tail $sdc]:"
if { [string first $prefix [lindex $copy 1]] != 0 || [lindex $copy 2] ne [lindex $copy 0] } {
  utl::error FLW 417 "$sdc has no banner naming it"
}
lset copy 1 "# $name:[string range [lindex $copy 1] [string length $prefix] end], $label"
set copy [linsert $copy 3 \
  "" \
  "# Standalone copy of $sdc for $label, written by" \
  "# flow/scripts/views_sdc.tcl on [file tail $::env(VIEWS_DB)] with [file tail $::env(VIEWS_SPEF)]." \
  "# Each port delay counts from the clock's mean register arrival" \
  "# there, so the file holds for this corner alone."]

file mkdir [file dirname $output]
set stream [open $output w]
puts -nonewline $stream [join $copy \n]
close $stream
utl::info FLW 418 "$name: $changed port delays resolved"
