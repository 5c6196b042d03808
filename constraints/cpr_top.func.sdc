# -----------------------------------------------------------------------------
# cpr_top.func.sdc: top-level constraints, functional mode
# -----------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

# Skew schedule that the tree aims at (Kemmerer-CPR timing constraints, section 5)
#   top clk_dsp registers         0 ps   reference
#   lane registers (u_lane_*)     0 ps   loop, ring hops and ring wrap
#   SRAM rclk and wclk pins     -55 ps   SRAM read path into u_window, u_slip
# Clock timing is propagated from the built tree and needs no latency
# statement. The flat timing check judges each group against its row.

create_clock -name clk_dsp -period 888.89 [get_ports clk_dsp]
create_clock -name hclk    -period 4000   [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {clk_dsp hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk_dsp hclk}]

# Test inputs held off
# Hold scan_mode at 0 so that u_clock_mux_dsp and u_clock_mux_hclk pass
# clk_dsp and hclk; scan_clk then reaches no register.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en at 0 as in operation, so that the scan muxes pass D and the
# clock gates open on their functional enables alone.
set_case_analysis 0 [get_ports scan_en]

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
# clk_dsp ports
# ==============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsp]

# Equalizer and reset
set_input_delay {*}$outside -max 355 [get_ports {eq_data* eq_valid eq_pilot dsp_rst_n}]
set_input_delay {*}$outside -min 30  [get_ports {eq_data* eq_valid eq_pilot dsp_rst_n}]

# Demapper, east edge
set_output_delay {*}$outside -max 445 [get_ports {dm_data* dm_valid dm_pilot}]
set_output_delay {*}$outside -min 0   [get_ports {dm_data* dm_valid dm_pilot}]

# Scan chains 0 to 70
# The chains still pass through their flops with scan_en at 0, so each scan
# port is timed on the clock of its chain. Chain 71 holds the hclk flops.
set scan_in  {}
set scan_out {}
for {set chain 0} {$chain < 71} {incr chain} {
    lappend scan_in  "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$outside -max 355 [get_ports $scan_in]
set_input_delay  {*}$outside -min 30  [get_ports $scan_in]
set_output_delay {*}$outside -max 355 [get_ports $scan_out]
set_output_delay {*}$outside -min 0   [get_ports $scan_out]

# ==============================================================================
# hclk ports
# ==============================================================================

set outside [at_mean_arrival hclk]

# AHB-Lite, north edge
set inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay  {*}$outside -max 1800 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 1800 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$outside -min 0    [get_ports {hrdata* hreadyout hresp}]

# Scan chain 71
set_input_delay  {*}$outside -max 355 [get_ports {scan_in[71]}]
set_input_delay  {*}$outside -min 30  [get_ports {scan_in[71]}]
set_output_delay {*}$outside -max 355 [get_ports {scan_out[71]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[71]}]

# ==============================================================================
# Crossings
# ==============================================================================

# Configuration into clk_dsp: the bundle is held while its request toggle
# passes a two-stage cpr_sync, so it is loaded at least one clk_dsp cycle
# after the toggle lands. Bound the bundle, the toggle and the registered
# hresetn into its own cpr_sync by that cycle.
set_max_delay -ignore_clock_latency 888.89 -from [get_clocks hclk] -to [get_clocks clk_dsp]
# The clocks are asynchronous, so no hold relation between them exists.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]

# Status into hclk: the snapshot is held until its acknowledge returns through
# cpr_sync, two hclk cycles at least. One clk_dsp cycle keeps the wires short
# and bounds the snapshot and the toggle alike.
set_max_delay -ignore_clock_latency 888.89 -from [get_clocks clk_dsp] -to [get_clocks hclk]
# The clocks are asynchronous, so no hold relation between them exists.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
