#==============================================================================
# checks.mk
# Scan shift and reset checks of the netlists and the RTL
#==============================================================================

include tools/sim.mk

# This file is read ahead of the Makefile's own rules, so it must not set
# the default goal.
CHECKS_GOAL := $(.DEFAULT_GOAL)

# The checks read the netlists that the flow wrote last and never start the
# flow themselves.
CHECKS          := build/checks
CHECK_STAGE     ?= 3_3_detail
LANE_NETLIST    ?= build/lane/$(CHECK_STAGE).v
CLUSTER_NETLIST ?= build/cluster/$(CHECK_STAGE).v
LANE_CHAINS     := build/lane/reports/scan_chains.txt
CLUSTER_CHAINS  := build/cluster/reports/scan_chains.txt

#---- Models ----
KIT_MODELS   := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS  := $(CHECKS)/cells.v
MACRO_MODELS := $(sort $(wildcard tb/models/fakeram*.sv))
GATE_MODELS  := $(wildcard tb/models/ICG*.sv)

$(CELL_MODELS): scripts/scan_models.py $(KIT_MODELS)
	@mkdir -p $(dir $@)
	python3 scripts/scan_models.py $(KIT_MODELS) --to-suffix _ASAP7_75t_L --to-suffix _ASAP7_75t_SL \
	    --to-suffix _ASAP7_75t_R -o $@

#---- Scan shift ----
.PHONY: scan-shift scan-shift-lane scan-shift-cluster scan-shift-test
scan-shift: scan-shift-lane scan-shift-cluster

scan-shift-lane: $(CELL_MODELS)
	python3 scripts/scan_shift.py --top vse_lane --netlist $(LANE_NETLIST) --chains $(LANE_CHAINS) \
	    --simulator "$(SIM_SCAN)" --work $(CHECKS)/scan_lane \
	    $(CELL_MODELS) $(MACRO_MODELS) $(LANE_NETLIST)

# Each lane instance runs as the placed lane netlist, so the joined chains
# are shifted end to end.
scan-shift-cluster: $(CELL_MODELS)
	python3 scripts/scan_shift.py --top vse_cluster --netlist $(CLUSTER_NETLIST) --chains $(CLUSTER_CHAINS) \
	    --block-netlist $(LANE_NETLIST) --simulator "$(SIM_SCAN)" --work $(CHECKS)/scan_cluster \
	    $(CELL_MODELS) $(MACRO_MODELS) $(LANE_NETLIST) $(CLUSTER_NETLIST)

# A lane netlist with one scan input moved back a flop must fail on that
# chain only.
scan-shift-test: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_broken
	python3 tests/cases/scan_si_moved.py $(LANE_NETLIST) $(LANE_CHAINS) --chain 3 \
	    -o $(CHECKS)/scan_broken/vse_lane.v
	! python3 scripts/scan_shift.py --top vse_lane --netlist $(CHECKS)/scan_broken/vse_lane.v \
	    --chains $(LANE_CHAINS) \
	    --simulator "$(SIM_SCAN)" --work $(CHECKS)/scan_broken \
	    $(CELL_MODELS) $(MACRO_MODELS) $(CHECKS)/scan_broken/vse_lane.v > $(CHECKS)/scan_broken/result.txt
	grep '^FAIL  chain 3: .*scan_out .* after' $(CHECKS)/scan_broken/result.txt
	test $$(grep -c '^FAIL  chain' $(CHECKS)/scan_broken/result.txt) -eq 1

#---- Reset from an unknown state ----
CHECK_RTL   := $(sort $(wildcard rtl/*.sv))

# A list of the eco revision's RTL given on the command line may come a file
# a line.
override CHECK_RTL := $(strip $(CHECK_RTL))
RESET_BENCH := tests/reset_x_tb.sv

# $(1) simulator command and sources, $(2) result folder
define reset_run
	@mkdir -p $(2)
	$(1) > $(2)/simulation.log 2>&1 \
	    || { grep 'reset_x_tb: ' $(2)/simulation.log || tail -20 $(2)/simulation.log; false; }
	grep 'reset_x_tb: ' $(2)/simulation.log
	grep -q '^reset_x_tb: PASS' $(2)/simulation.log
endef

.PHONY: reset-check reset-check-rtl reset-check-netlist reset-check-test
reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl:
	$(call reset_run,$(SIM_RESET_RTL) $(CHECK_RTL) $(GATE_MODELS) $(MACRO_MODELS) $(RESET_BENCH),$(CHECKS)/reset_rtl)

reset-check-netlist: $(CELL_MODELS)
	@for netlist in $(LANE_NETLIST) $(CLUSTER_NETLIST); do test -s $$netlist || { echo "no netlist $$netlist"; exit 1; }; done
	$(call reset_run,$(SIM_RESET_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) $(LANE_NETLIST) $(CLUSTER_NETLIST) $(RESET_BENCH),$(CHECKS)/reset_netlist)

# An RTL copy in which the query loader's wait flag keeps no reset must
# leave query_tready unknown.
reset-check-test:
	rm -rf $(CHECKS)/reset_broken
	mkdir -p $(CHECKS)/reset_broken
	cp -r rtl $(CHECKS)/reset_broken/
	patch -s -d $(CHECKS)/reset_broken -p1 < tests/cases/reset_intake_wait.patch
	! $(SIM_RESET_RTL) $(patsubst rtl/%,$(CHECKS)/reset_broken/rtl/%,$(CHECK_RTL)) $(GATE_MODELS) $(MACRO_MODELS) \
	    $(RESET_BENCH) > $(CHECKS)/reset_broken/simulation.log 2>&1
	grep 'reset_x_tb: ' $(CHECKS)/reset_broken/simulation.log
	grep -q 'reset_x_tb: .*query_tready unknown' $(CHECKS)/reset_broken/simulation.log

.DEFAULT_GOAL := $(CHECKS_GOAL)
