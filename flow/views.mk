# -----------------------------------------------------------------------------
# views.mk: hand-off views of both levels for chip integration
# -----------------------------------------------------------------------------

VIEWS = build/views

# ==============================================================================
# Inputs
# ==============================================================================

# Each level's stage, as the path of its files without suffix. The release
# takes the final stages; a trial run can name any stage with a built clock
# tree and an extraction, and each file can be named on its own.
VIEWS_LANE_STAGE   ?= $(LANE)/6_final
VIEWS_TOP_STAGE    ?= $(TOP)/6_final
VIEWS_LANE_MODELS  ?= $(LANE_VIEWS)

VIEWS_LANE_DB      ?= $(VIEWS_LANE_STAGE).odb
VIEWS_LANE_SPEF    ?= $(VIEWS_LANE_STAGE).spef
VIEWS_LANE_NETLIST ?= $(VIEWS_LANE_STAGE).v
VIEWS_LANE_GDS     ?= $(VIEWS_LANE_STAGE).gds
VIEWS_TOP_DB       ?= $(VIEWS_TOP_STAGE).odb
VIEWS_TOP_SPEF     ?= $(VIEWS_TOP_STAGE).spef
VIEWS_TOP_NETLIST  ?= $(VIEWS_TOP_STAGE).v
VIEWS_TOP_GDS      ?= $(VIEWS_TOP_STAGE).gds

VIEWS_CORNERS      = slow typical fast
VIEWS_MODES        = func shift
VIEWS_LANE_LIBS    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/cpr_lane_$(corner).lib)

VIEWS_INPUTS = $(VIEWS_LANE_DB) $(VIEWS_LANE_SPEF) $(VIEWS_LANE_NETLIST) $(VIEWS_LANE_GDS) \
               $(VIEWS_LANE_MODELS)/cpr_lane.lef \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LANE_MODELS)/cpr_lane_$(corner).lib) \
               $(VIEWS_TOP_DB) $(VIEWS_TOP_SPEF) $(VIEWS_TOP_NETLIST) $(VIEWS_TOP_GDS) \
               $(foreach level,cpr_lane cpr_top,$(foreach mode,$(VIEWS_MODES),constraints/$(level).$(mode).sdc))

# Kit libraries of each corner. The top adds the lane's model as read back
# here and the SRAM's typical view, which its constraints derate.
VIEWS_KIT_slow    = $(SLOW_LIBS)
VIEWS_KIT_typical = $(TYPICAL_LIBS)
VIEWS_KIT_fast    = $(FAST_LIBS)
views_libs = $(VIEWS_KIT_$(2)) $(if $(filter cpr_top,$(1)),$(VIEWS)/cpr_lane_$(2).lib $(TOP_SRAM_LIB))

VIEWS_THREADS  = 4
VIEWS_OPENROAD = $(OPENROAD_EXE) -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_ENV      = NUM_CORES=$(VIEWS_THREADS)

# views_session LEVEL, MODE, CORNER, SCRIPT, SDC, OUTPUT, LOG: one session of
# a level's database and extraction at one corner
define views_session
	@$(VIEWS_ENV) DESIGN=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_SDC=$(5) VIEWS_OUTPUT=$(6) \
	  VIEWS_DB=$(VIEWS_$(if $(filter cpr_top,$(1)),TOP,LANE)_DB) VIEWS_SPEF=$(VIEWS)/$(1).spef \
	  VIEWS_LIBS="$(call views_libs,$(1),$(3))" \
	  $(VIEWS_OPENROAD) $(SCRIPTS)/$(4) > $(VIEWS)/logs/$(7).log 2>&1 || \
	  { tail -n 20 $(VIEWS)/logs/$(7).log; echo "views: $(7) failed" >&2; exit 1; }

endef

# views_standalone LEVEL: standalone constraints of each mode and corner
define views_standalone
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_session,$(1),$(mode),$(corner),views_sdc.tcl,constraints/$(1).$(mode).sdc,$(VIEWS)/$(1).$(mode).$(corner).sdc,sdc_$(1)_$(mode)_$(corner))))
endef

# views_compare LEVEL, MODE, CORNER: slack under the committed and the
# standalone constraints, within 0.1 ps
define views_compare
	@$(PYTHON_EXE) $(SCRIPTS)/views_compare.py $(VIEWS)/reports/$(1).$(2).$(3).committed.slack \
	  $(VIEWS)/reports/$(1).$(2).$(3).standalone.slack > $(VIEWS)/reports/$(1).$(2).$(3).compare 2>&1 || \
	  { cat $(VIEWS)/reports/$(1).$(2).$(3).compare; echo "views: $(1) $(2) $(3) differs" >&2; exit 1; }
	@printf "%-9s %-6s %-5s %s\n" $(1) $(2) $(3) "$$(head -n 1 $(VIEWS)/reports/$(1).$(2).$(3).compare)"

endef

# views_timing LEVEL: both constraints of each mode timed at SS and FF
define views_timing_corner
$(call views_session,$(1),$(2),$(3),views_timing.tcl,constraints/$(1).$(2).sdc,$(VIEWS)/reports/$(1).$(2).$(3).committed.slack,timing_$(1)_$(2)_$(3)_committed)$(call views_session,$(1),$(2),$(3),views_timing.tcl,$(VIEWS)/$(1).$(2).$(3).sdc,$(VIEWS)/reports/$(1).$(2).$(3).standalone.slack,timing_$(1)_$(2)_$(3)_standalone)$(call views_compare,$(1),$(2),$(3))
endef

define views_timing
$(foreach mode,$(VIEWS_MODES),$(foreach corner,slow fast,$(call views_timing_corner,$(1),$(mode),$(corner))))
endef

# ==============================================================================
# Views
# ==============================================================================

.PHONY: views
views:
	@missing=0; for file in $(VIEWS_INPUTS); do \
	  [ -f $$file ] || { echo "views: missing input $$file" >&2; missing=1; }; \
	done; exit $$missing
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs $(VIEWS)/reports $(VIEWS)/bad

# Layout, abstract, models, netlists and extraction
	@cp $(VIEWS_LANE_GDS)                  $(VIEWS)/cpr_lane.gds
	@cp $(VIEWS_TOP_GDS)                   $(VIEWS)/cpr_top.gds
	@cp $(VIEWS_LANE_MODELS)/cpr_lane.lef  $(VIEWS)/cpr_lane.lef
	@for corner in $(VIEWS_CORNERS); do cp $(VIEWS_LANE_MODELS)/cpr_lane_$$corner.lib $(VIEWS)/; done
	@cp $(VIEWS_LANE_NETLIST)              $(VIEWS)/cpr_lane.v
	@cp $(VIEWS_TOP_NETLIST)               $(VIEWS)/cpr_top.v
	@cp $(VIEWS_LANE_SPEF)                 $(VIEWS)/cpr_lane.spef
	@cp $(VIEWS_TOP_SPEF)                  $(VIEWS)/cpr_top.spef

# Lane views read back, before the top reads them
	@$(VIEWS_ENV) DESIGN=cpr_lane VIEWS_LEF=$(VIEWS)/cpr_lane.lef VIEWS_NETLIST=$(VIEWS)/cpr_lane.v \
	  VIEWS_LIBS="$(VIEWS_LANE_LIBS)" $(VIEWS_OPENROAD) $(SCRIPTS)/views_readback.tcl \
	  > $(VIEWS)/logs/readback.log 2>&1 || { tail -n 30 $(VIEWS)/logs/readback.log; exit 1; }
	@grep -E "^(netlist|abstract|liberty|views) " $(VIEWS)/logs/readback.log
	@sed 's/pin("rec_valid")/pin("rec_valid_renamed")/' $(VIEWS)/cpr_lane_slow.lib > $(VIEWS)/bad/cpr_lane_slow.lib
	@if cmp -s $(VIEWS)/cpr_lane_slow.lib $(VIEWS)/bad/cpr_lane_slow.lib; \
	  then echo "views: no pin rec_valid to rename in cpr_lane_slow.lib" >&2; exit 1; fi
	@if $(VIEWS_ENV) DESIGN=cpr_lane VIEWS_LEF=$(VIEWS)/cpr_lane.lef VIEWS_NETLIST=$(VIEWS)/cpr_lane.v \
	  VIEWS_LIBS="$(VIEWS)/bad/cpr_lane_slow.lib $(filter-out %_slow.lib,$(VIEWS_LANE_LIBS))" \
	  $(VIEWS_OPENROAD) $(SCRIPTS)/views_readback.tcl > $(VIEWS)/logs/readback_bad.log 2>&1; \
	  then echo "views_readback.tcl passed a model with rec_valid renamed" >&2; exit 1; \
	  elif grep "mismatch.*no pin rec_valid$$" $(VIEWS)/logs/readback_bad.log; \
	  then echo "views_readback.tcl rejects the renamed pin"; \
	  else tail -n 30 $(VIEWS)/logs/readback_bad.log >&2; exit 1; fi

# Standalone constraints
	$(call views_standalone,cpr_lane)
	$(call views_standalone,cpr_top)
	@grep -h "FLW-0412" $(VIEWS)/logs/sdc_*.log

# Timing under the committed and the standalone constraints
	$(call views_timing,cpr_lane)
	$(call views_timing,cpr_top)
	@awk '/set_input_delay -clock clk_dsp -max/ && !done { $$5 = sprintf("%.3f", $$5 + 1); done = 1 } { print }' \
	  $(VIEWS)/cpr_top.func.slow.sdc > $(VIEWS)/bad/cpr_top.func.slow.sdc
	@if cmp -s $(VIEWS)/cpr_top.func.slow.sdc $(VIEWS)/bad/cpr_top.func.slow.sdc; \
	  then echo "views: no clk_dsp input delay to change in cpr_top.func.slow.sdc" >&2; exit 1; fi
	$(call views_session,cpr_top,func,slow,views_timing.tcl,$(VIEWS)/bad/cpr_top.func.slow.sdc,$(VIEWS)/bad/cpr_top.func.slow.slack,timing_bad)
	@if $(PYTHON_EXE) $(SCRIPTS)/views_compare.py $(VIEWS)/reports/cpr_top.func.slow.committed.slack \
	  $(VIEWS)/bad/cpr_top.func.slow.slack > $(VIEWS)/bad/cpr_top.func.slow.compare 2>&1; \
	  then echo "views_compare.py passed constraints with one input delay 1 ps later" >&2; exit 1; \
	  elif grep -m 1 "^differs .* setup" $(VIEWS)/bad/cpr_top.func.slow.compare; \
	  then echo "views_compare.py rejects the changed delay"; \
	  else cat $(VIEWS)/bad/cpr_top.func.slow.compare >&2; exit 1; fi

# Where each view came from
	@{ printf "%-28s %s\n" cpr_top.gds $(VIEWS_TOP_GDS) cpr_lane.gds $(VIEWS_LANE_GDS) \
	    cpr_lane.lef $(VIEWS_LANE_MODELS)/cpr_lane.lef; \
	  for corner in $(VIEWS_CORNERS); do printf "%-28s %s\n" cpr_lane_$$corner.lib $(VIEWS_LANE_MODELS)/cpr_lane_$$corner.lib; done; \
	  printf "%-28s %s\n" cpr_top.v $(VIEWS_TOP_NETLIST) cpr_lane.v $(VIEWS_LANE_NETLIST) \
	    cpr_top.spef $(VIEWS_TOP_SPEF) cpr_lane.spef $(VIEWS_LANE_SPEF); \
	  for level in cpr_top cpr_lane; do for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    printf "%-28s %s\n" $$level.$$mode.$$corner.sdc "constraints/$$level.$$mode.sdc on $$( [ $$level = cpr_top ] \
	      && echo $(VIEWS_TOP_DB) || echo $(VIEWS_LANE_DB) )"; done; done; done; } > $(VIEWS)/sources
	@ls -l $(VIEWS)
