# -----------------------------------------------------------------------------
# top_extract.tcl: parasitics of a routed level ahead of its ECO (top and lane)
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file dirname [info script]]/common.tcl
read_slow_libraries
read_db $::env(STAGE_INPUT)

if { ![design_is_routed] } {
  utl::error FLW 180 "[ord::get_db_block] has unrouted nets"
}

# Fill adds no net, so these are the parasitics of the routed database as
# the final stage will see it. Nothing is written back to the database,
# since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file delete $::env(STAGE_OUTPUT)
write_spef $::env(STAGE_OUTPUT)
if { ![file exists $::env(STAGE_OUTPUT)] } {
  utl::error FLW 181 "extraction gave no parasitics"
}
