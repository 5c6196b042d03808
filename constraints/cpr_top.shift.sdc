# -----------------------------------------------------------------------------
# cpr_top.shift.sdc: top-level constraints, scan shift mode
# -----------------------------------------------------------------------------

# ==============================================================================
# Clock
# ==============================================================================

# Skew schedule that the tree aims at (Kemmerer-CPR timing constraints, section 5)
#   top clk_dsp registers         0 ps   reference
#   lane registers (u_lane_*)     0 ps   loop, ring hops and ring wrap
#   SRAM rclk and wclk pins     -55 ps   SRAM read path into u_window, u_slip
# The same tree carries scan_clk through the clock muxes, so the schedule is
# the functional one. The flat timing check judges each group against it.

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# Scan clock selected
# Hold scan_mode at 1 so that u_clock_mux_dsp and u_clock_mux_hclk pass
# scan_clk into both trees; clk_dsp and hclk then reach no register.
set_case_analysis 1 [get_ports scan_mode]

# ==============================================================================
# Variation
# ==============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Register files
# fakeregfile_128x64 has a typical view only: widen its delays and checks by
# 10% at every corner in place of the missing slow and fast views.
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late  -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late  -cell_check 1.10 $sram

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==============================================================================
# Ports
# ==============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Inputs, scan enable included
set inputs [get_ports {
    scan_en scan_in*
    eq_data* eq_valid eq_pilot dsp_rst_n
    hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready
}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 30   $inputs

# Outputs
set outputs [get_ports {
    scan_out*
    dm_data* dm_valid dm_pilot
    hrdata* hreadyout hresp
}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs
