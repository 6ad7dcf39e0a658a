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

# The bench expects the cluster identifier of the revision under test. It
# is read from that revision's own register bank, unless RESET_ID gives it.
RESET_ID_SOURCE = $(filter %/vse_cluster_regs.sv,$(CHECK_RTL))
RESET_ID       ?= $(if $(RESET_ID_SOURCE),$$(sed -n "s/^ *localparam logic \[15:0\] BLOCK_ID *= *16'h\([0-9A-Fa-f]*\);.*/\1/p" \
                  $(RESET_ID_SOURCE)))

# Sets id in the shell, or stops the recipe
reset_id = id=$(RESET_ID); echo "$$id" | grep -qx '[0-9A-Fa-f]\{4\}' \
    || { echo "no cluster identifier read from '$(RESET_ID_SOURCE)'"; exit 1; }

# $(1) simulator command and sources, $(2) result folder
define reset_run
	@mkdir -p $(2)
	$(reset_id); echo "expected identifier: $$id"; \
	$(1) +block_id=$$id > $(2)/simulation.log 2>&1 \
	    || { grep 'reset_x_tb: ' $(2)/simulation.log || tail -20 $(2)/simulation.log; false; }
	grep 'reset_x_tb: ' $(2)/simulation.log
	grep -q '^reset_x_tb: PASS' $(2)/simulation.log
endef

.PHONY: reset-check reset-check-rtl reset-check-netlist reset-check-test reset-id-test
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
	$(reset_id); \
	! $(SIM_RESET_RTL) $(patsubst rtl/%,$(CHECKS)/reset_broken/rtl/%,$(CHECK_RTL)) $(GATE_MODELS) $(MACRO_MODELS) \
	    $(RESET_BENCH) +block_id=$$id > $(CHECKS)/reset_broken/simulation.log 2>&1
	grep 'reset_x_tb: ' $(CHECKS)/reset_broken/simulation.log
	grep -q 'reset_x_tb: .*query_tready unknown' $(CHECKS)/reset_broken/simulation.log

# The RTL must fail when the bench expects the identifier with its lowest
# bit inverted, on that read alone, and when it is given none.
RESET_ID_TEST := $(CHECKS)/reset_id

reset-id-test:
	rm -rf $(RESET_ID_TEST)
	mkdir -p $(RESET_ID_TEST)
	$(reset_id); \
	wrong=$$(printf '%04x' $$(( 0x$$id ^ 1 ))); \
	echo "cluster identifier $$id, bench given $$wrong"; \
	! $(SIM_RESET_RTL) $(CHECK_RTL) $(GATE_MODELS) $(MACRO_MODELS) $(RESET_BENCH) +block_id=$$wrong \
	    > $(RESET_ID_TEST)/wrong.log 2>&1 \
	&& grep 'reset_x_tb: ' $(RESET_ID_TEST)/wrong.log \
	&& grep -qi "reset_x_tb: wrong reply to the ring read: header 8000 data $$id, expected data $$wrong at" \
	    $(RESET_ID_TEST)/wrong.log
	test $$(grep -c '^reset_x_tb: *[0-9]* x ' $(RESET_ID_TEST)/wrong.log) -eq 1
	! $(SIM_RESET_RTL) $(CHECK_RTL) $(GATE_MODELS) $(MACRO_MODELS) $(RESET_BENCH) > $(RESET_ID_TEST)/none.log 2>&1
	grep 'reset_x_tb: ' $(RESET_ID_TEST)/none.log
	grep -q 'reset_x_tb: no expected cluster identifier given' $(RESET_ID_TEST)/none.log

.DEFAULT_GOAL := $(CHECKS_GOAL)
