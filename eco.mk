#==============================================================================
# eco.mk
# Lane ECO revisions on the routed lane database
#==============================================================================

# This file is read after the Makefile's kit, design and level rules.

#---- Patches ----
# ECO 1 starts from the routed base lane and ECO 2 from ECO 1. A test patch
# is applied only where it exists.
ECO1_PATCH      ?= eco/eco1_margin.patch
ECO1_TEST_PATCH ?= eco/eco1_tests.patch
ECO2_PATCH      ?= eco/eco2_flag.patch
ECO2_TEST_PATCH ?= eco/eco2_tests.patch

ECO_COPIED  := rtl tb model design.json designs
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f 2>/dev/null)

# RTL of a patched copy, packages first, read when its synthesis runs
eco_rtl_all = $(sort $(shell ls $(1)/rtl/*.sv 2>/dev/null))
eco_rtl     = $(filter %_pkg.sv,$(call eco_rtl_all,$(1))) $(filter-out %_pkg.sv,$(call eco_rtl_all,$(1)))

# $(1) copy, $(2) folder copied from, $(3) patches
define eco_copy
	@echo "source: $(1)"
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r $(addprefix $(2)/,$(ECO_COPIED)) $(1)/
	for patch in $(abspath $(3)); do \
	    patch -d $(1) -p1 --batch --forward --no-backup-if-mismatch -i $$patch || exit 1; \
	done
	sed -E -i 's#"(build/eco[0-9]+/src/)?(rtl|tb)/#"$(1)/\2/#g' $(1)/design.json $(1)/designs/lane.json
	@echo "$(3)" > $(1)/patches.txt
endef

#---- Revisions ----
# $(1) revision, $(2) level folder of its start database, $(3) source
# folder it copies, $(4) what that source depends on, $(5) RTL patch,
# $(6) test patch
define eco_revision
LIBERTY_$(1)/lane    := $$(LIBERTY_lane)
LIBERTY_$(1)/lane_ff := $$(LIBERTY_lane_ff)
LEF_$(1)/lane        := $$(LEF_lane)

build/$(1)/src/patches.txt: $(4) $(5) $$(wildcard $(6))
	$$(call eco_copy,build/$(1)/src,$(3),$(5) $$(wildcard $(6)))

# Synthesis reads the patched copy with the base constraints.
build/$(1)/lane/1_synth.v: RTL = $$(call eco_rtl,build/$(1)/src)
build/$(1)/lane/1_synth.v: build/$(1)/src/patches.txt constraints/lane_func.sdc constraints/common.sdc tools/synth.tcl
	$$(call synthesize,build/$(1)/lane,vse_lane,constraints/lane_func.sdc,,$$(LIBERTY_lane))

# Edits that give the start database the function of the new netlist
build/$(1)/lane/eco_edits.tcl: $(2)/6_final.v build/$(1)/lane/1_synth.v scripts/eco_patch.py flow/lane_settings.tcl
	@echo "patch: $(1)"
	@mkdir -p build/$(1)/lane/reports build/$(1)/lane/logs
	python3 scripts/eco_patch.py --top vse_lane --start $(2)/6_final.v --new build/$(1)/lane/1_synth.v \
	    --liberty $$(LIBERTY_lane) --settings flow/lane_settings.tcl --prefix $(1)_ \
	    --constant scan_en=0 --skip-output 'scan_out*' \
	    --report build/$(1)/lane/reports/eco_patch.txt -o $$@ > build/$(1)/lane/logs/eco_patch.log 2>&1 \
	    || { cat build/$(1)/lane/logs/eco_patch.log; false; }
	@cat build/$(1)/lane/logs/eco_patch.log

# The ECO stage reads the start database and the chains as stitched there.
build/$(1)/lane/6_final.odb: export ECO_EDITS = build/$(1)/lane/eco_edits.tcl
build/$(1)/lane/6_final.odb: export ECO_START_CHAINS = $(2)/reports/scan_chains.txt
build/$(1)/lane/6_final.odb: $(2)/6_final.odb build/$(1)/lane/eco_edits.tcl $(2)/reports/scan_chains.txt \
                             flow/eco.tcl flow/scan_procs.tcl flow/report_procs.tcl flow/lane_settings.tcl
	$$(call layout,$(1)/lane,flow/eco.tcl,$(2)/6_final.odb,$$@,build/$(1)/lane/reports/final_timing.txt)

build/$(1)/lane/6_final.def build/$(1)/lane/6_final.v build/$(1)/lane/6_final.spef \
build/$(1)/lane/reports/scan_chains.txt: build/$(1)/lane/6_final.odb ;

build/$(1)/lane/6_final.gds: build/$(1)/lane/6_final.def flow/merge_gds.py $$(GDS_lane)
	@echo "gds: $(1) lane"
	klayout -zz -r flow/merge_gds.py -rd def=build/$(1)/lane/6_final.def -rd out=$$@ \
	    -rd tech=$$(LAYOUT_TECH) -rd lefs="$$(abspath $$(LEF_lane))" -rd gds="$$(abspath $$(GDS_lane))" \
	    -rd allow_empty='^fakeram' > build/$(1)/lane/logs/6_final_gds.log 2>&1 \
	    || { tail -20 build/$(1)/lane/logs/6_final_gds.log; false; }

.PHONY: $(1) $(1)-synth $(1)-patch
$(1)-synth: build/$(1)/lane/1_synth.v
$(1)-patch: build/$(1)/lane/eco_edits.tcl
$(1):       build/$(1)/lane/6_final.gds
endef

$(eval $(call eco_revision,eco1,$(LANE),.,$(ECO_SOURCES),$(ECO1_PATCH),$(ECO1_TEST_PATCH)))
$(eval $(call eco_revision,eco2,build/eco1/lane,build/eco1/src,build/eco1/src/patches.txt,$(ECO2_PATCH),$(ECO2_TEST_PATCH)))

.PHONY: eco
eco: eco1 eco2
