# -----------------------------------------------------------------------------
# grid_ir.tcl: static drop of a top grid under the lanes' current
# -----------------------------------------------------------------------------

# Each lane draws 38.2 mW and each SRAM 5 mW, from the last routed top's
# power (runs/make_signoff_resumed.rst); the top's own cells draw nothing,
# so the figure is the grid's share of the lanes' drop. The solver feeds the
# net from its M7 pins.
read_db $::env(GRID_DB)
set block [ord::get_db_block]

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "cpr_lane" } {
    psm::set_inst_power $inst $scene 0.0382
  } elseif { [string match fakeregfile* $master] } {
    psm::set_inst_power $inst $scene 0.005
  }
}
analyze_power_grid -net $::env(GRID_NET) -voltage_file $::env(GRID_OUT).voltage.csv
