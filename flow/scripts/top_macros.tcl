# -----------------------------------------------------------------------------
# top_macros.tcl: lanes and SRAMs on the plan, with their keep-outs
# -----------------------------------------------------------------------------

source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/top_plan.tcl

# ==============================================================================
# Lanes
# ==============================================================================

dict for { name place } $lane_places {
  lassign $place x y orientation
  if { [$block findInst $name] eq "NULL" } {
    utl::error FLW 130 "no lane instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ==============================================================================
# SRAMs
# ==============================================================================

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne [$sram_master getName] } {
    continue
  }
  if { ![regexp {u_(symbol|record)_sram_[0-9]} [$inst getName] name] } {
    utl::error FLW 131 "SRAM [$inst getName] is not one of the window's"
  }
  lassign [dict get $sram_places $name] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend srams $inst
}
if { [llength $srams] != [dict size $sram_places] } {
  utl::error FLW 132 "[llength $srams] SRAMs found, [dict size $sram_places] planned"
}

# Hold repair needs about five buffers on each SRAM input, beside the window
# registers at the pins: cells may fill only half of a band along the pin edge.
set pin_band 4.0

foreach inst $srams {
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    set x0 [$box xMax]
    set x1 [expr { [$box xMax] + [dbu $pin_band] }]
  } else {
    set x0 [expr { [$box xMin] - [dbu $pin_band] }]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity 50
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

# M2 keep-out along every lane edge. The lane's own M2 reaches its
# boundary, and a top wire routed 13 nm outside the west edge of u_lane_0
# broke M2 spacing, which the router did not clear in 64 iterations
# (runs/input_scale.rst).
set edge [dbu 0.1]
set m2   [[ord::get_db_tech] findLayer M2]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "cpr_lane" } {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbObstruction_create $block $m2 [expr { $x0 - $edge }] $y0 $x0 $y1
  odb::dbObstruction_create $block $m2 $x1 $y0 [expr { $x1 + $edge }] $y1
  odb::dbObstruction_create $block $m2 [expr { $x0 - $edge }] [expr { $y0 - $edge }] [expr { $x1 + $edge }] $y0
  odb::dbObstruction_create $block $m2 [expr { $x0 - $edge }] $y1 [expr { $x1 + $edge }] [expr { $y1 + $edge }]
}

# ==============================================================================
# Channels
# ==============================================================================

proc report_gap { what low high } {
  set width [microns [expr { $high - $low }]]
  utl::info FLW 133 [format "%-32s %7.3f um" $what $width]
  if { $width > 12.0 } {
    utl::error FLW 134 "$what is wider than 12 um"
  }
}

set boxes {}
dict for { name place } $lane_places {
  dict set boxes $name [[$block findInst $name] getBBox]
}
for { set column 0 } { $column < 3 } { incr column } {
  foreach { west east } [list $column [expr { $column + 1 }] \
                              [expr { 7 - $column }] [expr { 6 - $column }]] {
    report_gap "channel lane $west to lane $east" \
      [[dict get $boxes u_lane_$west] xMax] [[dict get $boxes u_lane_$east] xMin]
  }
}
foreach { north south } { 0 7 3 4 } {
  report_gap "spine lane $north to lane $south" \
    [[dict get $boxes u_lane_$south] yMax] [[dict get $boxes u_lane_$north] yMin]
}

write_db $::env(STAGE_OUTPUT)
