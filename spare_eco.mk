#==============================================================================
# spare_eco.mk
# Metal-only ECOs on the spare cells of the 1.1 GHz grade
#==============================================================================

# This file is read after fast.mk, whose definitions it uses, and must not
# set the default goal. ECO 3 starts from the grade and ECO 4 from ECO 3.
# Each change has its sources, synthesis and checks in build/fast/CHANGE
# and its levels in build/fast/lane_CHANGE and build/fast/cluster_CHANGE.
SPARE_ECO_GOAL := $(.DEFAULT_GOAL)

ECO3_PATCH      ?= eco/eco3_dropoff.patch
ECO3_TEST_PATCH ?= eco/eco3_tests.patch
ECO4_PATCH      ?= eco/eco4_drop_hold.patch
ECO4_TEST_PATCH ?= eco/eco4_tests.patch

# The grade's build that ECO 3 starts from. Another folder with the same
# layout (lane, cluster, src) can stand in for it.
ECO3_START ?= $(FAST)

ECO3         := $(FAST)/eco3
ECO3_LANE    := $(FAST)/lane_eco3
ECO3_CLUSTER := $(FAST)/cluster_eco3
ECO4         := $(FAST)/eco4
ECO4_LANE    := $(FAST)/lane_eco4
ECO4_CLUSTER := $(FAST)/cluster_eco4

#---- Synthesis to spare kinds ----
# The patched RTL is synthesized with the grade's constraints and cells,
# which the final netlists are proved against, and again with the spare
# kinds alone, which the patch maps onto spare cells. Registers with an
# asynchronous reset keep their own cell, since no spare kind has one.
SPARE_ECO_CELLS := $(addsuffix _ASAP7_75t_L,INVx1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 BUFx4f \
                   TIEHIx1 TIELOx1 DFFHQNx1 DFFASRHQNx1)
SPARE_LVT_CELLS  = $(shell zcat -f $(LIB_SS) | sed -n 's/^ *cell *[(] *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *[)].*/\1/p')

#---- Spare inventory ----
# Each level's spares by group, kind, place and state, which a patch takes
# as its input. The grade's reports are written from the final DEF that its
# flow wrote last, without starting the flow.
SPARE_SETTINGS_lane    := flow/lane_settings.tcl flow/fast_settings.tcl
SPARE_SETTINGS_cluster := flow/cluster_settings.tcl flow/fast_settings.tcl
SPARE_LEF_lane          = $(filter-out $(TECH_LEF),$(LEF_fast/lane))
SPARE_LEF_cluster       = $(patsubst $(FAST)/lane/views/%,$(ECO3_START)/lane/views/%,$(filter-out $(TECH_LEF),$(LEF_fast/cluster)))

# $(1) level, $(2) DEF, $(3) LEF files, $(4) report, $(5) stage reports of
# the changes that used spares, as CHANGE=REPORT
spare_inventory = python3 scripts/spare_inventory.py --level $(1) --def $(2) --lef $(3) \
    --settings $(SPARE_SETTINGS_$(1)) $(if $(strip $(5)),--used-by $(5)) -o $(4)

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
# on one with a line it cannot read, and on ECO 3's lane where the stage
# report leaves out a spare that the layout uses. The naming of used spare
# flops must fail where ECO 4's report names a flop that ECO 3's lane has
# free.
SPARE_TEST := $(ECO3)/spare_inventory_test

spare-inventory-test: $(ECO3_LANE)/reports/eco3.txt $(ECO3_LANE)/6_final.v $(ECO4_LANE)/reports/eco_patch.txt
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
	sed -f tests/cases/spare_use_dropped.sed $(ECO3_LANE)/reports/eco3.txt > $(SPARE_TEST)/use_dropped.txt
	grep -q '^spares used (18)$$' $(SPARE_TEST)/use_dropped.txt
	! $(call spare_inventory,lane,$(ECO3_LANE)/6_final.def,$(SPARE_LEF_lane),$(SPARE_TEST)/use_dropped_inventory.txt,eco3=$(SPARE_TEST)/use_dropped.txt)
	grep '^FAIL  spare_g03_flop is used by none of the changes given$$' $(SPARE_TEST)/use_dropped_inventory.txt
	! python3 scripts/name_spare_registers.py $(ECO3_LANE)/6_final.v --reports $(ECO4_LANE)/reports/eco_patch.txt \
	    -o $(SPARE_TEST)/named.v 2> $(SPARE_TEST)/named.txt
	grep '^name_spare_registers: spare_g02_flop is a free spare in .*, not u_regs.drop_off_delay\[0\]$$' $(SPARE_TEST)/named.txt

#---- Revision ----
# $(1) change (eco3), $(2) its upper-case name, $(3) sources it copies,
# $(4) its patches, $(5) folder of the lane it starts from
define spare_eco_revision
$(2)_DESIGNS := $$($(2))/src/design.json $$($(2))/src/designs/lane.json

$$($(2))/src/patches.txt: $(3)/patches.txt $(4)
	@echo "source: $$($(2))/src"
	@rm -rf $$($(2))/src
	@mkdir -p $$($(2))
	cp -r $(3) $$($(2))/src
	for patch in $$(abspath $(4)); do \
	    patch -d $$($(2))/src -p1 --batch --forward --no-backup-if-mismatch -i $$$$patch || exit 1; \
	done
	sed -i 's#"$(3)/#"$$($(2))/src/#g' $$($(2)_DESIGNS)
	for design in $$($(2)_DESIGNS); do \
	    test $$$$(grep -c '_ns": 0.909,\?$$$$' $$$$design) -eq 2 && grep -q '_fast_func.sdc' $$$$design || exit 1; \
	    ! grep -q '"$(3)/' $$$$design || exit 1; \
	done
	echo "$$$$(cat $$<) $(4)" > $$@

#---- Kit ----
# The cluster reads the views of the changed lane.
LIBERTY_fast/lane_$(1)       := $$(LIBERTY_fast/lane)
LIBERTY_fast/lane_$(1)_tt    := $$(LIBERTY_fast/lane_tt)
LIBERTY_fast/lane_$(1)_ff    := $$(LIBERTY_fast/lane_ff)
LEF_fast/lane_$(1)           := $$(LEF_fast/lane)
LIBERTY_fast/cluster_$(1)    := $$(patsubst $$(FAST)/lane/views/%,$$($(2)_LANE)/views/%,$$(LIBERTY_fast/cluster))
LIBERTY_fast/cluster_$(1)_ff := $$(patsubst $$(FAST)/lane/views/%,$$($(2)_LANE)/views/%,$$(LIBERTY_fast/cluster_ff))
LEF_fast/cluster_$(1)        := $$(patsubst $$(FAST)/lane/views/%,$$($(2)_LANE)/views/%,$$(LEF_fast/cluster))
GDS_fast/lane_$(1)           := $$(GDS_fast/lane)
GDS_fast/cluster_$(1)        := $$(GDS_fast/lane) $$($(2)_LANE)/6_final.gds
$(2)_LANE_VIEWS              := $$(addprefix $$($(2)_LANE)/views/,vse_lane.lef vse_lane_ss.lib vse_lane_tt.lib vse_lane_ff.lib)

#---- Synthesis ----
$(2)_SYNTH := $$(addprefix $$($(2))/,lane/1_synth.v lane_spares/1_synth.v cluster/1_synth.v cluster_spares/1_synth.v)
$$($(2)_SYNTH): RTL = $$(call eco_rtl,$$($(2))/src)
$$($(2))/lane_spares/1_synth.v $$($(2))/cluster_spares/1_synth.v: DONT_USE_SYNTH = \
    $$(filter-out $$(SPARE_ECO_CELLS),$$(SPARE_LVT_CELLS))

$$($(2))/lane/1_synth.v $$($(2))/lane_spares/1_synth.v: $$($(2))/src/patches.txt $$(FAST_SDC_lane) tools/synth.tcl
	$$(call synthesize,$$(@D),vse_lane,constraints/lane_fast_func.sdc,,$$(LIB_SS) $$(FAST_LANE_MACROS))

$(2)_SYNTH_cluster := $$(LIB_SS) $$(FAST_CLUSTER_MACROS) $$($(2)_LANE)/views/vse_lane_ss.lib

$$($(2))/cluster/1_synth.v $$($(2))/cluster_spares/1_synth.v: $$($(2))/src/patches.txt $$(FAST_SDC_cluster) \
                                                              tools/synth.tcl $$($(2)_LANE_VIEWS)
	$$(call synthesize,$$(@D),vse_cluster,constraints/cluster_fast_func.sdc,vse_lane,$$($(2)_SYNTH_cluster))

#---- Lane views for the cluster ----
# One corner a session, as for the grade's lane. The cluster's layout keeps
# its lanes' places and pins, so the changed lane's outline must be its
# start's.
$$($(2)_LANE)/views/vse_lane.lef: $$($(2)_LANE)/6_final.odb flow/spare_eco_view.tcl flow/abstract.tcl \
                                  $(5)/views/vse_lane.lef
	@mkdir -p $$(dir $$@)
	$$(call layout,fast/lane_$(1),flow/spare_eco_view.tcl,$$<,$$($(2)_LANE)/logs/view_lef.done,$$@,,lef)
	cmp $$@ $(5)/views/vse_lane.lef

$$($(2)_LANE)/views/vse_lane_ss.lib: $$($(2)_LANE)/6_final.odb flow/spare_eco_view.tcl flow/abstract.tcl
	@mkdir -p $$(dir $$@)
	$$(call layout,fast/lane_$(1),flow/spare_eco_view.tcl,$$<,$$($(2)_LANE)/logs/view_ss.done,$$@,,ss)

$$($(2)_LANE)/views/vse_lane_tt.lib: $$($(2)_LANE)/6_final.odb flow/spare_eco_view.tcl flow/abstract.tcl
	@mkdir -p $$(dir $$@)
	$$(call layout,fast/lane_$(1),flow/spare_eco_view.tcl,$$<,$$($(2)_LANE)/logs/view_tt.done,$$@,$$(LIBERTY_fast/lane_tt),tt)

$$($(2)_LANE)/views/vse_lane_ff.lib: $$($(2)_LANE)/6_final.odb flow/spare_eco_view.tcl flow/abstract.tcl
	@mkdir -p $$(dir $$@)
	$$(call layout,fast/lane_$(1),flow/spare_eco_view.tcl,$$<,$$($(2)_LANE)/logs/view_ff.done,$$@,$$(LIBERTY_fast/lane_ff),ff)

#---- Cluster views for the hand-off ----
$$($(2)_CLUSTER)/views/vse_cluster.lef: $$($(2)_CLUSTER)/6_final.odb flow/spare_eco_view.tcl flow/abstract.tcl
	@mkdir -p $$(dir $$@)
	$$(call layout,fast/cluster_$(1),flow/spare_eco_view.tcl,$$<,$$($(2)_CLUSTER)/logs/view_lef.done,$$@,,lef)

$$(foreach corner,ss tt ff,$$($(2)_CLUSTER)/views/vse_cluster_$$(corner).lib): \
$$($(2)_CLUSTER)/views/vse_cluster_%.lib: $$($(2)_CLUSTER)/6_final.odb flow/spare_eco_view.tcl flow/abstract.tcl \
                                          $$($(2)_LANE)/views/vse_lane_%.lib
	@mkdir -p $$(dir $$@)
	$$(call layout,fast/cluster_$(1),flow/spare_eco_view.tcl,$$<,$$($(2)_CLUSTER)/logs/view_$$*.done,$$@,$$(FAST_CLUSTER_LIBERTY_$$*) $$($(2)_LANE)/views/vse_lane_$$*.lib,$$*)

#---- Own checks ----
# Scan shift through every chain, reset from an unknown state, and the
# proof of both final netlists against the patched RTL, in functional mode
# with the scan inputs free.
.PHONY: $(1)-checks $(1)-scan-shift $(1)-reset-check $(1)-equivalence $(1)-hold-causes

$(2)_CHECK_NETLISTS := LANE_NETLIST=$$($(2)_LANE)/6_final.v CLUSTER_NETLIST=$$($(2)_CLUSTER)/6_final.v

$(1)-checks: $(1)-scan-shift $(1)-reset-check $(1)-equivalence

$(1)-scan-shift: $$($(2)_LANE)/6_final.v $$($(2)_CLUSTER)/6_final.v $$($(2)_LANE)/reports/scan_chains.txt \
                 $$($(2)_CLUSTER)/reports/scan_chains.txt
	$$(MAKE) scan-shift CHECKS=build/checks/$(1) $$($(2)_CHECK_NETLISTS) \
	    LANE_CHAINS=$$($(2)_LANE)/reports/scan_chains.txt CLUSTER_CHAINS=$$($(2)_CLUSTER)/reports/scan_chains.txt

# The reset bench expects the identifier that the revision's own RTL
# gives, which the check reads from it.
$(1)-reset-check: $$($(2)_LANE)/6_final.v $$($(2)_CLUSTER)/6_final.v $$($(2))/src/patches.txt
	$$(MAKE) reset-check CHECKS=build/checks/$(1) $$($(2)_CHECK_NETLISTS) CHECK_RTL="$$$$(ls $$($(2))/src/rtl/*.sv)"

$(1)-equivalence: $$($(2)_LANE)/eq/report.json $$($(2)_CLUSTER)/eq/report.json

$$($(2)_LANE)/eq/report.json $$($(2)_CLUSTER)/eq/report.json: RTL = $$(call eco_rtl,$$($(2))/src)

# The checker is given no hints: those of a synthesis describe a netlist
# that the patched layout does not follow, and with them the search found
# no pairing of the registers. Without the registers' names on the used
# spare flops it found none for ECO 4's lane either, whose DROP_OFF and its
# two copies look alike, so it reads a copy of the netlist with those names. The checker refuses linked paths, so the
# lane's views are named by their real paths.
$$($(2)_LANE)/synth_stages $$($(2)_CLUSTER)/synth_stages: $$($(2))/src/patches.txt
	rm -rf $$@
	mkdir -p $$@

$(2)_EQ_LIBERTY_cluster = $$(filter-out $$($(2)_LANE)/%,$$(LIBERTY_fast/cluster_$(1))) \
                          $$(realpath $$($(2)_LANE)/views/vse_lane_ss.lib)

$$($(2)_LANE)/eq/report.json: $$($(2)_LANE)/6_final_named.v $$($(2)_LANE)/synth_stages
	$$(call equivalence,$$($(2)_LANE),vse_lane,$$<,,$$(LIBERTY_fast/lane))

$$($(2)_CLUSTER)/eq/report.json: $$($(2)_CLUSTER)/6_final_named.v $$($(2)_CLUSTER)/synth_stages \
                                 $$($(2)_LANE)/views/vse_lane_ss.lib
	$$(call equivalence,$$($(2)_CLUSTER),vse_cluster,$$<,vse_lane,$$($(2)_EQ_LIBERTY_cluster))

# Hold buffers by cause in the changed layouts, spares counted apart
$(1)-hold-causes: $$($(2)_LANE)/6_final.v $$($(2)_CLUSTER)/6_final.v $$($(2)_LANE)/views/vse_lane.lef
	$$(MAKE) hold-causes CLOSURE=build/closure/$(1) HOLD_lane=$$($(2)_LANE) HOLD_cluster=$$($(2)_CLUSTER) \
	    HOLD_LEF_cluster="$$(LEF_fast/cluster_$(1)) $$(SLVT_LEF)"

#---- Partial sign-off ----
# The frozen, equivalence and slack checks of one configuration, which must
# each have run and passed.
.PHONY: $(1)-signoff-lane $(1)-signoff-cluster
$(1)-signoff-lane: $(1)-lane $$($(2))/lane/1_synth.v
	$$(call signoff_only,signoff/lane_fast_$(1).toml,$$(SPARE_ECO_SIGNOFF_CHECKS),$$(SIGNOFF_OUT)/$(1)_lane_partial)

$(1)-signoff-cluster: $(1)-cluster $$($(2))/cluster/1_synth.v $$($(2)_LANE_VIEWS)
	$$(call signoff_only,signoff/cluster_fast_$(1).toml,$$(SPARE_ECO_SIGNOFF_CHECKS),$$(SIGNOFF_OUT)/$(1)_cluster_partial)

#---- Continuous integration ----
# The revision's sources and bench, and the early sign-off of its lane's
# netlist from synthesis. Its cluster synthesizes against the changed
# lane's views, which need the routed grade lane and every change on it,
# so its early sign-off is a target of its own.
.PHONY: rtl-signoff-$(1) early-signoff-$(1) early-signoff-cluster-$(1)
rtl-signoff-$(1): $$($(2))/src/patches.txt
	signoff run signoff/lane_fast_$(1).toml --only lock,design -j 4 --out $$(SIGNOFF_OUT)/lane_fast_$(1)_rtl
	signoff run signoff/cluster_fast_$(1).toml --only lock,design,bench -j 4 --out $$(SIGNOFF_OUT)/cluster_fast_$(1)_rtl

early-signoff-$(1): $$($(2))/lane/1_synth.v
	signoff run signoff/lane_fast_$(1).toml --early $$($(2))/lane/1_synth.v --out $$(SIGNOFF_OUT)/lane_fast_$(1)_early

early-signoff-cluster-$(1): $$($(2))/cluster/1_synth.v
	signoff run signoff/cluster_fast_$(1).toml --early $$($(2))/cluster/1_synth.v --out $$(SIGNOFF_OUT)/cluster_fast_$(1)_early

#---- Both levels ----
.PHONY: $(1)
$(1): $(1)-lane $(1)-cluster $$($(2)_LANE_VIEWS) $$($(2))/lane/1_synth.v $$($(2))/cluster/1_synth.v
endef

SPARE_ECO_SIGNOFF_CHECKS := frozen,equiv,slack

#---- Change of a level ----
# $(1) change, $(2) its upper-case name, $(3) level, $(4) top, $(5) start
# folder of the level, $(6) Liberty of the patch, $(7) further
# prerequisites of the stage, $(8) stage reports of the earlier changes on
# the start, as CHANGE=REPORT, $(9) patch reports of those changes
define spare_eco_level
$(2)_START_$(3)   := $(5)
$(2)_USES_$(3)    := $(8) $(1)=$$(FAST)/$(3)_$(1)/reports/$(1).txt
$(2)_PATCHES_$(3) := $(9) $$(FAST)/$(3)_$(1)/reports/eco_patch.txt

# The final netlist with each used spare flop under its register's name,
# for the equivalence proof
$$(FAST)/$(3)_$(1)/6_final_named.v: $$(FAST)/$(3)_$(1)/6_final.v $$($(2)_PATCHES_$(3)) \
                                    scripts/name_spare_registers.py scripts/eco_patch.py
	python3 scripts/name_spare_registers.py $$< --reports $$($(2)_PATCHES_$(3)) -o $$@

# Spare cells that give the routed level the function of the new netlist
$$(FAST)/$(3)_$(1)/eco_edits.tcl: $(5)/6_final.v $(5)/reports/spare_inventory.txt $$($(2))/$(3)_spares/1_synth.v \
                                  scripts/eco_patch.py scripts/spare_inventory.py flow/$(3)_settings.tcl $(9)
	@echo "patch: $$(@D)"
	@mkdir -p $$(@D)/reports $$(@D)/logs
	python3 scripts/eco_patch.py --top $(4) --start $(5)/6_final.v --new $$($(2))/$(3)_spares/1_synth.v \
	    --liberty $(6) --settings flow/$(3)_settings.tcl --prefix $(1)_ \
	    --constant scan_en=0 --skip-output 'scan_out*' \
	    --spares $(5)/reports/spare_inventory.txt --def $(5)/6_final.def \
	    --lef $$(SPARE_LEF_$(3)) $(if $(9),--registers $(9)) \
	    --report $$(@D)/reports/eco_patch.txt -o $$@ > $$(@D)/logs/eco_patch.log 2>&1 \
	    || { cat $$(@D)/logs/eco_patch.log; false; }
	@cat $$(@D)/logs/eco_patch.log

$$(FAST)/$(3)_$(1)/reports/eco_patch.txt: $$(FAST)/$(3)_$(1)/eco_edits.tcl ;

# The stage on the routed database of the start, and the slew of its
# changed nets read on its extraction, which the second stage mends where
# it must and which writes the final views
$$(FAST)/$(3)_$(1)/6_1_route.odb: export ECO_EDITS = $$(FAST)/$(3)_$(1)/eco_edits.tcl
$$(FAST)/$(3)_$(1)/6_1_route.odb: $(5)/6_final.odb $$(FAST)/$(3)_$(1)/eco_edits.tcl flow/spare_eco.tcl \
                                  flow/spare_eco_procs.tcl flow/setup.tcl $(7)
	$$(call layout,fast/$(3)_$(1),flow/spare_eco.tcl,$$<,$$@,$$(@D)/reports/$(1)_route.txt)

$$(FAST)/$(3)_$(1)/6_1_route.spef $$(FAST)/$(3)_$(1)/6_1_route.tcl: $$(FAST)/$(3)_$(1)/6_1_route.odb ;

$$(FAST)/$(3)_$(1)/6_final.odb: $$(FAST)/$(3)_$(1)/6_1_route.odb $$(FAST)/$(3)_$(1)/6_1_route.spef \
                                $$(FAST)/$(3)_$(1)/6_1_route.tcl flow/spare_eco_slew.tcl flow/spare_eco_procs.tcl
	$$(call layout,fast/$(3)_$(1),flow/spare_eco_slew.tcl,$$<,$$@,$$(@D)/reports/$(1).txt)

$$(FAST)/$(3)_$(1)/6_final.def $$(FAST)/$(3)_$(1)/6_final.v $$(FAST)/$(3)_$(1)/6_final.spef \
$$(FAST)/$(3)_$(1)/reports/$(1)_nets.txt $$(FAST)/$(3)_$(1)/reports/$(1).txt \
$$(FAST)/$(3)_$(1)/reports/final_timing.txt: $$(FAST)/$(3)_$(1)/6_final.odb ;

$$(FAST)/$(3)_$(1)/6_final.gds: $$(FAST)/$(3)_$(1)/6_final.def flow/merge_gds.py
	@echo "gds: $$(@D)"
	klayout -zz -r flow/merge_gds.py -rd def=$$< -rd out=$$@ \
	    -rd tech=$$(LAYOUT_TECH) -rd lefs="$$(abspath $$(LEF_fast/$(3)_$(1)))" \
	    -rd gds="$$(abspath $$(GDS_fast/$(3)_$(1)))" -rd allow_empty='^fakeram' \
	    > $$(@D)/logs/6_final_gds.log 2>&1 || { tail -20 $$(@D)/logs/6_final_gds.log; false; }

# Setup and hold of every changed path, one mode a session
$$(FAST)/$(3)_$(1)/reports/$(1)_timing_func.txt $$(FAST)/$(3)_$(1)/reports/$(1)_timing_shift.txt: \
$$(FAST)/$(3)_$(1)/reports/$(1)_timing_%.txt: $$(FAST)/$(3)_$(1)/6_final.odb flow/spare_eco_timing.tcl \
                                              constraints/$(3)_fast_%.sdc
	$$(call layout,fast/$(3)_$(1),flow/spare_eco_timing.tcl,$$<,$$(FAST)/$(3)_$(1)/logs/$(1)_timing_$$*.done,$$@)

# Spare flops keep their places in their chains, so the chains are the
# start's.
$$(FAST)/$(3)_$(1)/reports/scan_chains.txt: $(5)/reports/scan_chains.txt
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# Spares left after the change, each used one with the change that used it
$$(FAST)/$(3)_$(1)/reports/spare_inventory.txt: $$(FAST)/$(3)_$(1)/6_final.def scripts/spare_inventory.py \
                                                $$(foreach use,$$($(2)_USES_$(3)),$$(lastword $$(subst =, ,$$(use))))
	$$(call spare_inventory,$(3),$$<,$$(SPARE_LEF_$(3)),$$@,$$($(2)_USES_$(3))) || { tail -3 $$@; false; }

# The final layout with the spares used by the earlier changes marked in
# one colour and those used by this change in the next
doc/fast_$(3)_$(1)_spares.png: $$(FAST)/$(3)_$(1)/reports/spare_inventory.txt flow/picture.tcl
	env LEF_FILES="$$(LEF_fast/$(3)_$(1))" PICTURE_DEF=$$(FAST)/$(3)_$(1)/6_final.def PICTURE_WIDTH=$$(PICTURE_WIDTH_lane) \
	    PICTURE_MARK="$$$$(awk '$$$$1 ~ /^spare_/ && $$$$8 == "used" && $$$$9 != "$(1)" {print $$$$1}' $$<)" \
	    PICTURE_MARK_NEXT="$$$$(awk '$$$$1 ~ /^spare_/ && $$$$8 == "used" && $$$$9 == "$(1)" {print $$$$1}' $$<)" \
	    PICTURE_FIT_MARKS=1 PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/picture.tcl \
	    > $$(FAST)/$(3)_$(1)/logs/picture_spares.log 2>&1
	test -s $$@

.PHONY: $(1)-$(3)
$(1)-$(3): $$(FAST)/$(3)_$(1)/6_final.gds $$(FAST)/$(3)_$(1)/reports/$(1)_timing_func.txt \
           $$(FAST)/$(3)_$(1)/reports/$(1)_timing_shift.txt $$(FAST)/$(3)_$(1)/reports/scan_chains.txt \
           $$(FAST)/$(3)_$(1)/reports/spare_inventory.txt
endef

#---- The grade's inventory ----
# The start of ECO 3
$(ECO3_START)/lane/reports/spare_inventory.txt $(ECO3_START)/cluster/reports/spare_inventory.txt: \
$(ECO3_START)/%/reports/spare_inventory.txt: $(ECO3_START)/%/6_final.def scripts/spare_inventory.py
	$(call spare_inventory,$*,$<,$(SPARE_LEF_$*),$@) || { tail -3 $@; false; }

#---- ECO 3 on the grade ----
$(eval $(call spare_eco_revision,eco3,ECO3,$(ECO3_START)/src,$(ECO3_PATCH) $(wildcard $(ECO3_TEST_PATCH)),$(ECO3_START)/lane))
$(eval $(call spare_eco_level,eco3,ECO3,lane,vse_lane,$(ECO3_START)/lane,$(LIBERTY_fast/lane)))
$(eval $(call spare_eco_level,eco3,ECO3,cluster,vse_cluster,$(ECO3_START)/cluster,$(LIBERTY_fast/cluster_eco3),$(ECO3_LANE_VIEWS)))

#---- ECO 4 on ECO 3 ----
$(eval $(call spare_eco_revision,eco4,ECO4,$(ECO3)/src,$(ECO4_PATCH) $(wildcard $(ECO4_TEST_PATCH)),$(ECO3_LANE)))
$(eval $(call spare_eco_level,eco4,ECO4,lane,vse_lane,$(ECO3_LANE),$(LIBERTY_fast/lane),,$(ECO3_USES_lane),$(ECO3_PATCHES_lane)))
$(eval $(call spare_eco_level,eco4,ECO4,cluster,vse_cluster,$(ECO3_CLUSTER),$(LIBERTY_fast/cluster_eco4),$(ECO4_LANE_VIEWS),$(ECO3_USES_cluster),$(ECO3_PATCHES_cluster)))

.DEFAULT_GOAL := $(SPARE_ECO_GOAL)
