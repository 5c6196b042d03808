# -----------------------------------------------------------------------------
# backend.mk: lane scan stitching, clock tree and global route
# -----------------------------------------------------------------------------

STITCH_SETTINGS = SCAN_ENABLE DONT_USE CELL_PAD_DETAIL
CTS_SETTINGS    = DONT_USE CELL_PAD_DETAIL CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE \
                  CTS_CLUSTER_DIAMETER SETUP_MARGIN HOLD_MARGIN SCAN_ENABLE_BUFFER SLEW_MARGIN
ROUTE_SETTINGS  = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ADJUSTMENT

# ==============================================================================
# Settings
# ==============================================================================

# Clock tree in SLVT: with LVT buffers the latest flop sat 290 ps behind
# clk_dsp, and BUFx16f at the root took another 15 ps off.
export CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS          = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
                              BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 40

# Repair margins (ps). Global-route parasitics took 10 to 15 ps of setup from
# the placement estimate. Hold is repaired on the placement estimate alone,
# and at 10 ps the routed lane read -2.3 ps at FF on a scan path
# (u_polar angle into u_derotate derotated SI, runs/input_scale.rst).
export SETUP_MARGIN         = 15
export HOLD_MARGIN          = 20
# Buffer between the scan_en port and its tree
export SCAN_ENABLE_BUFFER   = BUFx4_ASAP7_75t_R
# Slew and capacitance margin (%) of the repair after the clock tree
export SLEW_MARGIN          = 20

# Share of each layer's tracks that global routing keeps back
export ROUTE_ADJUSTMENT     = 0.25

# corner_reports STAGE, SPEF: timing and clock summary in each mode and
# corner, one corner a session; rerun only when the stage's result changes
LANE_SHIFT_SDC = constraints/cpr_lane.shift.sdc

define corner_reports
	@STAGE_KEY="" $(STAGE) $(1)_reports $(LANE)/reports/$(1)_shift_fast.summary $(LANE)/logs/$(1)_reports.log \
	  "$(LANE)/stamps/$(1) $(SCRIPTS)/corner_timing.tcl $(LANE_SDC) $(LANE_SHIFT_SDC) $(2)" -- bash -c ' \
	  for view in func:$(LANE_SDC) shift:$(LANE_SHIFT_SDC); do \
	    for corner in slow fast; do \
	      log=$(LANE)/logs/$(1)_$${view%%:*}_$$corner.log; \
	      STAGE_INPUT=$(LANE)/$(1).odb STAGE_SPEF=$(2) VIEW_CORNER=$$corner VIEW_MODE=$${view%%:*} \
	        LANE_SDC=$${view#*:} $(OPENROAD) $(SCRIPTS)/corner_timing.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	    done; \
	  done'
	@cd $(LANE)/reports && paste $(1)_func_slow.summary $(1)_func_fast.summary \
	  $(1)_shift_slow.summary $(1)_shift_fast.summary | \
	  awk '{ printf "%-18s %10s %10s %10s %10s\n", $$1, $$2, $$4, $$6, $$8 }'
endef

# ==============================================================================
# Stages
# ==============================================================================

.PHONY: stitch-lane
stitch-lane: place-lane
	$(call lane_stage,4_1_scan_stitch,scan_stitch.tcl,$(LANE)/3_3_detail_place.odb,$(STITCH_SETTINGS),3_3_detail_place)
	@STAGE_INPUT=$(LANE)/4_1_scan_stitch.odb $(OPENROAD) $(SCRIPTS)/scan_trace.tcl \
	  > $(LANE)/logs/scan_trace.log 2>&1 || { tail -n 30 $(LANE)/logs/scan_trace.log; exit 1; }
	@grep -E "^chain|FLW-0071" $(LANE)/logs/scan_trace.log
	@if STAGE_INPUT=$(LANE)/3_3_detail_place.odb $(OPENROAD) $(SCRIPTS)/scan_trace.tcl \
	  > $(LANE)/logs/scan_trace_bad.log 2>&1; \
	  then echo "scan_trace.tcl passed the unstitched database" >&2; exit 1; \
	  elif grep "FLW-0070" $(LANE)/logs/scan_trace_bad.log; \
	  then echo "scan_trace.tcl rejects the unstitched chains"; \
	  else tail -n 30 $(LANE)/logs/scan_trace_bad.log >&2; exit 1; fi

.PHONY: cts-lane
cts-lane: stitch-lane
	$(call lane_stage,4_2_cts,cts.tcl,$(LANE)/4_1_scan_stitch.odb,$(CTS_SETTINGS),4_1_scan_stitch)
	$(call corner_reports,4_2_cts,)
	@cat $(LANE)/reports/4_2_cts.hold_buffers

.PHONY: route-lane
route-lane: cts-lane
	$(call lane_stage,5_1_global_route,global_route.tcl,$(LANE)/4_2_cts.odb,$(ROUTE_SETTINGS),4_2_cts)
	$(call corner_reports,5_1_global_route,$(LANE)/5_1_global_route.spef)
	@cat $(LANE)/reports/5_1_global_route.route

# ==============================================================================
# Detailed routing, hand-off files and views
# ==============================================================================

# Fill after routing is filler alone, in every flavour: decap cells placed
# then can break spacing to the wires.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

DETAIL_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER DONT_USE
LANE_ECO_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ADJUSTMENT DONT_USE \
                    CELL_PAD_DETAIL LANE_SLEW_LIMIT LANE_ECO_SLEW_MARGIN LANE_ECO_GROUP LANE_ECO_BUFFER

# The ECO on the routed lane's extraction (lane_eco.tcl): a net over the
# slew limit less the margin (%) gets its loads split into groups of at most
# LANE_ECO_GROUP, each behind one buffer. The limit (ps) is the kit's
# default_max_transition, which sign-off judges.
export LANE_SLEW_LIMIT      = 320
export LANE_ECO_SLEW_MARGIN = 10
export LANE_ECO_GROUP       = 16
export LANE_ECO_BUFFER      = BUFx4f_ASAP7_75t_L
LANE_VIEWS      = $(LANE)/final

.PHONY: detail-route-lane
detail-route-lane: route-lane
	$(call lane_stage,5_2_detail_route,detail_route.tcl,$(LANE)/5_1_global_route.odb,$(DETAIL_SETTINGS),5_1_global_route)
	@grep -E "Number of violations" $(LANE)/logs/5_2_detail_route.log | tail -n 1
	@STAGE_INPUT=$(LANE)/5_2_detail_route.odb STAGE_OUTPUT=$(LANE)/5_3_extract.spef \
	  $(STAGE) 5_3_extract $(LANE)/5_3_extract.spef $(LANE)/logs/5_3_extract.log \
	  "$(LANE)/stamps/5_2_detail_route $(SCRIPTS)/top_extract.tcl" -- $(OPENROAD) $(SCRIPTS)/top_extract.tcl
	@STAGE_KEY="$(call stage_key,$(LANE_ECO_SETTINGS))" STAGE_INPUT=$(LANE)/5_2_detail_route.odb \
	  STAGE_SPEF=$(LANE)/5_3_extract.spef STAGE_OUTPUT=$(LANE)/5_4_eco.odb \
	  $(STAGE) 5_4_eco $(LANE)/5_4_eco.odb $(LANE)/logs/5_4_eco.log \
	  "$(LANE)/stamps/5_3_extract $(SCRIPTS)/lane_eco.tcl $(SCRIPTS)/top_procs.tcl $(LANE_TCL)" -- \
	  $(OPENROAD) $(SCRIPTS)/lane_eco.tcl
	@grep -E "FLW-030[4-9]" $(LANE)/logs/5_4_eco.log
	$(call lane_stage,5_5_fill,fill.tcl,$(LANE)/5_4_eco.odb,FILL_CELLS,5_4_eco)

# The final stage writes 6_final.{odb,spef,v,def}; its stamp stands on the
# database alone.
.PHONY: final-lane
final-lane: detail-route-lane
	$(call lane_stage,6_final,final.tcl,$(LANE)/5_5_fill.odb,,5_5_fill)
	@STAGE_KEY="" $(STAGE) 6_gds $(LANE)/6_final.gds $(LANE)/logs/6_gds.log \
	  "$(LANE)/stamps/6_final $(SCRIPTS)/stream_gds.sh" -- $(SCRIPTS)/stream_gds.sh cpr_lane $(LANE)/6_final.def $(LANE)/6_final.gds
	$(call corner_reports,6_final,$(LANE)/6_final.spef)

# Views for the top, one corner a session, from the routed lane
.PHONY: views-lane
views-lane: final-lane
	@STAGE_KEY="" $(STAGE) 6_views $(LANE_VIEWS)/cpr_lane_fast.lib $(LANE)/logs/6_views.log \
	  "$(LANE)/stamps/6_final $(SCRIPTS)/timing_model.tcl $(LANE_TCL) $(LANE)/6_final.spef" -- bash -c ' \
	  for corner in slow typical fast; do \
	    STAGE_INPUT=$(LANE)/6_final.odb STAGE_SPEF=$(LANE)/6_final.spef VIEW_CORNER=$$corner \
	      VIEW_DIR=$(LANE_VIEWS) $(OPENROAD) $(SCRIPTS)/timing_model.tcl \
	      > $(LANE)/logs/6_view_$$corner.log 2>&1 || { tail -n 30 $(LANE)/logs/6_view_$$corner.log; exit 1; }; \
	  done'
	@ls -l $(LANE_VIEWS)
