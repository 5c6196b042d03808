# -----------------------------------------------------------------------------
# views_readback.tcl: lane abstract, Liberty and netlist ports agree
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set design   $::env(DESIGN)
set lef      $::env(VIEWS_LEF)
set netlist  $::env(VIEWS_NETLIST)
set libs     $::env(VIEWS_LIBS)
set failures 0

foreach file [concat [list $lef $netlist] $libs] {
  if { ![file exists $file] } {
    utl::error FLW 400 "$file not found"
  }
}

proc mismatch { message } {
  global failures
  puts "mismatch  $message"
  incr failures
}

# Pins of a view against the netlist's ports, each a dict of bit name and
# direction; the first ten differences are shown.
proc compare_pins { label ports pins } {
  set found {}
  foreach name [lsort [dict keys $ports]] {
    if { ![dict exists $pins $name] } {
      lappend found "$label has no pin $name"
    } elseif { [dict get $pins $name] ne [dict get $ports $name] } {
      lappend found "$label pin $name is [dict get $pins $name], the netlist's port [dict get $ports $name]"
    }
  }
  foreach name [lsort [dict keys $pins]] {
    if { ![dict exists $ports $name] } {
      lappend found "$label pin $name is no port of the netlist"
    }
  }
  foreach message [lrange $found 0 9] {
    mismatch $message
  }
  if { [llength $found] > 10 } {
    puts "mismatch  $label: [expr { [llength $found] - 10 }] more"
    incr ::failures [expr { [llength $found] - 10 }]
  }
}

# ==============================================================================
# Netlist ports
# ==============================================================================

set stream [open $netlist]
set text   [read $stream]
close $stream
if { ![regexp -indices "(?n)^module $design\\s*\\(" $text start] } {
  utl::error FLW 401 "$netlist holds no module $design"
}
set start  [lindex $start 0]
set finish [string first "\nendmodule" $text $start]
set close  [string first ");" $text $start]
if { $finish < 0 || $close < 0 || $close > $finish } {
  utl::error FLW 401 "$netlist: module $design is cut short"
}
set header [string range $text [string first ( $text $start]+1 $close-1]
set body   [string range $text $close $finish]
set ports {}
foreach { line direction range names } [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);} $body] {
  foreach name [split [string map { " " "" } $names] ,] {
    if { $range eq "" } {
      dict set ports $name $direction
      continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> high low
    set step [expr { $high >= $low ? -1 : 1 }]
    for { set bit $high } { 1 } { incr bit $step } {
      dict set ports "$name\[$bit\]" $direction
      if { $bit == $low } {
        break
      }
    }
  }
}
set listed [llength [split [string map { " " "" "\n" "" } $header] ,]]
set declared [llength [lsort -unique [lmap name [dict keys $ports] { regsub {\[\d+\]$} $name "" }]]]
if { $declared == 0 || $declared != $listed } {
  utl::error FLW 402 "$netlist: $listed ports in the header of $design, $declared declared"
}
puts [format "netlist   %-48s %4d port bits" [file tail $netlist] [dict size $ports]]

# ==============================================================================
# Abstract
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef -library $lef
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getName] eq $design } {
      lappend masters $master
    }
  }
}
if { [llength $masters] != 1 } {
  utl::error FLW 403 "$lef defines $design [llength $masters] times"
}
set master [lindex $masters 0]
if { ![$master isBlock] } {
  mismatch "$lef: $design is of class [$master getType], not BLOCK"
}

set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set use [$mterm getSigType]
  if { $use in { POWER GROUND } } {
    dict set supplies [$mterm getName] $use
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
compare_pins "abstract [file tail $lef]" $ports $lef_pins
if { [lsort [dict values $supplies]] ne [list GROUND POWER] } {
  mismatch "abstract [file tail $lef] has supply pins {$supplies}, not one POWER and one GROUND"
}
puts [format "abstract  %-48s %4d signal pins, supplies %s" [file tail $lef] \
  [dict size $lef_pins] [lsort [dict keys $supplies]]]

# ==============================================================================
# Liberty
# ==============================================================================

# The models list the supply ports as plain inputs, which the netlist leaves
# out; they must be the abstract's supply pins and no other.
foreach lib $libs {
  set stream [open $lib]
  set head   [read $stream 4096]
  close $stream
  if { ![regexp {library\s*\(\s*"?([^")\s]+)} $head -> library] } {
    utl::error FLW 405 "$lib has no library header"
  }
  utl::teeStringBegin
  read_liberty $lib
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*} [utl::teeStringEnd]]
  if { [llength $warnings] > 0 } {
    mismatch "[file tail $lib]: [llength $warnings] warnings while reading, the first: [lindex $warnings 0]"
  }
  set cells [get_lib_cells -quiet $library/*]
  if { [llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design } {
    mismatch "[file tail $lib]: cells {[lmap cell $cells { get_name $cell }]}, not $design alone"
    continue
  }
  set lib_pins   {}
  set lib_supply {}
  foreach pin [get_lib_pins $library/$design/*] {
    if { [$pin is_bus] } {
      continue
    }
    set name [get_name $pin]
    if { [dict exists $supplies $name] } {
      lappend lib_supply $name
      continue
    }
    dict set lib_pins $name [get_property $pin direction]
  }
  compare_pins "liberty [file tail $lib]" $ports $lib_pins
  if { [lsort $lib_supply] ne [lsort [dict keys $supplies]] } {
    mismatch "liberty [file tail $lib] has supply pins {$lib_supply}, the abstract {[dict keys $supplies]}"
  }
  puts [format "liberty   %-48s %4d signal pins, supplies %s" [file tail $lib] \
    [dict size $lib_pins] [lsort $lib_supply]]
}

if { $failures > 0 } {
  utl::error FLW 404 "$failures mismatches between the views of $design"
}
puts "views of $design agree: cell, pins and directions"
