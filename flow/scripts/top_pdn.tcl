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

# One M7 strap in each gap between two bus stripes, VDD and VSS in turn; the
# straps are the block's supply pins.
set m7_width  0.544
set m7_offset [expr { $bus_width + ($bus_pitch - $bus_width - $m7_width) / 2 }]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [expr { $bus_pitch - $m7_width }] -pitch [expr { 2 * $bus_pitch }] \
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

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(STAGE_OUTPUT)
