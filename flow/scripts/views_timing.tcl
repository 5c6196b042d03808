# -----------------------------------------------------------------------------
# views_timing.tcl: worst slacks of a level under one constraint file
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file dirname [info script]]/views_session.tcl

open_views_session
read_views_constraints $::env(VIEWS_SDC)

# Worst setup and hold slack, then each port's, which shows a port delay
# that moved even where it sets no worst path. An input that drives no pin
# starts no path: its slack is the timer's leftover (INF under a reference
# pin, less the arrival without one), so it is listed apart.
set summary [open $::env(VIEWS_OUTPUT) w]
puts $summary [format "%-40s %s" setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-40s %s" hold_ps  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set ports    0
set unloaded 0
set block    [ord::get_db_block]
foreach port [get_ports *] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if { [get_property $port direction] eq "input" && ($net eq "NULL" || [llength [$net getITerms]] == 0) } {
    puts $summary [format "%-40s" "unloaded [get_full_name $port]"]
    incr unloaded
    continue
  }
  puts $summary [format "%-40s %s %s" "port [get_full_name $port]" \
    [get_property $port slack_max] [get_property $port slack_min]]
  incr ports
}
close $summary
utl::info FLW 425 "[file tail $::env(VIEWS_SDC)]: $ports ports timed, $unloaded inputs drive no pin"
