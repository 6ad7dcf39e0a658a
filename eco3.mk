#==============================================================================
# eco3.mk
# ECO 3 on the spare cells of the 1.1 GHz grade
#==============================================================================

# This file is read after fast.mk, whose definitions it uses, and must not
# set the default goal.
ECO3_GOAL := $(.DEFAULT_GOAL)

ECO3            := $(FAST)/eco3
ECO3_LANE       := $(FAST)/lane_eco3
ECO3_CLUSTER    := $(FAST)/cluster_eco3
ECO3_PATCH      ?= eco/eco3_dropoff.patch
ECO3_TEST_PATCH ?= eco/eco3_tests.patch

# The grade's build that the change starts from. Another folder with the
# same layout (lane, cluster, src) can stand in for it.
ECO3_START ?= $(FAST)

#---- Sources ----
# The grade's patched copy with ECO 3's patches, its design descriptions
# pointing at the new copy
ECO3_DESIGNS := $(ECO3)/src/design.json $(ECO3)/src/designs/lane.json

$(ECO3)/src/patches.txt: $(ECO3_START)/src/patches.txt $(ECO3_PATCH) $(wildcard $(ECO3_TEST_PATCH))
	@echo "source: $(ECO3)/src"
	@rm -rf $(ECO3)/src
	@mkdir -p $(ECO3)
	cp -r $(ECO3_START)/src $(ECO3)/src
	for patch in $(abspath $(ECO3_PATCH) $(wildcard $(ECO3_TEST_PATCH))); do \
	    patch -d $(ECO3)/src -p1 --batch --forward --no-backup-if-mismatch -i $$patch || exit 1; \
	done
	sed -i 's#"build/fast/src/#"$(ECO3)/src/#g' $(ECO3_DESIGNS)
	for design in $(ECO3_DESIGNS); do \
	    test $$(grep -c '_ns": 0.909,\?$$' $$design) -eq 2 && grep -q '_fast_func.sdc' $$design || exit 1; \
	    ! grep -q '"build/fast/src/' $$design || exit 1; \
	done
	echo "$$(cat $<) $(ECO3_PATCH) $(wildcard $(ECO3_TEST_PATCH))" > $@

#---- Kit ----
# The cluster reads the views of the changed lane.
LIBERTY_fast/lane_eco3       := $(LIBERTY_fast/lane)
LIBERTY_fast/lane_eco3_tt    := $(LIBERTY_fast/lane_tt)
LIBERTY_fast/lane_eco3_ff    := $(LIBERTY_fast/lane_ff)
LEF_fast/lane_eco3           := $(LEF_fast/lane)
LIBERTY_fast/cluster_eco3    := $(patsubst $(FAST)/lane/views/%,$(ECO3_LANE)/views/%,$(LIBERTY_fast/cluster))
LIBERTY_fast/cluster_eco3_ff := $(patsubst $(FAST)/lane/views/%,$(ECO3_LANE)/views/%,$(LIBERTY_fast/cluster_ff))
LEF_fast/cluster_eco3        := $(patsubst $(FAST)/lane/views/%,$(ECO3_LANE)/views/%,$(LEF_fast/cluster))
ECO3_LANE_VIEWS              := $(addprefix $(ECO3_LANE)/views/,vse_lane.lef vse_lane_ss.lib vse_lane_tt.lib vse_lane_ff.lib)

#---- Synthesis ----
# The patched RTL with the grade's constraints and cells, which the final
# netlists are proved against, and again with the spare kinds alone, which
# the patch maps onto spare cells. Registers with an asynchronous reset
# keep their own cell, since no spare kind has one.
ECO3_SPARE_CELLS := $(addsuffix _ASAP7_75t_L,INVx1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 BUFx4f \
                    TIEHIx1 TIELOx1 DFFHQNx1 DFFASRHQNx1)
ECO3_LVT_CELLS    = $(shell zcat -f $(LIB_SS) | sed -n 's/^ *cell *[(] *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *[)].*/\1/p')

ECO3_SYNTH := $(addprefix $(ECO3)/,lane/1_synth.v lane_spares/1_synth.v cluster/1_synth.v cluster_spares/1_synth.v)
$(ECO3_SYNTH): RTL = $(call eco_rtl,$(ECO3)/src)
$(ECO3)/lane_spares/1_synth.v $(ECO3)/cluster_spares/1_synth.v: DONT_USE_SYNTH = \
    $(filter-out $(ECO3_SPARE_CELLS),$(ECO3_LVT_CELLS))

ECO3_SYNTH_cluster := $(LIB_SS) $(FAST_CLUSTER_MACROS) $(ECO3_LANE)/views/vse_lane_ss.lib

$(ECO3)/lane/1_synth.v $(ECO3)/lane_spares/1_synth.v: $(ECO3)/src/patches.txt $(FAST_SDC_lane) tools/synth.tcl
	$(call synthesize,$(@D),vse_lane,constraints/lane_fast_func.sdc,,$(LIB_SS) $(FAST_LANE_MACROS))

$(ECO3)/cluster/1_synth.v $(ECO3)/cluster_spares/1_synth.v: $(ECO3)/src/patches.txt $(FAST_SDC_cluster) \
                                                            tools/synth.tcl $(ECO3_LANE_VIEWS)
	$(call synthesize,$(@D),vse_cluster,constraints/cluster_fast_func.sdc,vse_lane,$(ECO3_SYNTH_cluster))

#---- Spare inventory ----
# Each level's spares by group, kind, place and state, which the patch
# takes as its input. The grade's reports are written from the final DEF
# that its flow wrote last, without starting the flow.
SPARE_SETTINGS_lane    := flow/lane_settings.tcl flow/fast_settings.tcl
SPARE_SETTINGS_cluster := flow/cluster_settings.tcl flow/fast_settings.tcl
SPARE_LEF_lane          = $(filter-out $(TECH_LEF),$(LEF_fast/lane))
SPARE_LEF_cluster       = $(patsubst $(FAST)/lane/views/%,$(ECO3_START)/lane/views/%,$(filter-out $(TECH_LEF),$(LEF_fast/cluster)))

# $(1) level, $(2) DEF, $(3) LEF files, $(4) report
spare_inventory = python3 scripts/spare_inventory.py --level $(1) --def $(2) --lef $(3) \
    --settings $(SPARE_SETTINGS_$(1)) -o $(4)

.PHONY: spare-inventory spare-inventory-test

spare-inventory:
	@status=0; \
	for level in lane cluster; do \
	    test -s $(FAST)/$$level/6_final.def || { echo "no DEF $(FAST)/$$level/6_final.def"; exit 1; }; \
	done; \
	$(call spare_inventory,lane,$(FAST)/lane/6_final.def,$(SPARE_LEF_lane),$(FAST)/lane/reports/spare_inventory.txt) \
	    || status=1; \
	$(call spare_inventory,cluster,$(FAST)/cluster/6_final.def,$(SPARE_LEF_cluster),$(FAST)/cluster/reports/spare_inventory.txt) \
	    || status=1; \
	for level in lane cluster; do \
	    echo "spare inventory: $(FAST)/$$level"; sed -n '/^#---- Largest/,$$p' $(FAST)/$$level/reports/spare_inventory.txt; \
	done; \
	exit $$status

# The inventory must fail on a lane DEF that lacks one group's TIEHI cell,
# and on one with a line it cannot read.
SPARE_TEST := $(ECO3)/spare_inventory_test

spare-inventory-test:
	@mkdir -p $(SPARE_TEST)
	sed -f tests/cases/spare_tie_deleted.sed $(FAST)/lane/6_final.def > $(SPARE_TEST)/tie_deleted.def
	! grep -q '^    - spare_g03_tiehi ' $(SPARE_TEST)/tie_deleted.def
	! $(call spare_inventory,lane,$(SPARE_TEST)/tie_deleted.def,$(SPARE_LEF_lane),$(SPARE_TEST)/tie_deleted.txt)
	grep '^FAIL  group spare_g03 is incomplete: no tiehi$$' $(SPARE_TEST)/tie_deleted.txt
	sed -f tests/cases/spare_line_garbled.sed $(FAST)/lane/6_final.def > $(SPARE_TEST)/line_garbled.def
	grep -q '^    - spare_g05_nor2_0 NOR2x1_ASAP7_75t_L + FIXD (' $(SPARE_TEST)/line_garbled.def
	! $(call spare_inventory,lane,$(SPARE_TEST)/line_garbled.def,$(SPARE_LEF_lane),$(SPARE_TEST)/line_garbled.txt)
	grep '^FAIL  .* line [0-9]*: component not read: - spare_g05_nor2_0 ' $(SPARE_TEST)/line_garbled.txt
	sed -f tests/cases/spare_cell_far.sed $(FAST)/lane/6_final.def > $(SPARE_TEST)/cell_far.def
	grep -q '^    - scan_out_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 1000 90000 )' $(SPARE_TEST)/cell_far.def
	! $(call spare_inventory,lane,$(SPARE_TEST)/cell_far.def,$(SPARE_LEF_lane),$(SPARE_TEST)/cell_far.txt)
	grep '^FAIL  scan_out_buffer_3 lies .* from the nearest group, over 25.0 um$$' $(SPARE_TEST)/cell_far.txt

#---- Change of a level ----
# $(1) level, $(2) top, $(3) folder of its ECO, $(4) Liberty of the patch,
# $(5) further prerequisites of the ECO stage
define eco3_level
$$(ECO3_START)/$(1)/reports/spare_inventory.txt: $$(ECO3_START)/$(1)/6_final.def scripts/spare_inventory.py \
                                                 $$(SPARE_SETTINGS_$(1))
	$$(call spare_inventory,$(1),$$<,$$(SPARE_LEF_$(1)),$$@) || { tail -3 $$@; false; }

# Spare cells that give the routed level the function of the new netlist
$(3)/eco_edits.tcl: $$(ECO3_START)/$(1)/6_final.v $$(ECO3_START)/$(1)/reports/spare_inventory.txt \
                    $$(ECO3)/$(1)_spares/1_synth.v scripts/eco_patch.py scripts/spare_inventory.py flow/$(1)_settings.tcl
	@echo "patch: $(3)"
	@mkdir -p $(3)/reports $(3)/logs
	python3 scripts/eco_patch.py --top $(2) --start $$(ECO3_START)/$(1)/6_final.v --new $$(ECO3)/$(1)_spares/1_synth.v \
	    --liberty $(4) --settings flow/$(1)_settings.tcl --prefix eco3_ \
	    --constant scan_en=0 --skip-output 'scan_out*' \
	    --spares $$(ECO3_START)/$(1)/reports/spare_inventory.txt --def $$(ECO3_START)/$(1)/6_final.def \
	    --lef $$(SPARE_LEF_$(1)) \
	    --report $(3)/reports/eco_patch.txt -o $$@ > $(3)/logs/eco_patch.log 2>&1 \
	    || { cat $(3)/logs/eco_patch.log; false; }
	@cat $(3)/logs/eco_patch.log

# The ECO stage on the routed database of the grade
$(3)/6_final.odb: export ECO_EDITS = $(3)/eco_edits.tcl
$(3)/6_final.odb: $$(ECO3_START)/$(1)/6_final.odb $(3)/eco_edits.tcl flow/eco3.tcl flow/setup.tcl $(5)
	$$(call layout,fast/$(1)_eco3,flow/eco3.tcl,$$<,$$@,$(3)/reports/eco3.txt)

$(3)/6_final.def $(3)/6_final.v $(3)/6_final.spef $(3)/reports/eco3_nets.txt \
$(3)/reports/final_timing.txt: $(3)/6_final.odb ;

$(3)/6_final.gds: $(3)/6_final.def flow/merge_gds.py
	@echo "gds: $(3)"
	klayout -zz -r flow/merge_gds.py -rd def=$(3)/6_final.def -rd out=$$@ \
	    -rd tech=$$(LAYOUT_TECH) -rd lefs="$$(abspath $$(LEF_fast/$(1)_eco3))" \
	    -rd gds="$$(abspath $$(GDS_fast/$(1)_eco3))" -rd allow_empty='^fakeram' \
	    > $(3)/logs/6_final_gds.log 2>&1 || { tail -20 $(3)/logs/6_final_gds.log; false; }

# Setup and hold of every changed path, one mode a session
$(3)/reports/eco3_timing_func.txt $(3)/reports/eco3_timing_shift.txt: \
$(3)/reports/eco3_timing_%.txt: $(3)/6_final.odb flow/eco3_timing.tcl constraints/$(1)_fast_%.sdc
	$$(call layout,fast/$(1)_eco3,flow/eco3_timing.tcl,$$<,$(3)/logs/eco3_timing_$$*.done,$$@)

# The spare flop keeps its place in its chain, so the chains are the
# grade's.
$(3)/reports/scan_chains.txt: $$(ECO3_START)/$(1)/reports/scan_chains.txt
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# Spares left after the change
$(3)/reports/spare_inventory.txt: $(3)/6_final.def scripts/spare_inventory.py
	$$(call spare_inventory,$(1),$$<,$$(SPARE_LEF_$(1)),$$@) || { tail -3 $$@; false; }

.PHONY: eco3-$(1)
eco3-$(1): $(3)/6_final.gds $(3)/reports/eco3_timing_func.txt $(3)/reports/eco3_timing_shift.txt \
           $(3)/reports/scan_chains.txt $(3)/reports/spare_inventory.txt
endef

GDS_fast/lane_eco3    := $(GDS_fast/lane)
GDS_fast/cluster_eco3 := $(GDS_fast/lane) $(ECO3_LANE)/6_final.gds

$(eval $(call eco3_level,lane,vse_lane,$(ECO3_LANE),$(LIBERTY_fast/lane)))
$(eval $(call eco3_level,cluster,vse_cluster,$(ECO3_CLUSTER),$(LIBERTY_fast/cluster_eco3),$(ECO3_LANE_VIEWS)))

#---- Lane views for the cluster ----
# One corner a session, as for the grade's lane. The cluster's layout keeps
# its lanes' places and pins, so the changed lane's outline must be the
# grade's.
$(ECO3_LANE)/views/vse_lane.lef: $(ECO3_LANE)/6_final.odb flow/eco3_view.tcl flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,fast/lane_eco3,flow/eco3_view.tcl,$<,$(ECO3_LANE)/logs/view_lef.done,$@,,lef)
	cmp $@ $(ECO3_START)/lane/views/vse_lane.lef

$(ECO3_LANE)/views/vse_lane_ss.lib: $(ECO3_LANE)/6_final.odb flow/eco3_view.tcl flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,fast/lane_eco3,flow/eco3_view.tcl,$<,$(ECO3_LANE)/logs/view_ss.done,$@,,ss)

$(ECO3_LANE)/views/vse_lane_tt.lib: $(ECO3_LANE)/6_final.odb flow/eco3_view.tcl flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,fast/lane_eco3,flow/eco3_view.tcl,$<,$(ECO3_LANE)/logs/view_tt.done,$@,$(LIBERTY_fast/lane_tt),tt)

$(ECO3_LANE)/views/vse_lane_ff.lib: $(ECO3_LANE)/6_final.odb flow/eco3_view.tcl flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,fast/lane_eco3,flow/eco3_view.tcl,$<,$(ECO3_LANE)/logs/view_ff.done,$@,$(LIBERTY_fast/lane_ff),ff)

#---- Cluster views for the hand-off ----
$(ECO3_CLUSTER)/views/vse_cluster.lef: $(ECO3_CLUSTER)/6_final.odb flow/eco3_view.tcl flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,fast/cluster_eco3,flow/eco3_view.tcl,$<,$(ECO3_CLUSTER)/logs/view_lef.done,$@,,lef)

$(foreach corner,ss tt ff,$(ECO3_CLUSTER)/views/vse_cluster_$(corner).lib): \
$(ECO3_CLUSTER)/views/vse_cluster_%.lib: $(ECO3_CLUSTER)/6_final.odb flow/eco3_view.tcl flow/abstract.tcl \
                                         $(ECO3_LANE)/views/vse_lane_%.lib
	@mkdir -p $(dir $@)
	$(call layout,fast/cluster_eco3,flow/eco3_view.tcl,$<,$(ECO3_CLUSTER)/logs/view_$*.done,$@,$(FAST_CLUSTER_LIBERTY_$*) $(ECO3_LANE)/views/vse_lane_$*.lib,$*)

#---- Own checks ----
# Scan shift through every chain, reset from an unknown state, and the
# proof of both final netlists against the patched RTL, in functional mode
# with the scan inputs free.
.PHONY: eco3-checks eco3-scan-shift eco3-reset-check eco3-equivalence eco3-hold-causes

ECO3_CHECK_NETLISTS := LANE_NETLIST=$(ECO3_LANE)/6_final.v CLUSTER_NETLIST=$(ECO3_CLUSTER)/6_final.v

eco3-checks: eco3-scan-shift eco3-reset-check eco3-equivalence

eco3-scan-shift: $(ECO3_LANE)/6_final.v $(ECO3_CLUSTER)/6_final.v $(ECO3_LANE)/reports/scan_chains.txt \
                 $(ECO3_CLUSTER)/reports/scan_chains.txt
	$(MAKE) scan-shift CHECKS=build/checks/eco3 $(ECO3_CHECK_NETLISTS) \
	    LANE_CHAINS=$(ECO3_LANE)/reports/scan_chains.txt CLUSTER_CHAINS=$(ECO3_CLUSTER)/reports/scan_chains.txt

# The reset bench reads the cluster's identifier through the ring and
# expects the grade's, so the check runs a copy that expects the one of the
# patched RTL.
$(ECO3)/reset_x_tb.sv: tests/reset_x_tb.sv $(ECO3)/src/patches.txt
	id=$$(sed -n "s/.*BLOCK_ID *= *16'h\([0-9A-F]*\);.*/\1/p" $(ECO3)/src/rtl/vse_cluster_regs.sv); \
	test -n "$$id" && sed "s/!== 16'h5A01)/!== 16'h$$id)/" $< > $@ && grep -q "!== 16'h$$id)" $@

eco3-reset-check: $(ECO3_LANE)/6_final.v $(ECO3_CLUSTER)/6_final.v $(ECO3)/src/patches.txt $(ECO3)/reset_x_tb.sv
	$(MAKE) reset-check CHECKS=build/checks/eco3 $(ECO3_CHECK_NETLISTS) CHECK_RTL="$$(ls $(ECO3)/src/rtl/*.sv)" \
	    RESET_BENCH=$(ECO3)/reset_x_tb.sv

eco3-equivalence: $(ECO3_LANE)/eq/report.json $(ECO3_CLUSTER)/eq/report.json

$(ECO3_LANE)/eq/report.json $(ECO3_CLUSTER)/eq/report.json: RTL = $(call eco_rtl,$(ECO3)/src)

# The checker is given no hints: those of a synthesis describe a netlist
# that the patched layout does not follow, and with them the search found
# no pairing of the registers. The checker refuses linked paths, so the
# lane's views are named by their real paths.
$(ECO3_LANE)/synth_stages $(ECO3_CLUSTER)/synth_stages: $(ECO3)/src/patches.txt
	rm -rf $@
	mkdir -p $@

ECO3_EQ_LIBERTY_cluster = $(filter-out $(ECO3_LANE)/%,$(LIBERTY_fast/cluster_eco3)) \
                          $(realpath $(ECO3_LANE)/views/vse_lane_ss.lib)

$(ECO3_LANE)/eq/report.json: $(ECO3_LANE)/6_final.v $(ECO3_LANE)/synth_stages
	$(call equivalence,$(ECO3_LANE),vse_lane,$(ECO3_LANE)/6_final.v,,$(LIBERTY_fast/lane))

$(ECO3_CLUSTER)/eq/report.json: $(ECO3_CLUSTER)/6_final.v $(ECO3_CLUSTER)/synth_stages $(ECO3_LANE)/views/vse_lane_ss.lib
	$(call equivalence,$(ECO3_CLUSTER),vse_cluster,$(ECO3_CLUSTER)/6_final.v,vse_lane,$(ECO3_EQ_LIBERTY_cluster))

# Hold buffers by cause in the changed layouts, spares counted apart
eco3-hold-causes: $(ECO3_LANE)/6_final.v $(ECO3_CLUSTER)/6_final.v $(ECO3_LANE)/views/vse_lane.lef
	$(MAKE) hold-causes CLOSURE=build/closure/eco3 HOLD_lane=$(ECO3_LANE) HOLD_cluster=$(ECO3_CLUSTER) \
	    HOLD_LEF_cluster="$(LEF_fast/cluster_eco3) $(SLVT_LEF)"

#---- Partial sign-off ----
# The frozen, equivalence and slack checks of one configuration, which must
# each have run and passed.
ECO3_SIGNOFF_CHECKS := frozen,equiv,slack

.PHONY: eco3-signoff-lane eco3-signoff-cluster
eco3-signoff-lane: eco3-lane $(ECO3)/lane/1_synth.v
	$(call signoff_only,signoff/lane_fast_eco3.toml,$(ECO3_SIGNOFF_CHECKS),$(SIGNOFF_OUT)/eco3_lane_partial)

eco3-signoff-cluster: eco3-cluster $(ECO3)/cluster/1_synth.v $(ECO3_LANE_VIEWS)
	$(call signoff_only,signoff/cluster_fast_eco3.toml,$(ECO3_SIGNOFF_CHECKS),$(SIGNOFF_OUT)/eco3_cluster_partial)

#---- Continuous integration ----
# The ECO 3 revision's sources and bench, and the early sign-off of its
# lane's netlist from synthesis. Its cluster synthesizes against the
# changed lane's views, which need the routed grade, so it is judged in
# make signoff alone.
.PHONY: rtl-signoff-eco3 early-signoff-eco3
rtl-signoff-eco3: $(ECO3)/src/patches.txt
	signoff run signoff/lane_fast_eco3.toml --only lock,design -j 4 --out $(SIGNOFF_OUT)/lane_fast_eco3_rtl
	signoff run signoff/cluster_fast_eco3.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/cluster_fast_eco3_rtl

early-signoff-eco3: $(ECO3)/lane/1_synth.v
	signoff run signoff/lane_fast_eco3.toml --early $(ECO3)/lane/1_synth.v --out $(SIGNOFF_OUT)/lane_fast_eco3_early

#---- Both levels ----
.PHONY: eco3
eco3: eco3-lane eco3-cluster $(ECO3_LANE_VIEWS) $(ECO3)/lane/1_synth.v $(ECO3)/cluster/1_synth.v

.DEFAULT_GOAL := $(ECO3_GOAL)
