# -----------------------------------------------------------------------------
# Makefile: implementation flow by level and stage
# -----------------------------------------------------------------------------

PROJECT_ROOT := $(CURDIR)
export PROJECT_ROOT

include flow/settings.mk

STAGE    = flow/scripts/run_stage.sh
OPENROAD = $(OPENROAD_EXE) -no_init -exit -threads $(NUM_CORES)
SCRIPTS  = flow/scripts

# Settings that each stage depends on, hashed into its stamp
stage_key = $(foreach name,$(1),$(name)=$($(name)))

SWAP_SETTINGS      = SCAN_SWAP SCAN_ENABLE VT_FLAVOURS
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN MIN_ROUTING_LAYER \
                     MAX_ROUTING_LAYER MIN_CLOCK_LAYER SITE TIE_LOW TIE_HIGH DONT_USE \
                     FLOORPLAN_REPAIR_ITERATIONS
PIN_SETTINGS       = PIN_LAYER_VERTICAL_EDGES PIN_LAYER_HORIZONTAL_EDGES PIN_SOUTH PIN_WEST \
                     PIN_EAST PIN_NORTH PIN_SIDE_SPAN PIN_PITCH_TRACKS PIN_DEPTH
TAP_SETTINGS       = TAP_CELL TAP_DISTANCE
GRID_SETTINGS      = RAIL_WIDTH RAIL_PITCH STRAP_LAYER STRAP_WIDTH STRAP_SPACING STRAP_PITCH \
                     STRAP_OFFSET
PLACE_SETTINGS     = PLACE_DENSITY CELL_PAD_GLOBAL CELL_PAD_DETAIL DONT_USE NUM_CORES

.PHONY: help
help:
	@echo "Lane:  synth-lane floorplan-lane place-lane ci-lane stitch-lane cts-lane route-lane detail-route-lane"
	@echo "       final-lane views-lane picture-lane signoff-early-lane"
	@echo "Top:   synth-top floorplan-top global-place-top place-top ci-top stitch-top cts-top route-top"
	@echo "       repair-top detail-route-top eco-top vt-top final-top picture-top"
	@echo "All:   signoff (both levels to GDS, signoff at each level, the project's own checks)"
	@echo "       views (hand-off views of both levels in build/views/)"
	@echo "Stages rerun when the content of their inputs changes; results in build/LEVEL/."

# ==============================================================================
# Lane partition
# ==============================================================================

LANE      = build/cpr_lane
LANE_ORFS = $(LANE)/results/asap7/cpr_lane/base
LANE_SDC ?= constraints/cpr_lane.func.sdc
LANE_RTL  = rtl/cpr_pkg.sv rtl/cpr_clock_gate.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/cpr_lane.sv

export LANE_SDC
export LANE_RTL := $(abspath $(LANE_RTL))
export STAMP_DIR = $(LANE)/stamps
export DESIGN    = cpr_lane
export WORK_DIR  = $(LANE)

LANE_TCL = $(SCRIPTS)/common.tcl $(LANE_SDC)

# lane_stage NAME, SCRIPT, INPUT, SETTINGS, UPSTREAM STAMP
define lane_stage
	@STAGE_KEY="$(call stage_key,$(4))" STAGE_INPUT=$(3) STAGE_OUTPUT=$(LANE)/$(1).odb \
	  $(STAGE) $(1) $(LANE)/$(1).odb $(LANE)/logs/$(1).log \
	  "$(LANE)/stamps/$(5) $(SCRIPTS)/$(2) $(LANE_TCL)" -- $(OPENROAD) $(SCRIPTS)/$(2)
endef

.PHONY: synth-lane
synth-lane:
	@STAGE_KEY="$(call stage_key,VT_FLAVOURS DONT_USE)" \
	  $(STAGE) 1_synth $(LANE_ORFS)/1_synth.odb $(LANE)/logs/1_synth.log \
	  "$(LANE_RTL) $(LANE_SDC) flow/cpr_lane/config.mk" -- \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/cpr_lane/config.mk \
	  WORK_HOME=$(abspath $(LANE)) LANE_SDC=$(abspath $(LANE_SDC)) \
	  DONT_USE_CELLS="$(DONT_USE)" clean_synth synth
	@cp $(LANE_ORFS)/1_2_yosys.v $(LANE)/1_synth.v
	@grep -E "Chip area|cells$$" $(LANE)/reports/asap7/cpr_lane/base/synth_stat.txt | tail -n 2

.PHONY: floorplan-lane
floorplan-lane: synth-lane
	$(call lane_stage,2_1_scan_swap,scan_swap.tcl,$(LANE_ORFS)/1_synth.odb,$(SWAP_SETTINGS),1_synth)
	$(call lane_stage,2_2_floorplan,floorplan.tcl,$(LANE)/2_1_scan_swap.odb,$(FLOORPLAN_SETTINGS),2_1_scan_swap)
	$(call lane_stage,2_3_pins,pins.tcl,$(LANE)/2_2_floorplan.odb,$(PIN_SETTINGS),2_2_floorplan)
	$(call lane_stage,2_4_tapcells,tapcells.tcl,$(LANE)/2_3_pins.odb,$(TAP_SETTINGS),2_3_pins)
	$(call lane_stage,2_5_power_grid,power_grid.tcl,$(LANE)/2_4_tapcells.odb,$(GRID_SETTINGS),2_4_tapcells)

.PHONY: global-place-lane
global-place-lane: floorplan-lane
	$(call lane_stage,3_1_global_place,global_place.tcl,$(LANE)/2_5_power_grid.odb,$(PLACE_SETTINGS),2_5_power_grid)

.PHONY: place-lane
place-lane: global-place-lane
	$(call lane_stage,3_2_resize,resize.tcl,$(LANE)/3_1_global_place.odb,$(PLACE_SETTINGS),3_1_global_place)
	$(call lane_stage,3_3_detail_place,detail_place.tcl,$(LANE)/3_2_resize.odb,$(PLACE_SETTINGS),3_2_resize)
	@cp $(LANE)/3_3_detail_place.odb $(LANE)/cpr_lane.placed.odb
	$(call lane_checks,$(LANE)/cpr_lane.placed.odb,placed,1)
	@for corner in slow typical fast; do \
	  STAGE_INPUT=$(LANE)/cpr_lane.placed.odb VIEW_CORNER=$$corner $(OPENROAD) $(SCRIPTS)/timing_model.tcl \
	    > $(LANE)/logs/3_timing_model_$$corner.log 2>&1 || { tail -n 30 $(LANE)/logs/3_timing_model_$$corner.log; exit 1; }; \
	done
	@STAGE_INPUT=$(LANE)/cpr_lane.placed.odb $(OPENROAD) $(SCRIPTS)/reports.tcl \
	  > $(LANE)/logs/3_reports.log 2>&1 || { tail -n 30 $(LANE)/logs/3_reports.log; exit 1; }
	@cat $(LANE)/reports/cpr_lane.placed.summary

# Checks that CI holds every landing to: the stage's database passes the
# timing, macro and supply checks, and its DEF the floorplan and scan targets.
define lane_checks
	@STAGE_INPUT=$(1) CHECK_NAME=$(2) CHECK_LEGAL=$(3) $(OPENROAD) $(SCRIPTS)/checks.tcl \
	  > $(LANE)/logs/checks_$(2).log 2>&1 || { tail -n 30 $(LANE)/logs/checks_$(2).log; exit 1; }
	@grep -E "^check" $(LANE)/logs/checks_$(2).log
	@$(PYTHON_EXE) $(SCRIPTS)/check_targets.py --settings flow/settings.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) --def $(LANE)/$(2).def $(if $(filter 0,$(3)),--unlegalized)
endef

.PHONY: ci-lane
ci-lane: global-place-lane
	$(call lane_checks,$(LANE)/3_1_global_place.odb,global_place,0)
	@$(PYTHON_EXE) $(SCRIPTS)/check_targets.py --move-pin clk_dsp north \
	  $(LANE)/global_place.def $(LANE)/global_place.bad.def
	@if $(PYTHON_EXE) $(SCRIPTS)/check_targets.py --settings flow/settings.mk --unlegalized \
	  --lef $(TECH_LEF) $(CELL_LEFS) --def $(LANE)/global_place.bad.def > $(LANE)/logs/check_targets_bad.log 2>&1; \
	  then echo "check_targets passed a DEF with clk_dsp on the north edge" >&2; exit 1; \
	  elif grep "clk_dsp on the north edge" $(LANE)/logs/check_targets_bad.log; \
	  then echo "check_targets rejects the misplaced pin"; \
	  else cat $(LANE)/logs/check_targets_bad.log >&2; exit 1; fi
	@STAGE_INPUT=$(LANE)/3_1_global_place.odb STAGE_OUTPUT=$(LANE)/bad_macro.odb \
	  $(OPENROAD) $(SCRIPTS)/bad_macro.tcl > $(LANE)/logs/bad_macro.log 2>&1
	@if STAGE_INPUT=$(LANE)/bad_macro.odb CHECK_NAME=bad_macro CHECK_LEGAL=0 $(OPENROAD) $(SCRIPTS)/checks.tcl \
	  > $(LANE)/logs/checks_bad_macro.log 2>&1; \
	  then echo "checks.tcl passed a database with an illegal macro" >&2; exit 1; \
	  elif grep "check macros .*FAIL" $(LANE)/logs/checks_bad_macro.log; \
	  then echo "checks.tcl rejects the illegal macro"; \
	  else tail -n 30 $(LANE)/logs/checks_bad_macro.log >&2; exit 1; fi

.PHONY: picture-lane
picture-lane:
	@mkdir -p runs
	$(PYTHON_EXE) $(SCRIPTS)/picture.py --lef $(TECH_LEF) $(CELL_LEFS) \
	  --def $(LANE)/placed.def --out runs/cpr_lane_placed.png

.PHONY: signoff-early-lane
signoff-early-lane:
	signoff run signoff/cpr_lane.toml --early $(LANE)/cpr_lane.placed.odb --out build/signoff_early_lane

# ==============================================================================
# Top level
# ==============================================================================

include flow/top.mk
include flow/backend.mk
include flow/top_backend.mk
include flow/views.mk

.PHONY: clean-lane
clean-lane:
	rm -rf $(LANE)/stamps

# ==============================================================================
# Continuous integration
# ==============================================================================

.PHONY: ci
ci:
	tests/ci.sh

# ==============================================================================
# Sign-off
# ==============================================================================

# Both levels from their sources to GDS, then signoff at each level and the
# project's own checks. It takes hours, so it stays out of CI.
.PHONY: signoff
signoff:
	flow/scripts/run_signoff.sh
