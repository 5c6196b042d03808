# -----------------------------------------------------------------------------
# top_pdn.tcl: top power grid from the M7 pins down to lanes and SRAMs
# -----------------------------------------------------------------------------

source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/top_plan.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# A VDD and a VSS strap on M7 in each gap between two bus stripes, and M6
# every 2.7 um; the M7 straps are the block's supply pins. With one M7
# strap a gap and M6 every 5.4 um, analyze_power_grid read 4.4% of drop
# at the node that carries a lane's current, and 2.3% with both changes
# (runs/top_grid.rst).
set m7_width   0.544
set m7_spacing 2.0
set m7_offset  [expr { $bus_width + ($bus_pitch - $bus_width - 2 * $m7_width - $m7_spacing) / 2 }]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $bus_pitch \
  -offset $m7_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart, and the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ==============================================================================
# Macro grids
# ==============================================================================

# pdngen ends the core's M5 straps at the last rail outside a macro's halo,
# which leaves the rail on the halo's edge, shared with the next row of
# cells, without a via. The grids' halo is one row (0.27 um) shorter above
# and below than the placement's.
set side [expr { $::env(TOP_MACRO_HALO) - 0.27 }]
set halo [list $::env(TOP_MACRO_HALO) $side $::env(TOP_MACRO_HALO) $side]

# The lanes bring VDD and VSS up on M5, under the core grid's M6 straps.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [$lane_master getName] \
  -halo $halo
add_pdn_connect -grid lanes -layers {M5 M6}

# The SRAM rails run across on M4; M5 straps over each SRAM pick them up.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [$sram_master getName] \
  -halo $halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ==============================================================================
# Rails at the lanes' halo edges
# ==============================================================================

# pdngen ends the core's M5 straps about 0.5 um short of the followpin rail
# at each edge of a lane's halo, so the rail of the row beside a lane row
# would reach a strap only in the channels between lanes.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# A followpin rail on M2, and an M5 strap of the same net that ends within
# reach of it without covering it: the strap is extended across the rail and
# a via stack like the grid's own (VIA23, VIA34, VIA45 and the M3 patch
# between them) is put at the crossing. The stack is copied from a crossing
# that pdngen made, so its vias and patch are the grid's.
proc grid_stack { net } {
  foreach swire [$net getSWires] {
    set found {}
    foreach box [$swire getWires] {
      if { [$box isVia] && [$box getBlockVia] eq "NULL" && [$box getTechVia] eq "NULL" } {
        continue
      }
      if { [$box isVia] } {
        set via [expr { [$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia] }]
        set bottom [[$via getBottomLayer] getName]
        if { $bottom in { M2 M3 M4 } } {
          lassign [$box getViaXY] x y
          dict set found "$x $y" $bottom [list via $via]
        }
      } elseif { [[$box getTechLayer] getName] eq "M3" && [$box getWireShapeType] eq "DRCFILL" } {
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        dict set found "$x $y" fill [list [expr { [$box xMin] - $x }] [expr { [$box yMin] - $y }] \
                                           [expr { [$box xMax] - $x }] [expr { [$box yMax] - $y }]]
      }
    }
    dict for {point parts} $found {
      if { [dict exists $parts M2] && [dict exists $parts M3] && [dict exists $parts M4] && [dict exists $parts fill] } {
        return $parts
      }
    }
  }
  utl::error FLW 142 "no complete M2 to M5 via stack on [$net getName]"
}

set half_reach [expr { int(0.7 * $dbu) }]
set joined 0
foreach net_name { VDD VSS } {
  set net   [$block findNet $net_name]
  set stack [grid_stack $net]
  set rails {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN" } {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif { $layer eq "M5" && [$box getWireShapeType] eq "STRIPE" } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
      }
    }
  }
  set m5 [$tech findLayer M5]
  set m3 [$tech findLayer M3]
  foreach rail $rails {
    lassign $rail rx0 ry0 rx1 ry1
    set ry [expr { ($ry0 + $ry1) / 2 }]
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1 swire
      if { $sx0 < $rx0 || $sx1 > $rx1 } {
        continue
      }
      if { $sy0 <= $ry0 && $sy1 >= $ry1 } {
        continue
      }
      if { $sy1 < $ry0 && $ry - $sy1 <= $half_reach } {
        set ext [list $sx0 $sy0 $sx1 [expr { $ry1 + ($ry1 - $ry0) }]]
      } elseif { $sy0 > $ry1 && $sy0 - $ry <= $half_reach } {
        set ext [list $sx0 [expr { $ry0 - ($ry1 - $ry0) }] $sx1 $sy1]
      } else {
        continue
      }
      set x [expr { ($sx0 + $sx1) / 2 }]
      odb::dbSBox_create $swire $m5 {*}$ext STRIPE
      foreach bottom { M2 M3 M4 } {
        odb::dbSBox_create $swire [lindex [dict get $stack $bottom] 1] $x $ry STRIPE
      }
      lassign [dict get $stack fill] fx0 fy0 fx1 fy1
      odb::dbSBox_create $swire $m3 [expr { $x + $fx0 }] [expr { $ry + $fy0 }] \
        [expr { $x + $fx1 }] [expr { $ry + $fy1 }] DRCFILL
      incr joined
    }
  }
}
utl::info FLW 143 "$joined M5 straps extended and joined to their followpin rail"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(STAGE_OUTPUT)
