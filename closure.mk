#==============================================================================
# closure.mk
# Closure figures of the final lane and cluster
#==============================================================================

# This file is read after the Makefile's kit and design variables and must
# not set the default goal.
CLOSURE_GOAL := $(.DEFAULT_GOAL)

# The analyses read the final databases that the flow wrote last and never
# start the flow themselves.
CLOSURE         := build/closure
CLOSURE_THREADS ?= 4

#---- ECO room ----
# $(1) constraints, $(2) work folder, $(3) further options
eco_room = python3 scripts/eco_room.py --top vse_lane --netlist $(LANE)/6_final.v --spef $(LANE)/6_final.spef \
    --sdc $(1) --liberty $(LIBERTY_lane) --def $(LANE)/6_final.def --lef $(LEF_lane) \
    --threads $(CLOSURE_THREADS) --work $(2) $(3) > $(2).rpt

.PHONY: eco-room eco-room-test

eco-room:
	@mkdir -p $(CLOSURE)
	$(call eco_room,constraints/lane_func.sdc,$(CLOSURE)/eco_room) || { cat $(CLOSURE)/eco_room.rpt; false; }
	cat $(CLOSURE)/eco_room.rpt

# The check must fail on a core clock 150 ps shorter, at the drop test
# that passes at 1 GHz, and on a density limit below the measured one.
ECO_ROOM_TEST := $(CLOSURE)/eco_room_test

eco-room-test:
	@mkdir -p $(ECO_ROOM_TEST)
	sed -f tests/cases/flat_short_period.sed constraints/lane_func.sdc > $(ECO_ROOM_TEST)/lane_short.sdc
	grep -q '^set core_period 850$$' $(ECO_ROOM_TEST)/lane_short.sdc
	! $(call eco_room,$(ECO_ROOM_TEST)/lane_short.sdc,$(ECO_ROOM_TEST)/short_period)
	grep '^FAIL  setup slack .* at g_bank\[0\]\.u_bank\.drop' $(ECO_ROOM_TEST)/short_period.rpt
	! $(call eco_room,constraints/lane_func.sdc,$(ECO_ROOM_TEST)/dense,--max-density 45)
	grep '^FAIL  density .* near ring node' $(ECO_ROOM_TEST)/dense.rpt

#---- Cells by class ----
# placed_cells of each level's last whole sign-off shows which classes
# that figure counts.
.PHONY: cell-classes

cell_classes = python3 scripts/cell_classes.py --top $(2) --def build/$(1)/6_final.def --netlist build/$(1)/6_final.v \
    --synth build/$(1)/1_synth.v --lef $(LEF_$(1)) --signoff-report $(SIGNOFF_OUT)/$(1)/report.json \
    > $(CLOSURE)/cell_classes_$(1).rpt || { cat $(CLOSURE)/cell_classes_$(1).rpt; false; }

cell-classes:
	@mkdir -p $(CLOSURE)
	$(call cell_classes,lane,vse_lane)
	$(call cell_classes,cluster,vse_cluster)
	cat $(CLOSURE)/cell_classes_lane.rpt $(CLOSURE)/cell_classes_cluster.rpt

#---- Worst paths ----
# Setup at the slow corner and hold at the fast one in functional mode, one
# corner a session, on the flow's own extraction unless another is given.
.PHONY: path-tables

PATHS_COUNT              := 10
PATHS_LIBERTY_lane_ss    := $(LIBERTY_lane)
PATHS_LIBERTY_lane_ff    := $(LIBERTY_lane_ff)
PATHS_LIBERTY_cluster_ss := $(LIBERTY_cluster)
PATHS_LIBERTY_cluster_ff := $(LIBERTY_cluster_ff)
PATHS_SPEF_lane_ss       ?= $(LANE)/6_final.spef
PATHS_SPEF_lane_ff       ?= $(LANE)/6_final.spef
PATHS_SPEF_cluster_ss    ?= $(CLUSTER)/6_final.spef
PATHS_SPEF_cluster_ff    ?= $(CLUSTER)/6_final.spef

# Fill data into a lane SRAM, the thinnest hold margin of the last sign-off
PATHS_FOCUS_lane_ff ?= g_bank[0].u_bank.g_sram[0].u_sram.u_macro/wd_in[69]

# $(1) level, $(2) top, $(3) corner, $(4) check
path_table = echo "paths: $(1) $(3)"; \
    env PATHS_TOP=$(2) PATHS_CHECK=$(4) PATHS_COUNT=$(PATHS_COUNT) PATHS_CORNER=$(3) \
    PATHS_LIBERTY="$(PATHS_LIBERTY_$(1)_$(3))" PATHS_NETLIST=build/$(1)/6_final.v \
    PATHS_SPEF=$(PATHS_SPEF_$(1)_$(3)) PATHS_SDC=constraints/$(1)_func.sdc PATHS_FOCUS="$(PATHS_FOCUS_$(1)_$(3))" \
    PATHS_REPORT=$(CLOSURE)/paths_$(1)_$(3).rpt \
    sta -no_init -no_splash -threads $(CLOSURE_THREADS) -exit scripts/path_table.tcl \
    > $(CLOSURE)/paths_$(1)_$(3).log 2>&1 || status=1; \
    cat $(CLOSURE)/paths_$(1)_$(3).rpt

path-tables:
	@mkdir -p $(CLOSURE)
	@status=0; \
	$(call path_table,lane,vse_lane,ss,max); \
	$(call path_table,lane,vse_lane,ff,min); \
	$(call path_table,cluster,vse_cluster,ss,max); \
	$(call path_table,cluster,vse_cluster,ff,min); \
	exit $$status

#---- Hold of the scan hops behind the tree ----
# Each scan hop of the grade's lane at FF, on the tree's database with
# placement parasitics, as its repair stage sees hold before any hold
# buffer. Another build is read by setting HOP_LANE, for example
# HOP_LANE=other/build/fast/lane HOP_NAME=other.
.PHONY: scan-hop-hold scan-hop-hold-test

HOP_LANE  ?= $(FAST)/lane
HOP_NAME  ?= lane
HOP_TABLE := $(CLOSURE)/scan_hops_$(HOP_NAME).txt

scan-hop-hold: export GRADE := fast
scan-hop-hold:
	@mkdir -p $(CLOSURE)
	$(call layout,fast/lane,flow/scan_hop_hold.tcl,$(HOP_LANE)/4_1_tree.odb,$(CLOSURE)/scan_hops_$(HOP_NAME).done,$(HOP_TABLE),$(LIBERTY_fast/lane_ff))
	python3 scripts/scan_hop_summary.py $(HOP_TABLE) | tee $(HOP_TABLE:.txt=.rpt)

# The summary must fail on a table with a garbled figure and an untimed
# scan input.
scan-hop-hold-test:
	sed -f tests/cases/scan_hop_garbled.sed $(HOP_TABLE) > $(CLOSURE)/scan_hops_garbled.txt
	! python3 scripts/scan_hop_summary.py $(CLOSURE)/scan_hops_garbled.txt > $(CLOSURE)/scan_hops_garbled.rpt
	grep -q '^FAIL  .*: unread figures: hop ' $(CLOSURE)/scan_hops_garbled.rpt
	grep -q '^FAIL  .*: scan input of .* is untimed' $(CLOSURE)/scan_hops_garbled.rpt

#---- Hold buffers by cause ----
# Another build is read by setting its folders, for example
# HOLD_lane=build/eco1/lane HOLD_cluster=build/eco1/cluster.
.PHONY: hold-causes hold-causes-test

HOLD_LEVELS      ?= lane cluster
HOLD_lane        ?= $(LANE)
HOLD_cluster     ?= $(CLUSTER)
HOLD_TOP_lane    := vse_lane
HOLD_TOP_cluster := vse_cluster
# The SLVT LEF serves the grade's layouts and does no harm to the base's.
HOLD_LEF_lane    ?= $(LEF_lane) $(SLVT_LEF)
HOLD_LEF_cluster ?= $(patsubst $(LANE)/%,$(HOLD_lane)/%,$(LEF_cluster)) $(SLVT_LEF)

# $(1) level, $(2) netlist, $(3) report
hold_causes = python3 scripts/hold_causes.py --top $(HOLD_TOP_$(1)) --def $(HOLD_$(1))/6_final.def \
    --netlist $(2) --lef $(HOLD_LEF_$(1)) > $(3)

hold-causes:
	@mkdir -p $(CLOSURE)
	@status=0; \
	$(foreach level,$(HOLD_LEVELS),echo "hold causes: $(HOLD_$(level))"; \
	$(call hold_causes,$(level),$(HOLD_$(level))/6_final.v,$(CLOSURE)/hold_causes_$(level).rpt) || status=1; \
	cat $(CLOSURE)/hold_causes_$(level).rpt;) \
	exit $$status

# The report must fail on a lane netlist in which one hold buffer has a
# master that no LEF file holds, another is cut from its driver, and a port
# buffer is a hold cell that the DEF does not have.
HOLD_TEST := $(CLOSURE)/hold_causes_test

hold-causes-test:
	@mkdir -p $(HOLD_TEST)
	sed -f tests/cases/lane_hold_cut.sed -f tests/cases/lane_port_hold_cell.sed $(HOLD_lane)/6_final.v > $(HOLD_TEST)/lane.v
	grep -q '^ BUFx2_ASAP7_75t_Z hold10000 ' $(HOLD_TEST)/lane.v
	grep -q '^ BUFx2_ASAP7_75t_L hold10001 (\.A([^)]*_cut)' $(HOLD_TEST)/lane.v
	grep -q '^ HB1xp67_ASAP7_75t_L input[0-9]* (\.A(fill_data\[0\])' $(HOLD_TEST)/lane.v
	! $(call hold_causes,lane,$(HOLD_TEST)/lane.v,$(HOLD_TEST)/lane.rpt)
	grep '^FAIL  cell BUFx2_ASAP7_75t_Z has no pin directions' $(HOLD_TEST)/lane.rpt
	grep '^FAIL  hold10001 is fed by net .*_cut, which has no driver' $(HOLD_TEST)/lane.rpt
	grep '^FAIL  input[0-9]* is HB1xp67_ASAP7_75t_L in the netlist and BUFx2_ASAP7_75t_L in the DEF' $(HOLD_TEST)/lane.rpt

#---- Hold budget at the lane's pins ----
# Earliest arrival at each pin group of the four lane copies, and the
# latest hold requirement of their loads at the top, counted from the
# lane's reference register, at FF with the flow's extraction of both
# levels. The grade's build by default.
.PHONY: lane-pin-budget lane-pin-budget-test

PIN_LANE    ?= build/fast/lane
PIN_CLUSTER ?= build/fast/cluster
PIN_MARGIN  ?= 10
PIN_SPEF_lane    ?= $(PIN_LANE)/6_final.spef
PIN_SPEF_cluster ?= $(PIN_CLUSTER)/6_final.spef
PIN_LANE_SDC    ?= constraints/lane_fast_func.sdc
PIN_CLUSTER_SDC ?= constraints/cluster_fast_func.sdc
PIN_LIBERTY_lane    = $(LIB_FF) $(SLVT_FF) $(foreach macro,$(LANE_MACROS),$(LIB_DIR)/$(macro).lib)
PIN_LIBERTY_cluster = $(LIB_FF) $(SLVT_FF) $(foreach macro,$(CLUSTER_MACROS),$(LIB_DIR)/$(macro).lib) \
                      $(PIN_LANE)/views/vse_lane_ff.lib

# $(1) role, $(2) top, $(3) folder, $(4) constraints, $(5) report
pin_budget = env PIN_ROLE=$(1) PIN_TOP=$(2) PIN_LIBERTY="$(PIN_LIBERTY_$(1))" PIN_NETLIST=$(3)/6_final.v \
    PIN_SPEF=$(PIN_SPEF_$(1)) PIN_SDC=$(4) PIN_REFERENCE=$(CLOSURE)/lane_pin_reference.rpt \
    PIN_MARGIN=$(PIN_MARGIN) PIN_HOLD_UNCERTAINTY=8 PIN_REPORT=$(5) \
    sta -no_init -no_splash -threads $(CLOSURE_THREADS) -exit scripts/lane_pin_budget.tcl > $(5:.rpt=.log) 2>&1

lane-pin-budget:
	@mkdir -p $(CLOSURE)
	$(call pin_budget,lane,vse_lane,$(PIN_LANE),$(PIN_LANE_SDC),$(CLOSURE)/lane_pin_reference.rpt) \
	    || { cat $(CLOSURE)/lane_pin_reference.rpt; false; }
	$(call pin_budget,cluster,vse_cluster,$(PIN_CLUSTER),$(PIN_CLUSTER_SDC),$(CLOSURE)/lane_pin_budget.rpt) \
	    || { cat $(CLOSURE)/lane_pin_budget.rpt; false; }
	cat $(CLOSURE)/lane_pin_reference.rpt $(CLOSURE)/lane_pin_budget.rpt

# The cluster's session must fail where the lane's reference is missing.
lane-pin-budget-test:
	@mkdir -p $(CLOSURE)/pin_test
	! $(MAKE) --no-print-directory lane-pin-budget CLOSURE=$(CLOSURE)/pin_test PIN_LANE_SDC=constraints/clock_period.sdc
	grep '^FAIL  no single reference register of clk' $(CLOSURE)/pin_test/lane_pin_reference.rpt

#---- Hold correlation ----
# Hold slack of every endpoint at FF read with the flow's parasitics and
# with those of a sign-off run, and the flat check's reading, from which
# the flow's guard band is set. The grade's build by default.
.PHONY: hold-correlation hold-correlation-test

CORR_lane      ?= build/fast/lane
CORR_cluster   ?= build/fast/cluster
CORR_SIGNOFF_lane    ?= $(SIGNOFF_OUT)/lane_fast
CORR_SIGNOFF_cluster ?= $(SIGNOFF_OUT)/cluster_fast
CORR_FLAT      ?= build/flat/fast
CORR_WINDOW    ?= 60
CORR_PREFIX_lane    := u_lane0/
CORR_PREFIX_cluster :=
CORR_LIBERTY_lane    = $(LIB_FF) $(SLVT_FF) $(foreach macro,$(LANE_MACROS),$(LIB_DIR)/$(macro).lib)
CORR_LIBERTY_cluster = $(LIB_FF) $(SLVT_FF) $(foreach macro,$(CLUSTER_MACROS),$(LIB_DIR)/$(macro).lib) \
                       $(CORR_lane)/views/vse_lane_ff.lib

# $(1) level, $(2) folder, $(3) SPEF, $(4) output
endpoint_slack = env SLACK_TOP=vse_$(1) SLACK_LIBERTY="$(CORR_LIBERTY_$(1))" SLACK_NETLIST=$(2)/6_final.v \
    SLACK_SPEF=$(3) SLACK_SDC=constraints/$(1)_fast_func.sdc SLACK_OUT=$(4) \
    sta -no_init -no_splash -threads $(CLOSURE_THREADS) -exit scripts/endpoint_slack.tcl > $(4:.txt=.log) 2>&1 \
    || { tail -3 $(4:.txt=.log); false; }

hold-correlation:
	@mkdir -p $(CLOSURE)
	@status=0; \
	$(foreach level,lane cluster,\
	$(call endpoint_slack,$(level),$(CORR_$(level)),$(CORR_$(level))/6_final.spef,$(CLOSURE)/slack_$(level)_flow.txt) || status=1; \
	$(call endpoint_slack,$(level),$(CORR_$(level)),$(CORR_SIGNOFF_$(level))/parasitics/FF.spef,$(CLOSURE)/slack_$(level)_signoff.txt) || status=1; \
	echo "hold correlation: $(level)"; \
	python3 scripts/hold_correlation.py --flow $(CLOSURE)/slack_$(level)_flow.txt \
	    --signoff $(CLOSURE)/slack_$(level)_signoff.txt --flat $(CORR_FLAT)/func_ff.endpoints \
	    --flat-prefix "$(CORR_PREFIX_$(level))" --window $(CORR_WINDOW) || status=1;) \
	exit $$status

# The comparison must fail on a reading with a line it cannot parse.
hold-correlation-test:
	! python3 scripts/hold_correlation.py --flow $(CLOSURE)/slack_lane_flow.txt \
	    --signoff tests/cases/endpoint_slack_bad.txt > $(CLOSURE)/hold_correlation_test.txt
	grep '^FAIL  tests/cases/endpoint_slack_bad.txt line 2 not read' $(CLOSURE)/hold_correlation_test.txt

#---- Slack by stage ----
# Worst slack of each pipeline stage and port group, setup at SS or hold at
# FF (STAGE_CORNER), read from a whole sign-off run's netlist and
# extraction: the lane alone, and the cluster flat with every lane copy.
.PHONY: stage-slack stage-slack-lane stage-slack-cluster

STAGE_LANE        ?= lane_eco
STAGE_CLUSTER     ?= cluster_eco
STAGE_SDC_lane    ?= constraints/lane_func.sdc
STAGE_SDC_cluster ?= constraints/cluster_func.sdc
STAGE_CORNER      ?= ss
STAGE_DELAY_ss    := max
STAGE_DELAY_ff    := min
STAGE_MACROS      := $(foreach macro,$(LANE_MACROS) $(CLUSTER_MACROS),$(LIB_DIR)/$(macro).lib)
STAGE_LIBERTY_ss  := $(LIB_SS) $(SLVT_SS) $(STAGE_MACROS)
STAGE_LIBERTY_ff  := $(LIB_FF) $(SLVT_FF) $(STAGE_MACROS)
STAGE_SPEF        := parasitics/$(if $(filter ff,$(STAGE_CORNER)),FF,SS).spef
STAGE_LANE_RUN    := $(SIGNOFF_OUT)/$(STAGE_LANE)
STAGE_CLUSTER_RUN := $(SIGNOFF_OUT)/$(STAGE_CLUSTER)

# $(1) top, $(2) netlists, $(3) SPEF, $(4) lane SPEF pairs, $(5) constraints, $(6) report
stage_slack = env STAGE_TOP=$(1) STAGE_DELAY=$(STAGE_DELAY_$(STAGE_CORNER)) STAGE_LIBERTY="$(STAGE_LIBERTY_$(STAGE_CORNER))" STAGE_NETLISTS="$(2)" STAGE_SPEF=$(3) \
    STAGE_BLOCK_SPEF="$(4)" STAGE_SDC=$(5) STAGE_REPORT=$(6) \
    sta -no_init -no_splash -threads $(CLOSURE_THREADS) -exit scripts/stage_slack.tcl > $(6:.rpt=.log) 2>&1

STAGE_LANE_SPEF   := $(foreach lane,0 1 2 3,u_lane$(lane) $(STAGE_LANE_RUN)/$(STAGE_SPEF))
STAGE_NETLISTS    := $(STAGE_LANE_RUN)/layout/final.v $(STAGE_CLUSTER_RUN)/layout/final.v
STAGE_REPORT_lane    := $(CLOSURE)/stage_slack_$(STAGE_LANE)_$(STAGE_CORNER).rpt
STAGE_REPORT_cluster := $(CLOSURE)/stage_slack_$(STAGE_CLUSTER)_$(STAGE_CORNER).rpt

stage-slack: stage-slack-lane stage-slack-cluster

stage-slack-lane:
	@mkdir -p $(CLOSURE)
	$(call stage_slack,vse_lane,$(STAGE_LANE_RUN)/layout/final.v,$(STAGE_LANE_RUN)/$(STAGE_SPEF),,$(STAGE_SDC_lane),$(STAGE_REPORT_lane)) \
	    || { tail -5 $(STAGE_REPORT_lane:.rpt=.log); false; }
	cat $(STAGE_REPORT_lane)

stage-slack-cluster:
	@mkdir -p $(CLOSURE)
	$(call stage_slack,vse_cluster,$(STAGE_NETLISTS),$(STAGE_CLUSTER_RUN)/$(STAGE_SPEF),$(STAGE_LANE_SPEF),$(STAGE_SDC_cluster),$(STAGE_REPORT_cluster)) \
	    || { tail -5 $(STAGE_REPORT_cluster:.rpt=.log); false; }
	cat $(STAGE_REPORT_cluster)

.DEFAULT_GOAL := $(CLOSURE_GOAL)
