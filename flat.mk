#==============================================================================
# flat.mk
# Flat timing of the cluster with its lanes
#==============================================================================

# This file is read after the Makefile's kit and design variables and must
# not set the default goal.
FLAT_GOAL := $(.DEFAULT_GOAL)

# The flat check reads the final netlists and SPEF that the flow wrote last
# and never starts the flow itself.
FLAT            := build/flat
FLAT_THREADS    ?= 4
FLAT_NETLISTS   := $(LANE)/6_final.v $(CLUSTER)/6_final.v
FLAT_SPEF       := $(CLUSTER)/6_final.spef
FLAT_LANES      := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_BLOCK_SPEF := $(foreach lane,$(FLAT_LANES),$(lane) $(LANE)/6_final.spef)
FLAT_MACROS     := $(foreach macro,$(LANE_MACROS) $(CLUSTER_MACROS),$(LIB_DIR)/$(macro).lib)
FLAT_LIBERTY_ss := $(LIB_SS) $(SLVT_SS) $(FLAT_MACROS)
FLAT_LIBERTY_ff := $(LIB_FF) $(SLVT_FF) $(FLAT_MACROS)

# A grade names its own constraints.
FLAT_SDC_func  ?= constraints/cluster_func.sdc
FLAT_SDC_shift ?= constraints/cluster_shift.sdc

# $(1) mode, $(2) corner, $(3) constraints, $(4) report stem, $(5) lane SPEF
# pairs. One corner a session, so that no view mixes corners.
flat_session = env FLAT_TOP=vse_cluster FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) \
    FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" FLAT_NETLISTS="$(FLAT_NETLISTS)" \
    FLAT_SPEF=$(FLAT_SPEF) FLAT_BLOCK_SPEF="$(5)" FLAT_REPORT=$(4).rpt FLAT_ENDPOINTS=$(4).endpoints \
    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(4).log 2>&1

.PHONY: flat-timing flat-timing-test

# Each session judges setup and hold, so both modes run at both corners.
# Every session runs, and the target fails if any of them failed.
flat_run = echo "flat timing: $(1) $(2)"; \
    $(call flat_session,$(1),$(2),$(3),$(FLAT)/$(1)_$(2),$(FLAT_BLOCK_SPEF)) || status=1; \
    cat $(FLAT)/$(1)_$(2).rpt

flat-timing:
	@mkdir -p $(FLAT)
	@status=0; \
	$(call flat_run,func,ss,$(FLAT_SDC_func)); \
	$(call flat_run,func,ff,$(FLAT_SDC_func)); \
	$(call flat_run,shift,ss,$(FLAT_SDC_shift)); \
	$(call flat_run,shift,ff,$(FLAT_SDC_shift)); \
	exit $$status

# The check must fail on a core clock 150 ps shorter, on a fill input
# delay that leaves the port paths too little of the period, and on a lane
# copy whose SPEF was left out.
FLAT_TEST         := $(FLAT)/test
FLAT_SPEF_MISSING := $(foreach lane,$(filter-out u_lane2,$(FLAT_LANES)),$(lane) $(LANE)/6_final.spef)

flat-timing-test:
	@mkdir -p $(FLAT_TEST)
	sed -f tests/cases/flat_short_period.sed constraints/cluster_func.sdc > $(FLAT_TEST)/cluster_short.sdc
	! $(call flat_session,func,ss,$(FLAT_TEST)/cluster_short.sdc,$(FLAT_TEST)/short_period,$(FLAT_BLOCK_SPEF))
	grep '^FAIL  setup: .* inside' $(FLAT_TEST)/short_period.rpt
	sed -f tests/cases/flat_fill_delay.sed constraints/cluster_func.sdc > $(FLAT_TEST)/cluster_fill_delay.sdc
	grep -q '^set_input_delay  {\*}$$outside -max 900 $$fill_inputs$$' $(FLAT_TEST)/cluster_fill_delay.sdc
	! $(call flat_session,func,ss,$(FLAT_TEST)/cluster_fill_delay.sdc,$(FLAT_TEST)/fill_delay,$(FLAT_BLOCK_SPEF))
	grep '^FAIL  setup: .* ports' $(FLAT_TEST)/fill_delay.rpt
	! $(call flat_session,func,ff,constraints/cluster_func.sdc,$(FLAT_TEST)/lane_spef_missing,$(FLAT_SPEF_MISSING))
	grep '^FAIL  .* loaded drivers without parasitics: u_lane2/' $(FLAT_TEST)/lane_spef_missing.rpt

.DEFAULT_GOAL := $(FLAT_GOAL)
