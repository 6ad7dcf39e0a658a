#==============================================================================
# seeds.mk
# Seed sweep of the random margin run, outside CI
#==============================================================================

# The random margin run writes MARGIN in mid-scan, and each seed puts the
# writes at other points of the bound loop. A sweep runs it for every seed
# in SWEEP_SEEDS in Verilator, where the sign-off command runs the bench,
# and in the simulator, and fails if any seed fails or gives no verdict.
# Results are in build/sweep/CHANGE.
SWEEP_SEEDS ?= $(shell seq 1 40)
SWEEP_RUN   := +test=random +margin=40 +period_ns=0.909
SWEEP_TB    := vse_bench_in_if.sv vse_bench_out_if.sv vse_bench_pkg.sv vse_bench_tests_pkg.sv vse_cluster_tb.sv

# Verilator with the options that the sign-off command gives the bench
SWEEP_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                   --x-initial unique --x-assign unique -j 4 --top-module vse_cluster_tb

# A seed passes when its run exits 0 and prints BENCH PASS and no BENCH
# FAIL. $(1) command of one run, $(2) log folder; the loop ends with status 1
# if any seed failed.
define sweep_loop
mkdir -p $(2); \
for seed in $(SWEEP_SEEDS); do \
    log=$(2)/seed$$seed.log; \
    if $(1) > $$log 2>&1 && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
        echo "seed $$seed: pass"; \
    else \
        echo "seed $$seed: fail, $$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
    fi; \
done > $(2).txt; \
cat $(2).txt; \
echo "$(2): $$(grep -c ': pass$$' $(2).txt) of $(words $(SWEEP_SEEDS)) seeds pass"; \
! grep -q ': fail' $(2).txt
endef

# $(1) change, $(2) its source folder
define seed_sweep
.PHONY: seed-sweep-$(1)
seed-sweep-$(1): SWEEP_FILES = $$(sort $$(wildcard tb/models/*.sv)) $$(call eco_rtl,$(2)) $$(addprefix $(2)/tb/,$$(SWEEP_TB))
seed-sweep-$(1): $(2)/patches.txt
	test -n "$$(strip $$(SWEEP_SEEDS))"
	rm -rf build/sweep/$(1)
	mkdir -p build/sweep/$(1)/verilator
	$$(SWEEP_VERILATOR) --Mdir build/sweep/$(1)/verilator -o bench $$(SWEEP_FILES) \
	    > build/sweep/$(1)/verilator/build.log 2>&1 || { tail -20 build/sweep/$(1)/verilator/build.log; false; }
	@status=0; \
	{ $$(call sweep_loop,build/sweep/$(1)/verilator/bench +verilator+seed+$$$$seed +seed=$$$$seed $$(SWEEP_RUN),build/sweep/$(1)/verilator_runs); } || status=1; \
	{ $$(call sweep_loop,$$(SIM_BENCH) $$(SWEEP_FILES) +seed=$$$$seed $$(SWEEP_RUN),build/sweep/$(1)/simulator_runs); } || status=1; \
	exit $$$$status
endef

$(eval $(call seed_sweep,eco3,$(ECO3)/src))
$(eval $(call seed_sweep,eco4,$(ECO4)/src))
