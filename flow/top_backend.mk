# -----------------------------------------------------------------------------
# top_backend.mk: top scan stitching, clock trees and global route
# -----------------------------------------------------------------------------

TOP_STITCH_SETTINGS = SCAN_ENABLE DONT_USE CELL_PAD_DETAIL
TOP_CTS_SETTINGS    = DONT_USE CELL_PAD_DETAIL CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE \
                      CTS_CLUSTER_DIAMETER TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_SETUP_PASSES \
                      TOP_LANE_INSERTION_SLOW TOP_LANE_INSERTION_FAST TOP_SRAM_LEAD \
                      TOP_LANE_TAP_BUFFER TOP_SRAM_TAP_BUFFER TOP_GATE_MASTER TOP_GATE_SINKS \
                      TOP_LEAF_BUFFER TOP_LEAF_CLUSTER_UM TOP_SKEW_BUFFER TOP_SKEW_BUFFER_DELAY \
                      TOP_THREADS
TOP_ROUTE_SETTINGS  = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER \
                      ROUTE_ADJUSTMENT DONT_USE CELL_PAD_DETAIL TOP_SETUP_PASSES \
                      TOP_ROUTE_SETUP_MARGIN TOP_ROUTE_HOLD_MARGIN TOP_THREADS

# Eight threads for these targets alone: the placement stages keep theirs
stitch-top cts-top route-top eco-top eco2-top eco3-top eco4-top final-top: private TOP_THREADS = 8

# ==============================================================================
# Settings
# ==============================================================================

# Mean insertion of the routed lane's own tree (ps), late at SS and early at FF
export TOP_LANE_INSERTION_SLOW = 207
export TOP_LANE_INSERTION_FAST = 139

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
export TOP_LEAF_BUFFER         = BUFx4f_ASAP7_75t_SL

export TOP_SETUP_MARGIN        = 15
export TOP_HOLD_MARGIN         = 10
export TOP_SETUP_PASSES        = 200

# Margins of the repair on the global routes (ps)
export TOP_ROUTE_SETUP_MARGIN  = 10
export TOP_ROUTE_HOLD_MARGIN   = 5

# From the tree on, the top reads the routed lane's views, whose arcs carry
# the lane's own clock tree.
LANE_FINAL_LIBS      = $(foreach corner,slow typical fast,$(LANE_VIEWS)/cpr_lane_$(corner).lib)
export TOP_SLOW_LIBS = $(SLOW_LIBS) $(abspath $(LANE_VIEWS)/cpr_lane_slow.lib) $(TOP_SRAM_LIB)
export TOP_FAST_LIBS = $(FAST_LIBS) $(abspath $(LANE_VIEWS)/cpr_lane_fast.lib) $(TOP_SRAM_LIB)

TOP_TRACE   = $(TOP_ENV) $(TOP_OPENROAD) $(SCRIPTS)/top_scan_trace.tcl
TOP_HELPERS = $(SCRIPTS)/top_clock_domains.tcl $(SCRIPTS)/top_corners.tcl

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

# top_eco_stage NAME, SCRIPT, INPUT STAGE, SETTINGS, SPEF, LOG PATTERN, MORE INPUTS:
# an ECO stage from INPUT STAGE's database. With SPEF empty it runs ahead of
# detailed routing on the global routes; with the input's extraction it
# routes the nets that it changed.
define top_eco_stage
	@$(TOP_ENV) STAGE_KEY="$(call stage_key,$(4))" STAGE_INPUT=$(TOP)/$(3).odb \
	  STAGE_SPEF=$(5) STAGE_OUTPUT=$(TOP)/$(1).odb \
	  $(STAGE) $(1) $(TOP)/$(1).odb $(TOP)/logs/$(1).log \
	  "$(TOP)/stamps/$(if $(5),$(basename $(notdir $(5))),$(3)) $(SCRIPTS)/$(2) $(TOP_TCL) $(TOP_HELPERS) $(LANE_FINAL_LIBS) $(7)" -- \
	  $(TOP_OPENROAD) $(SCRIPTS)/$(2)
	@grep -E "$(6)|FLW-172" $(TOP)/logs/$(1).log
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

# First ECO (top_eco.tcl), on the global routes: the hclk tree's delay,
# slew, setup and hold
TOP_ECO_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER ROUTE_ADJUSTMENT \
                   DONT_USE CELL_PAD_DETAIL SCAN_ENABLE TOP_SETUP_PASSES TOP_ROUTE_SETUP_MARGIN \
                   TOP_ECO_HOLD_MARGIN TOP_ECO_SLEW_MARGIN TOP_HCLK_DELAY_BUFFER \
                   TOP_HCLK_BALANCE_TOLERANCE TOP_HCLK_DELAY_LIMIT TOP_THREADS

# Margins of the ECO (ps; the slew margin in percent of the limit)
export TOP_ECO_HOLD_MARGIN         = 10
export TOP_ECO_SLEW_MARGIN         = 10

# The hclk tree is delayed at its root by a chain of these, until its
# registers' mean arrival is within the tolerance (ps) of the clk_dsp
# registers' at SS
export TOP_HCLK_DELAY_BUFFER       = BUFx2_ASAP7_75t_R
export TOP_HCLK_BALANCE_TOLERANCE  = 10
export TOP_HCLK_DELAY_LIMIT        = 40

.PHONY: eco-top
eco-top: route-top
	$(call top_eco_stage,5_2_eco,top_eco.tcl,5_1_global_route,$(TOP_ECO_SETTINGS),,FLW-019[1-6])

# Second ECO (top_eco2.tcl), on the global routes: the rails at the lanes'
# halo edges, the port registers' clock gates, slew, setup and hold
TOP_ECO2_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER ROUTE_ADJUSTMENT \
                    DONT_USE CELL_PAD_DETAIL SCAN_ENABLE TOP_SETUP_PASSES TOP_ECO_SLEW_MARGIN \
                    TOP_SKEW_BUFFER TOP_SKEW_BUFFER_DELAY TOP_PORT_SKEW_TOLERANCE TOP_PORT_SKEW_ROUNDS \
                    TOP_ECO2_SETUP_MARGIN TOP_ECO2_HOLD_MARGIN TOP_THREADS

# Port register groups are moved, one buffer at a time and for at most
# this many rounds, until their mean arrival is within the tolerance (ps)
# of all registers' mean at SS; a late group is fed from a tree net at least
# one buffer's delay (ps) earlier. Sign-off allows 44.4 ps (5% of the
# period) for each register; a tolerance of 15 ps took 83 buffers and left
# 1,014 hold endpoints under the margin, mostly scan hops between moved and
# unmoved groups, against 43 buffers and 187 endpoints at 30 ps.
export TOP_SKEW_BUFFER          = BUFx4_ASAP7_75t_SL
export TOP_SKEW_BUFFER_DELAY    = 20
export TOP_PORT_SKEW_TOLERANCE  = 30
export TOP_PORT_SKEW_ROUNDS     = 8

# In the fourth ECO, a clock net whose register clock pins see more than
# this slew (ps) at SS gets a copy of its driver for each cluster of its
# sinks within a square of this side (um). Sign-off's limit is 60 ps at TT,
# and on these wire-bound nets TT and SS read alike. At 45 ps the split took
# 13 nets and 33 copies, against 8 nets and 21 copies at 55, and each copy
# moves its far registers' clock up to 60 ps earlier, which costs hold
# buffers.
export TOP_LEAF_CLUSTER_UM      = 20
export TOP_LEAF_SLEW_LIMIT      = 55

# Margins of the second ECO's repair (ps). The stage reads its slack from
# the global routes; the fifth ECO repairs hold again on extracted wires.
export TOP_ECO2_SETUP_MARGIN    = 20
export TOP_ECO2_HOLD_MARGIN     = 5

.PHONY: eco2-top
eco2-top: eco-top
	$(call top_eco_stage,5_3_eco2,top_eco2.tcl,5_2_eco,$(TOP_ECO2_SETTINGS),,FLW-020[1-9])

# Third ECO (top_eco3.tcl): the launching register of the ingress gate
# enables clocked from an earlier tree net, then slew, setup and hold
TOP_ECO3_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER ROUTE_ADJUSTMENT \
                    DONT_USE CELL_PAD_DETAIL SCAN_ENABLE TOP_SETUP_PASSES TOP_ECO_SLEW_MARGIN \
                    TOP_ECO3_LAUNCH_MARGIN TOP_ECO3_SETUP_MARGIN TOP_ECO3_HOLD_MARGIN TOP_THREADS

# Margins of the third ECO (ps). A launching register is moved until its gate
# enable has the launch margin, since its new clock pin's wire is an
# estimate; on the routed top, the second ECO's estimate of its new nets
# missed setup by 39 ps and hold by 10 ps once routed.
export TOP_ECO3_LAUNCH_MARGIN   = 50
export TOP_ECO3_SETUP_MARGIN    = 25
export TOP_ECO3_HOLD_MARGIN     = 8

.PHONY: eco3-top
eco3-top: eco2-top
	$(call top_eco_stage,5_4_eco3,top_eco3.tcl,5_3_eco2,$(TOP_ECO3_SETTINGS),,FLW-021[1-9])

# Fourth ECO (top_eco4.tcl): long leaf nets split, early port registers
# delayed one at a time, the clock-mux select driver sized up, slew and hold
TOP_ECO4_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER ROUTE_ADJUSTMENT \
                    DONT_USE CELL_PAD_DETAIL SCAN_ENABLE TOP_SKEW_BUFFER TOP_SKEW_BUFFER_DELAY \
                    TOP_LEAF_CLUSTER_UM TOP_LEAF_SLEW_LIMIT TOP_PORT_REGISTER_EARLY \
                    TOP_SELECT_DRIVE TOP_ECO4_SLEW_MARGIN TOP_ECO4_SETUP_MARGIN TOP_ECO4_HOLD_MARGIN TOP_ECO4_REMOVAL_GUARD TOP_ECO4_LANE_GUARD \
                    TOP_THREADS

# A clk_dsp port register that arrives more than this (ps) ahead of the mean
# at SS or FF gets one TOP_SKEW_BUFFER ahead of its clock pin, unless the
# paths it launches would then lose their setup margin. Sign-off allows
# 44.4 ps at each corner; the ECO's estimate read the widest register 5 ps
# nearer the mean than sign-off did (41.2 against 46.2 ps at SS).
export TOP_PORT_REGISTER_EARLY  = 36
# Drive strength of the clock-mux select's inverter: at 4 the select pins
# read 214 ps of slew at SS on the routed wire, against 409 ps with INVx1
# and the limit of 320 ps.
export TOP_SELECT_DRIVE         = 8
# Slew and capacitance margin (%) of the fourth ECO's repair: the third
# ECO's 10% left six ingress nets up to 13 ps over the limit once routed.
export TOP_ECO4_SLEW_MARGIN     = 20
export TOP_ECO4_SETUP_MARGIN    = 10
export TOP_ECO4_HOLD_MARGIN     = 8
# Hold slack (ps) beyond the margin that a hold buffer's path must keep
# without the buffer before the buffer is removed
export TOP_ECO4_REMOVAL_GUARD   = 6
# and more on a path into or out of a lane, where flat timing at FF read
# hold 25 ps tighter than the lane's view (runs/top_eco2.rst)
export TOP_ECO4_LANE_GUARD      = 30

.PHONY: eco4-top
eco4-top: eco3-top
	$(call top_eco_stage,5_5_eco4,top_eco4.tcl,5_4_eco3,$(TOP_ECO4_SETTINGS),,FLW-02(2[1-9]|3[0-9]))

# Detailed routing, once, after the ECO stages that run on the global routes
TOP_DETAIL_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER DONT_USE \
                      TOP_THREADS

detail-route-top: private TOP_THREADS = 14

.PHONY: detail-route-top
detail-route-top: eco4-top
	$(call top_backend_stage,5_6_detail_route,top_detail_route.tcl,$(TOP)/5_5_eco4.odb,$(TOP_DETAIL_SETTINGS),5_5_eco4,$(LANE_FINAL_LIBS))
	@grep -E "Number of violations" $(TOP)/logs/5_6_detail_route.log | tail -n 1

# Fifth ECO (top_eco5.tcl): slew, setup and hold on the detailed route's
# extracted wires, routed with the sixth ECO
TOP_ECO5_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER ROUTE_ADJUSTMENT \
                    DONT_USE CELL_PAD_DETAIL SCAN_ENABLE TOP_ECO5_HOLD_MARGIN TOP_THREADS \
                    TOP_ECO_SLEW_MARGIN TOP_ECO5_SETUP_MARGIN TOP_SETUP_PASSES

# Hold margin (ps) of the fifth ECO. Its slack is read from extracted wires,
# which the flow's final reports matched to within 0.1 ps of sign-off after
# the third ECO, so the margin covers only the new buffers' own wires.
export TOP_ECO5_HOLD_MARGIN     = 5
# Setup margin (ps) of the fifth ECO, which repairs setup only where the
# routed top reads less: the GR estimate read setup 20 to 45 ps worse than
# the extracted wires on other ASAP7 blocks, so the routed top is expected
# above it.
export TOP_ECO5_SETUP_MARGIN    = 5

eco5-top: private TOP_THREADS = 14

.PHONY: eco5-top
eco5-top: detail-route-top
	$(call top_extract_stage,5_7_extract,5_6_detail_route)
	$(call top_eco_stage,5_8_eco5,top_eco5.tcl,5_6_detail_route,$(TOP_ECO5_SETTINGS),$(TOP)/5_7_extract.spef,FLW-024[1-6])

# Sixth ECO (top_eco6.tcl): clk_dsp port registers moved nearer the mean
# arrival, and hold in shift mode, on the detailed route's extraction with
# the fifth ECO's changes, which it routes with its own
export TOP_SHIFT_SDC     ?= $(abspath constraints/cpr_top.shift.sdc)
TOP_ECO6_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER ROUTE_ADJUSTMENT \
                    DONT_USE CELL_PAD_DETAIL TOP_ECO6_HOLD_MARGIN TOP_ECO6_SETUP_MARGIN TOP_THREADS \
                    TOP_SHIFT_CLOCK TOP_HCLK_REGISTERS TOP_SKEW_BUFFER TOP_SKEW_BUFFER_DELAY \
                    TOP_PORT_REGISTER_LIMIT \
                    SCAN_ENABLE TOP_SHIFT_PORT_BUDGET TOP_FUNC_PORT_BUDGET
# Hold margin (ps) of the sixth ECO: the session's shift-mode reading of the
# fifth ECO's result equalled sign-off's (-3.0 ps on the same endpoint), and
# the top has under 1 um2 of hold-buffer area left within its 8%.
export TOP_ECO6_HOLD_MARGIN     = 3
export TOP_ECO6_SETUP_MARGIN    = 10
# Port budgets (ps) for the sixth ECO's func setup slack, read from shift:
# the widest -max delay that the shift constraints give a port, and the
# widest that the func constraints give a clk_dsp port (the dm outputs)
export TOP_SHIFT_PORT_BUDGET    = 4000
export TOP_FUNC_PORT_BUDGET     = 445
# The clock that shift passes through both muxes, and the hclk registers,
# which sit on the host side of the register block and stay out of the
# clk_dsp mean
export TOP_SHIFT_CLOCK          = scan_clk
export TOP_HCLK_REGISTERS       = u_regs/u_host.*
# A clk_dsp port register more than this (ps) from the mean at SS or FF is
# moved: sign-off allows 44.4 ps, and the fifth ECO's signoff run read six
# registers between 40.1 and 47.9 ps ahead and two 47.0 ps behind. An early
# one gets a TOP_SKEW_BUFFER ahead of its clock pin; a late one a
# TOP_SKEW_BUFFER fed from its leaf driver's input.
export TOP_PORT_REGISTER_LIMIT  = 38

eco6-top: private TOP_THREADS = 14

.PHONY: eco6-top
eco6-top: eco5-top
	$(call top_eco_stage,5_10_eco6,top_eco6.tcl,5_8_eco5,$(TOP_ECO6_SETTINGS),$(TOP)/5_7_extract.spef,FLW-025[1-4],$(TOP)/stamps/5_8_eco5 $(TOP_SHIFT_SDC))

# Seventh ECO (top_eco7.tcl): slew, setup and hold on the sixth ECO's own
# extraction, func and shift hold together, with its own detailed route
TOP_ECO7_SETTINGS = TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER ROUTE_ADJUSTMENT \
                    DONT_USE CELL_PAD_DETAIL SCAN_ENABLE TOP_ECO7_HOLD_MARGIN TOP_ECO7_SETUP_MARGIN \
                    TOP_ECO_SLEW_MARGIN TOP_SETUP_PASSES TOP_THREADS
# Hold margin (ps): the final reports read the sixth ECO's result as
# sign-off did (-10.0 ps at FF on the same endpoint), so the margin covers
# the new buffers' own wires, which the session cannot see.
export TOP_ECO7_HOLD_MARGIN  = 4
# Setup is repaired only where it reads under this (ps); the sixth ECO's
# result read +2.6 ps at SS.
export TOP_ECO7_SETUP_MARGIN = 0

eco7-top: private TOP_THREADS = 11

.PHONY: eco7-top
eco7-top: eco6-top
	$(call top_extract_stage,5_11_extract,5_10_eco6)
	$(call top_eco_stage,5_12_eco7,top_eco7.tcl,5_10_eco6,$(TOP_ECO7_SETTINGS),$(TOP)/5_11_extract.spef,FLW-02(7[6-9]|8[015789]),$(TOP)/stamps/5_10_eco6 $(SCRIPTS)/top_eco_route.tcl)
	@$(TOP_ENV) STAGE_KEY="$(call stage_key,FILL_CELLS)" STAGE_INPUT=$(TOP)/5_12_eco7.odb STAGE_OUTPUT=$(TOP)/5_13_fill.odb \
	  $(STAGE) 5_13_fill $(TOP)/5_13_fill.odb $(TOP)/logs/5_13_fill.log \
	  "$(TOP)/stamps/5_12_eco7 $(SCRIPTS)/fill.tcl" -- $(TOP_OPENROAD) $(SCRIPTS)/fill.tcl

# The SRAM model has no layout: its cells stay empty in the stream.
.PHONY: final-top
final-top: eco7-top final-lane
	@$(TOP_ENV) STAGE_INPUT=$(TOP)/5_13_fill.odb STAGE_OUTPUT=$(TOP)/6_final.odb \
	  $(STAGE) 6_final $(TOP)/6_final.odb $(TOP)/logs/6_final.log \
	  "$(TOP)/stamps/5_13_fill $(SCRIPTS)/final.tcl" -- $(TOP_OPENROAD) $(SCRIPTS)/final.tcl
	@$(TOP_ENV) STAGE_KEY="" GDS_ALLOW_EMPTY="fakeregfile_128x64" $(STAGE) 6_gds $(TOP)/6_final.gds $(TOP)/logs/6_gds.log \
	  "$(TOP)/stamps/6_final $(LANE)/stamps/6_gds $(SCRIPTS)/stream_gds.sh" -- \
	  $(SCRIPTS)/stream_gds.sh cpr_top $(TOP)/6_final.def $(TOP)/6_final.gds \
	  $(LANE_VIEWS)/cpr_lane.lef $(TOP_SRAM_LEF) -- $(LANE)/6_final.gds
	$(call top_corner_reports,6_final,$(TOP)/6_final.spef)
