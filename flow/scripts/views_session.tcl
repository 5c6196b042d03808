# -----------------------------------------------------------------------------
# views_session.tcl: one corner's session on a level's database
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

foreach variable { VIEWS_DB VIEWS_SPEF VIEWS_LIBS } {
  foreach file $::env($variable) {
    if { ![file exists $file] } {
      utl::error FLW 420 "$variable: $file not found"
    }
  }
}

# Libraries of the session's corner only, then the database and its
# extraction, so that the port budgets count from the tree as extracted
proc open_views_session {} {
  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
  read_db $::env(VIEWS_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
}

# A warning while reading the SDC fails the session, as in every stage.
proc read_views_constraints { sdc } {
  if { ![file exists $sdc] } {
    utl::error FLW 421 "constraints $sdc not found"
  }
  utl::teeStringBegin
  set failed [catch { read_sdc $sdc } message]
  set log [utl::teeStringEnd]
  if { $failed } {
    utl::error FLW 422 "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*} $log]
  if { [llength $warnings] > 0 } {
    utl::error FLW 423 "[llength $warnings] STA warnings while reading $sdc, the first: [lindex $warnings 0]"
  }
}
