# -----------------------------------------------------------------------------
# top.mk: implementation flow of the top level, by stage
# -----------------------------------------------------------------------------

TOP      = build/cpr_top
TOP_ORFS = $(TOP)/results/asap7/cpr_top/base
TOP_RTL  = $(filter-out rtl/cpr_lane.sv,$(sort $(wildcard rtl/cpr_*.sv)))

export TOP_SDC      ?= $(abspath constraints/cpr_top.func.sdc)
export TOP_SHIFT_SDC ?= $(abspath constraints/cpr_top.shift.sdc)
export TOP_LANE_LEF ?= $(abspath build/cpr_lane/cpr_lane.lef)
export TOP_LANE_LIB ?= $(abspath build/cpr_lane/cpr_lane_slow.lib)
export TOP_SRAM_LEF  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export TOP_SRAM_LIB  = $(LIB_DIR)/fakeregfile_128x64.lib
export TOP_LIBS      = $(SLOW_LIBS) $(TOP_LANE_LIB) $(TOP_SRAM_LIB)

# Four threads leave room for the lane flow beside the top
TOP_THREADS ?= 4

export TOP_MIN_ROUTING_LAYER          = M2
export TOP_MAX_ROUTING_LAYER          = M7
export TOP_MIN_CLOCK_LAYER            = M4
export TOP_PIN_LAYER_VERTICAL_EDGES   = M4
export TOP_PIN_LAYER_HORIZONTAL_EDGES = M5
export TOP_MACRO_HALO                 = 1.08
export TOP_PLACE_DENSITY              = 0.60

TOP_SYNTH_SETTINGS     = VT_FLAVOURS DONT_USE
TOP_SWAP_SETTINGS      = SCAN_SWAP SCAN_ENABLE
TOP_FLOORPLAN_SETTINGS = SITE TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER
TOP_PIN_SETTINGS       = TOP_PIN_LAYER_VERTICAL_EDGES TOP_PIN_LAYER_HORIZONTAL_EDGES
TOP_TAP_SETTINGS       = TAP_CELL TAP_DISTANCE TOP_MACRO_HALO
TOP_GRID_SETTINGS      = TOP_MACRO_HALO
TOP_PLACE_SETTINGS     = TOP_PLACE_DENSITY CELL_PAD_GLOBAL CELL_PAD_DETAIL DONT_USE \
                         TIE_LOW TIE_HIGH OR_SEED TOP_THREADS

TOP_TCL      = $(SCRIPTS)/top_load.tcl $(SCRIPTS)/top_plan.tcl $(TOP_SDC) $(TOP_LANE_LIB)
TOP_OPENROAD = $(OPENROAD_EXE) -no_init -exit -threads $(TOP_THREADS)
TOP_ENV      = STAMP_DIR=$(TOP)/stamps WORK_DIR=$(TOP) NUM_CORES=$(TOP_THREADS)

# top_stage NAME, SCRIPT, INPUT, SETTINGS, UPSTREAM STAMP
define top_stage
	@$(TOP_ENV) STAGE_KEY="$(call stage_key,$(4))" STAGE_INPUT=$(3) STAGE_OUTPUT=$(TOP)/$(1).odb \
	  $(STAGE) $(1) $(TOP)/$(1).odb $(TOP)/logs/$(1).log \
	  "$(TOP)/stamps/$(5) $(SCRIPTS)/$(2) $(TOP_TCL)" -- $(TOP_OPENROAD) $(SCRIPTS)/$(2)
endef

# ==============================================================================
# Stages
# ==============================================================================

.PHONY: synth-top
synth-top:
	@$(TOP_ENV) STAGE_KEY="$(call stage_key,$(TOP_SYNTH_SETTINGS))" \
	  $(STAGE) 1_synth $(TOP_ORFS)/1_synth.odb $(TOP)/logs/1_synth.log \
	  "$(TOP_RTL) $(TOP_SDC) $(TOP_LANE_LEF) $(TOP_LANE_LIB) flow/cpr_top/config.mk" -- \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/cpr_top/config.mk \
	  WORK_HOME=$(abspath $(TOP)) TOP_RTL="$(abspath $(TOP_RTL))" NUM_CORES=$(TOP_THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" clean_synth synth
	@cp $(TOP_ORFS)/1_2_yosys.v $(TOP)/1_synth.v
	@grep -E "Chip area|cells$$" $(TOP)/reports/asap7/cpr_top/base/synth_stat.txt | tail -n 2

.PHONY: floorplan-top
floorplan-top: synth-top
	$(call top_stage,2_1_scan_swap,top_scan.tcl,$(TOP_ORFS)/1_synth.odb,$(TOP_SWAP_SETTINGS),1_synth)
	$(call top_stage,2_2_floorplan,top_floorplan.tcl,$(TOP)/2_1_scan_swap.odb,$(TOP_FLOORPLAN_SETTINGS),2_1_scan_swap)
	$(call top_stage,2_3_macros,top_macros.tcl,$(TOP)/2_2_floorplan.odb,,2_2_floorplan)
	$(call top_stage,2_4_pins,top_pins.tcl,$(TOP)/2_3_macros.odb,$(TOP_PIN_SETTINGS),2_3_macros)
	$(call top_stage,2_5_tapcells,top_tapcells.tcl,$(TOP)/2_4_pins.odb,$(TOP_TAP_SETTINGS),2_4_pins)
	$(call top_stage,2_6_power_grid,top_pdn.tcl,$(TOP)/2_5_tapcells.odb,$(TOP_GRID_SETTINGS),2_5_tapcells)

.PHONY: global-place-top
global-place-top: floorplan-top
	$(call top_stage,3_1_global_place,top_global_place.tcl,$(TOP)/2_6_power_grid.odb,$(TOP_PLACE_SETTINGS),2_6_power_grid)

# The stages stop on their own checks: a warning while reading the SDC, a lane
# or SRAM that is missing, a lane channel over 12 um, a supply net that is
# not connected, a placement violation.
.PHONY: ci-top
ci-top: global-place-top

.PHONY: place-top
place-top: global-place-top
	$(call top_stage,3_2_resize,top_resize.tcl,$(TOP)/3_1_global_place.odb,$(TOP_PLACE_SETTINGS),3_1_global_place)
	$(call top_stage,3_3_detail_place,top_detail_place.tcl,$(TOP)/3_2_resize.odb,$(TOP_PLACE_SETTINGS),3_2_resize)
	@$(TOP_ENV) STAGE_INPUT=$(TOP)/3_3_detail_place.odb $(TOP_OPENROAD) $(SCRIPTS)/top_reports.tcl \
	  > $(TOP)/logs/3_reports.log 2>&1 || { tail -n 30 $(TOP)/logs/3_reports.log; exit 1; }
	@cat $(TOP)/reports/placed.summary

.PHONY: picture-top
picture-top:
	@mkdir -p runs
	$(OPENROAD_EXE) -python -exit $(SCRIPTS)/top_picture.py \
	  --db $(TOP)/3_3_detail_place.odb --out runs/cpr_top_placed.png

.PHONY: clean-top
clean-top:
	rm -rf $(TOP)/stamps
