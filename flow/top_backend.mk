# -----------------------------------------------------------------------------
# top_backend.mk: top scan stitching, clock trees, routing and ECO
# -----------------------------------------------------------------------------

TOP_STITCH_SETTINGS = SCAN_ENABLE DONT_USE CELL_PAD_DETAIL
TOP_CTS_SETTINGS    = DONT_USE CELL_PAD_DETAIL CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE \
                      CTS_CLUSTER_DIAMETER TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_SETUP_PASSES \
                      TOP_LANE_INSERTION_SLOW TOP_LANE_INSERTION_FAST TOP_SRAM_LEAD \
                      TOP_LANE_TAP_BUFFER TOP_SRAM_TAP_BUFFER TOP_GATE_MASTER TOP_GATE_SINKS \
                      TOP_LEAF_BUFFER TOP_LEAF_CLUSTER_UM TOP_SKEW_BUFFER TOP_SKEW_BUFFER_DELAY \
                      TOP_SELECT_DRIVE TOP_HCLK_DELAY_BUFFER TOP_HCLK_BALANCE_TOLERANCE TOP_HCLK_DELAY_STEP \
                      TOP_HCLK_DELAY_LIMIT TOP_REPAIR_SLEW_MARGIN TOP_THREADS
TOP_ROUTE_SETTINGS  = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER \
                      ROUTE_ADJUSTMENT TOP_THREADS

# Eight threads for these targets alone: the placement stages keep theirs
stitch-top cts-top route-top repair-top final-top: private TOP_THREADS = 8

# ==============================================================================
# Settings
# ==============================================================================

# Mean insertion of the routed lane's own tree (ps), late at SS and early at FF
export TOP_LANE_INSERTION_SLOW = 210
export TOP_LANE_INSERTION_FAST = 140

# SRAM clock pins run this far (ps) ahead of the top's flops
export TOP_SRAM_LEAD           = 55

# A lane's clk_dsp pin loads its tap with 176 fF in the ideal-clock view
export TOP_LANE_TAP_BUFFER     = BUFx16f_ASAP7_75t_SL
export TOP_SRAM_TAP_BUFFER     = BUFx4_ASAP7_75t_SL

# Clock gates are cloned, one copy for each group of this many registers
# within a square of TOP_LEAF_CLUSTER_UM. The free registers are grouped
# alike, each group behind a leaf buffer whose delay at SS is near the gate's.
# A group of 24 registers in a 20 um square loads its driver with about
# 25 fF. There ICGx4 in LVT gave up to 96.7 ps of clock-pin slew at SS on
# the global routes; ICGx5 in SLVT has 57 ps to its 78 at that load (45 ps
# of delay to 59), and BUFx4f in SLVT matches its delay.
export TOP_GATE_MASTER         = ICGx5_ASAP7_75t_SL
export TOP_GATE_SINKS          = 24
export TOP_LEAF_CLUSTER_UM     = 20
export TOP_LEAF_BUFFER         = BUFx4f_ASAP7_75t_SL

# Branches of the tree are padded, and taps moved, in steps of one
# TOP_SKEW_BUFFER, whose delay at SS is about TOP_SKEW_BUFFER_DELAY (ps).
export TOP_SKEW_BUFFER         = BUFx4_ASAP7_75t_SL
export TOP_SKEW_BUFFER_DELAY   = 20

# The clock muxes' select driver: at 4 the select pins read 214 ps of slew
# at SS on the routed wire, against 409 ps with INVx1 and the limit of
# 320 ps.
export TOP_SELECT_DRIVE        = 8

# The hclk tree is delayed at its root by a chain of these, until its
# registers' mean arrival is within the tolerance (ps) of the clk_dsp
# registers' at SS, for shift
export TOP_HCLK_DELAY_BUFFER      = BUFx2_ASAP7_75t_R
export TOP_HCLK_BALANCE_TOLERANCE = 10
# Delay (ps) of one chain buffer at SS, for trimming the chain in shift
export TOP_HCLK_DELAY_STEP        = 25
export TOP_HCLK_DELAY_LIMIT       = 40

export TOP_SETUP_MARGIN        = 15
export TOP_HOLD_MARGIN         = 10
export TOP_SETUP_PASSES        = 200

# From the tree on, the top reads the routed lane's views, whose arcs carry
# the lane's own clock tree.
LANE_FINAL_LIBS      = $(foreach corner,slow typical fast,$(LANE_VIEWS)/cpr_lane_$(corner).lib)
export TOP_SLOW_LIBS = $(SLOW_LIBS) $(abspath $(LANE_VIEWS)/cpr_lane_slow.lib) $(TOP_SRAM_LIB)
export TOP_FAST_LIBS = $(FAST_LIBS) $(abspath $(LANE_VIEWS)/cpr_lane_fast.lib) $(TOP_SRAM_LIB)

TOP_TRACE   = $(TOP_ENV) $(TOP_OPENROAD) $(SCRIPTS)/top_scan_trace.tcl
TOP_HELPERS = $(SCRIPTS)/top_procs.tcl

# The tree's stage runs two sessions, SS and then FF, since the lanes' clock
# latency is set per pin and can't differ by corner within one.

# top_backend_stage NAME, SCRIPT, INPUT, SETTINGS, UPSTREAM STAMP, MORE INPUTS
define top_backend_stage
	@$(TOP_ENV) STAGE_KEY="$(call stage_key,$(4))" STAGE_INPUT=$(3) STAGE_OUTPUT=$(TOP)/$(1).odb \
	  $(STAGE) $(1) $(TOP)/$(1).odb $(TOP)/logs/$(1).log \
	  "$(TOP)/stamps/$(5) $(SCRIPTS)/$(2) $(TOP_TCL) $(TOP_HELPERS) $(6)" -- $(TOP_OPENROAD) $(SCRIPTS)/$(2)
endef

# top_corner_reports STAGE, SPEF: timing and clock summary at SS and FF, one
# corner a session; rerun only when the stage's result changes, whose stamp
# covers the SPEF that the stage wrote
define top_corner_reports
	@$(TOP_ENV) STAGE_KEY="" $(STAGE) $(1)_reports $(TOP)/reports/$(1)_fast.summary $(TOP)/logs/$(1)_reports.log \
	  "$(TOP)/stamps/$(1) $(SCRIPTS)/top_corner_timing.tcl $(TOP_TCL) $(TOP_HELPERS) $(LANE_FINAL_LIBS)" -- bash -c ' \
	  for corner in slow fast; do \
	    log=$(TOP)/logs/$(1)_$$corner.log; \
	    $(TOP_ENV) STAGE_INPUT=$(TOP)/$(1).odb STAGE_SPEF=$(2) VIEW_CORNER=$$corner \
	      $(TOP_OPENROAD) $(SCRIPTS)/top_corner_timing.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  done'
	@cd $(TOP)/reports && paste $(1)_slow.summary $(1)_fast.summary | \
	  awk '{ printf "%-22s %10s %10s\n", $$1, $$2, $$4 }'
endef

# top_extract_stage NAME, INPUT STAGE: parasitics of a routed database
define top_extract_stage
	@$(TOP_ENV) STAGE_INPUT=$(TOP)/$(2).odb STAGE_OUTPUT=$(TOP)/$(1).spef \
	  $(STAGE) $(1) $(TOP)/$(1).spef $(TOP)/logs/$(1).log \
	  "$(TOP)/stamps/$(2) $(SCRIPTS)/top_extract.tcl" -- $(TOP_OPENROAD) $(SCRIPTS)/top_extract.tcl
endef

# ==============================================================================
# Stages
# ==============================================================================

.PHONY: stitch-top
stitch-top: place-top
	$(call top_backend_stage,4_1_scan_stitch,top_scan_stitch.tcl,$(TOP)/3_3_detail_place.odb,$(TOP_STITCH_SETTINGS),3_3_detail_place)
	@STAGE_INPUT=$(TOP)/4_1_scan_stitch.odb $(TOP_TRACE) > $(TOP)/logs/scan_trace.log 2>&1 || \
	  { tail -n 30 $(TOP)/logs/scan_trace.log; exit 1; }
	@grep -E "^chain|FLW-0131" $(TOP)/logs/scan_trace.log
	@if STAGE_INPUT=$(TOP)/3_3_detail_place.odb $(TOP_TRACE) > $(TOP)/logs/scan_trace_bad.log 2>&1; \
	  then echo "top_scan_trace.tcl passed the unstitched database" >&2; exit 1; \
	  elif grep "FLW-0130" $(TOP)/logs/scan_trace_bad.log; \
	  then echo "top_scan_trace.tcl rejects the unstitched chains"; \
	  else tail -n 30 $(TOP)/logs/scan_trace_bad.log >&2; exit 1; fi

.PHONY: cts-top
cts-top: stitch-top views-lane
	@$(TOP_ENV) STAGE_KEY="$(call stage_key,$(TOP_CTS_SETTINGS))" STAGE_INPUT=$(TOP)/4_1_scan_stitch.odb \
	  STAGE_OUTPUT=$(TOP)/4_2_cts.odb $(STAGE) 4_2_cts $(TOP)/4_2_cts.odb $(TOP)/logs/4_2_cts.log \
	  "$(TOP)/stamps/4_1_scan_stitch $(SCRIPTS)/top_cts.tcl $(SCRIPTS)/top_cts_hold.tcl $(TOP_TCL) $(TOP_HELPERS) $(LANE_FINAL_LIBS)" -- \
	  sh -c "$(TOP_OPENROAD) $(SCRIPTS)/top_cts.tcl && $(TOP_OPENROAD) $(SCRIPTS)/top_cts_hold.tcl"
	$(call top_corner_reports,4_2_cts,)
	@cat $(TOP)/reports/4_2_cts.hold_buffers

.PHONY: route-top
route-top: cts-top
	$(call top_backend_stage,5_1_global_route,top_global_route.tcl,$(TOP)/4_2_cts.odb,$(TOP_ROUTE_SETTINGS),4_2_cts,$(LANE_FINAL_LIBS))
	$(call top_corner_reports,5_1_global_route,$(TOP)/5_1_global_route.spef)
	@cat $(TOP)/reports/5_1_global_route.route

# The one timing repair on the global routes (top_repair.tcl): slew, setup
# with feeds for late clock gate enables, and hold, then hold in shift
# (top_shift_hold.tcl)
TOP_REPAIR_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER ROUTE_ADJUSTMENT \
                      DONT_USE CELL_PAD_DETAIL SCAN_ENABLE TOP_SETUP_PASSES TOP_REPAIR_SLEW_MARGIN \
                      TOP_REPAIR_SETUP_MARGIN TOP_REPAIR_HOLD_MARGIN TOP_LANE_HOLD_DERATE TOP_REPAIR_INPUT_GUARD \
                      TOP_THREADS

# Slew and capacitance margin (%): at 10% six ingress nets ended up to
# 13 ps over the limit once routed.
export TOP_REPAIR_SLEW_MARGIN  = 20
# Setup and hold margins (ps). The routed top read hold up to 29 ps worse
# than the global routes had (runs/top_cts_trunk.rst); the ECO on the
# extraction repairs the rest.
export TOP_REPAIR_SETUP_MARGIN = 10
export TOP_REPAIR_HOLD_MARGIN  = 10
# Guard (ps) on the late input delay of the eq ports and dsp_rst_n in the
# repairs (top_procs.tcl, read_repair_constraints)
export TOP_REPAIR_INPUT_GUARD  = 20
# Early derate of the lanes' arcs in the repairs, against 0.95 in the
# constraints: about 8 ps of extra hold margin on a lane's clock-to-output
# arc at FF (top_procs.tcl, read_repair_constraints)
export TOP_LANE_HOLD_DERATE    = 0.90

.PHONY: repair-top
repair-top: route-top
	@$(TOP_ENV) STAGE_KEY="$(call stage_key,$(TOP_REPAIR_SETTINGS))" STAGE_INPUT=$(TOP)/5_1_global_route.odb \
	  STAGE_OUTPUT=$(TOP)/5_2_repair.odb SHIFT_HOLD_INPUT=$(TOP)/5_2_repair.odb \
	  SHIFT_HOLD_MARGIN=$(TOP_REPAIR_HOLD_MARGIN) \
	  $(STAGE) 5_2_repair $(TOP)/5_2_repair.odb $(TOP)/logs/5_2_repair.log \
	  "$(TOP)/stamps/5_1_global_route $(SCRIPTS)/top_repair.tcl $(SCRIPTS)/top_shift_hold.tcl $(TOP_SHIFT_SDC) $(TOP_TCL) $(TOP_HELPERS) $(LANE_FINAL_LIBS)" -- \
	  sh -c "$(TOP_OPENROAD) $(SCRIPTS)/top_repair.tcl && $(TOP_OPENROAD) $(SCRIPTS)/top_shift_hold.tcl"
	@grep -E "FLW-019[1-3]|FLW-043[0-3]" $(TOP)/logs/5_2_repair.log
	$(call top_corner_reports,5_2_repair,$(TOP)/5_2_repair.spef)

# Detailed routing, once
TOP_DETAIL_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER DONT_USE \
                      TOP_THREADS

detail-route-top: private TOP_THREADS = 14

.PHONY: detail-route-top
detail-route-top: repair-top
	$(call top_backend_stage,5_3_detail_route,top_detail_route.tcl,$(TOP)/5_2_repair.odb,$(TOP_DETAIL_SETTINGS),5_2_repair,$(LANE_FINAL_LIBS))
	@grep -E "Number of violations" $(TOP)/logs/5_3_detail_route.log | tail -n 1

# The ECO on the routed top's extraction: hold in shift (top_shift_hold.tcl),
# then slew, setup and hold in func and the changed nets routed (top_eco.tcl)
TOP_ECO_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER ROUTE_ADJUSTMENT \
                   DONT_USE CELL_PAD_DETAIL SCAN_ENABLE TOP_ECO_HOLD_MARGIN TOP_ECO_SETUP_MARGIN \
                   TOP_ECO_SLEW_MARGIN TOP_SLEW_LIMIT TOP_SETUP_PASSES TOP_LANE_HOLD_DERATE TOP_REPAIR_INPUT_GUARD TOP_THREADS \
                   TOP_ECO_SETUP_MOVES

# Hold margin (ps): the final reports read an earlier ECO's result as
# sign-off did (-10.0 ps at FF on the same endpoint), so the margin covers
# only the new buffers' own wires, which the session cannot see.
export TOP_ECO_HOLD_MARGIN  = 4
# Setup is repaired only where it reads under this (ps), with every kind
# of move (top_eco.tcl).
export TOP_ECO_SETUP_MARGIN = 3
export TOP_ECO_SETUP_MOVES  = all
# Slew and capacitance margin (%)
export TOP_ECO_SLEW_MARGIN  = 10
# Slew limit (ps): the kit's default_max_transition, which sign-off judges
export TOP_SLEW_LIMIT       = 320

# A second round of the same ECO on the first round's extraction. The first
# round's setup repair read 0.0 ps before its route and the final reports
# -3.9 ps on the same endpoint, and its hold repair left a lane-to-top path
# at 4.0 ps that flat timing read at -1.1 ps (runs/relayout.rst): the
# second round repairs to wider margins (ps) on wires that are all extracted
# but its own few, and repairs setup by sizing and pin swaps alone. A net
# whose pins a repair changes has no extracted wire in the session, so its
# setup reads high: +2.5 ps after this round's repair, -4.9 ps once routed.
TOP_ECO2_SETTINGS = $(TOP_ECO_SETTINGS) TOP_ECO2_HOLD_MARGIN TOP_ECO2_SETUP_MARGIN TOP_ECO2_SETUP_MOVES
export TOP_ECO2_HOLD_MARGIN  = 6
export TOP_ECO2_SETUP_MARGIN = 8
export TOP_ECO2_SETUP_MOVES  = sizing

# Spacing violations against a lane left by the second round's route
# (top_eco_drc.tcl): the cut blockage's width outside the lane's edge and
# its reach above and below the violation (um)
TOP_ECO_DRC_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER ROUTE_ADJUSTMENT \
                       ECO_DRC_STRIP ECO_DRC_REACH TOP_THREADS
export ECO_DRC_STRIP = 0.1
export ECO_DRC_REACH = 2.0

# Register Vt swaps on the filled database (top_eco_vt.tcl): flip-flops on
# paths under the setup margin at SS go to SLVT, which changes no wire, unless
# a path into or out of one then holds under the hold margin (ps) at SS or FF
# in func or shift; rounds of selection and hold checks, four hold sessions
# of TOP_VT_THREADS side by side
TOP_VT_SETTINGS = TOP_VT_SETUP_MARGIN TOP_VT_HOLD_MARGIN TOP_VT_ROUNDS TOP_VT_THREADS
export TOP_VT_SETUP_MARGIN = 8
export TOP_VT_HOLD_MARGIN  = 4
export TOP_VT_ROUNDS       = 4
TOP_VT_THREADS             = 3

eco-top: private TOP_THREADS = 14

.PHONY: eco-top
eco-top: detail-route-top
	$(call top_extract_stage,5_4_extract,5_3_detail_route)
	@$(TOP_ENV) STAGE_KEY="$(call stage_key,$(TOP_ECO_SETTINGS))" STAGE_INPUT=$(TOP)/5_3_detail_route.odb \
	  STAGE_SPEF=$(TOP)/5_4_extract.spef STAGE_OUTPUT=$(TOP)/5_5_eco.odb \
	  SHIFT_HOLD_INPUT=$(TOP)/5_3_detail_route.odb SHIFT_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  SHIFT_HOLD_SNAPSHOT=$(TOP)/5_5_eco.snapshot.tcl \
	  $(STAGE) 5_5_eco $(TOP)/5_5_eco.odb $(TOP)/logs/5_5_eco.log \
	  "$(TOP)/stamps/5_4_extract $(SCRIPTS)/top_eco.tcl $(SCRIPTS)/top_shift_hold.tcl $(TOP_SHIFT_SDC) $(TOP_TCL) $(TOP_HELPERS) $(LANE_FINAL_LIBS)" -- \
	  sh -c "$(TOP_OPENROAD) $(SCRIPTS)/top_shift_hold.tcl && $(TOP_OPENROAD) $(SCRIPTS)/top_eco.tcl"
	@grep -E "FLW-02(7[6-9]|8[015789])|FLW-043[0-3]|FLW-172" $(TOP)/logs/5_5_eco.log
	$(call top_extract_stage,5_6_extract,5_5_eco)
	@$(TOP_ENV) STAGE_KEY="$(call stage_key,$(TOP_ECO2_SETTINGS))" STAGE_INPUT=$(TOP)/5_5_eco.odb \
	  STAGE_SPEF=$(TOP)/5_6_extract.spef STAGE_OUTPUT=$(TOP)/5_7_eco.odb \
	  TOP_ECO_HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN) TOP_ECO_SETUP_MARGIN=$(TOP_ECO2_SETUP_MARGIN) \
	  TOP_ECO_SETUP_MOVES=$(TOP_ECO2_SETUP_MOVES) \
	  SHIFT_HOLD_INPUT=$(TOP)/5_5_eco.odb SHIFT_HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN) \
	  SHIFT_HOLD_SNAPSHOT=$(TOP)/5_7_eco.snapshot.tcl \
	  $(STAGE) 5_7_eco $(TOP)/5_7_eco.odb $(TOP)/logs/5_7_eco.log \
	  "$(TOP)/stamps/5_6_extract $(SCRIPTS)/top_eco.tcl $(SCRIPTS)/top_shift_hold.tcl $(TOP_SHIFT_SDC) $(TOP_TCL) $(TOP_HELPERS) $(LANE_FINAL_LIBS)" -- \
	  sh -c "$(TOP_OPENROAD) $(SCRIPTS)/top_shift_hold.tcl && $(TOP_OPENROAD) $(SCRIPTS)/top_eco.tcl"
	@grep -E "FLW-02(7[6-9]|8[015789])|FLW-043[0-3]|FLW-172" $(TOP)/logs/5_7_eco.log
	@$(TOP_ENV) STAGE_KEY="$(call stage_key,$(TOP_ECO_DRC_SETTINGS))" STAGE_INPUT=$(TOP)/5_7_eco.odb \
	  STAGE_OUTPUT=$(TOP)/5_8_drc.odb ECO_DRC_REPORT=$(TOP)/reports/5_7_eco.drc.rpt \
	  $(STAGE) 5_8_drc $(TOP)/5_8_drc.odb $(TOP)/logs/5_8_drc.log \
	  "$(TOP)/stamps/5_7_eco $(SCRIPTS)/top_eco_drc.tcl $(TOP_TCL) $(TOP_HELPERS)" -- \
	  $(TOP_OPENROAD) $(SCRIPTS)/top_eco_drc.tcl
	@grep -E "FLW-030[1-5]" $(TOP)/logs/5_8_drc.log
	@$(TOP_ENV) STAGE_KEY="$(call stage_key,FILL_CELLS)" STAGE_INPUT=$(TOP)/5_8_drc.odb STAGE_OUTPUT=$(TOP)/5_9_fill.odb \
	  $(STAGE) 5_9_fill $(TOP)/5_9_fill.odb $(TOP)/logs/5_9_fill.log \
	  "$(TOP)/stamps/5_8_drc $(SCRIPTS)/fill.tcl" -- $(TOP_OPENROAD) $(SCRIPTS)/fill.tcl

.PHONY: vt-top
vt-top: eco-top
	$(call top_extract_stage,5_10_extract,5_9_fill)
	@$(TOP_ENV) STAGE_KEY="$(call stage_key,$(TOP_VT_SETTINGS))" STAGE_INPUT=$(TOP)/5_9_fill.odb \
	  STAGE_SPEF=$(TOP)/5_10_extract.spef STAGE_OUTPUT=$(TOP)/5_11_vt.odb \
	  $(STAGE) 5_11_vt $(TOP)/5_11_vt.odb $(TOP)/logs/5_11_vt.log \
	  "$(TOP)/stamps/5_10_extract $(SCRIPTS)/top_eco_vt.sh $(SCRIPTS)/top_eco_vt.tcl $(TOP_SHIFT_SDC) $(TOP_TCL) $(TOP_HELPERS) $(LANE_FINAL_LIBS)" -- \
	  $(SCRIPTS)/top_eco_vt.sh $(TOP)/vt $(OPENROAD_EXE) -no_init -exit -threads $(TOP_VT_THREADS)
	@grep -E "FLW-04(5[5-8]|60)|^round" $(TOP)/logs/5_11_vt.log

# The SRAM model has no layout: its cells stay empty in the stream.
.PHONY: final-top
final-top: vt-top final-lane
	@$(TOP_ENV) STAGE_INPUT=$(TOP)/5_11_vt.odb STAGE_OUTPUT=$(TOP)/6_final.odb \
	  $(STAGE) 6_final $(TOP)/6_final.odb $(TOP)/logs/6_final.log \
	  "$(TOP)/stamps/5_11_vt $(SCRIPTS)/final.tcl" -- $(TOP_OPENROAD) $(SCRIPTS)/final.tcl
	@$(TOP_ENV) STAGE_KEY="" GDS_ALLOW_EMPTY="fakeregfile_128x64" $(STAGE) 6_gds $(TOP)/6_final.gds $(TOP)/logs/6_gds.log \
	  "$(TOP)/stamps/6_final $(LANE)/stamps/6_gds $(SCRIPTS)/stream_gds.sh" -- \
	  $(SCRIPTS)/stream_gds.sh cpr_top $(TOP)/6_final.def $(TOP)/6_final.gds \
	  $(LANE_VIEWS)/cpr_lane.lef $(TOP_SRAM_LEF) -- $(LANE)/6_final.gds
	$(call top_corner_reports,6_final,$(TOP)/6_final.spef)
