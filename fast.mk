#==============================================================================
# fast.mk
# The eco revision's function at the 1.1 GHz grade
#==============================================================================

# This file is read after the level and ECO rules, whose definitions it
# uses, and must not set the default goal.
FAST_GOAL := $(.DEFAULT_GOAL)

FAST := build/fast

#---- Sources ----
# The eco revision's patched copy, with the grade's core clock and
# constraints in its design descriptions
FAST_DESIGNS := $(FAST)/src/design.json $(FAST)/src/designs/lane.json

$(FAST)/src/patches.txt: build/eco2/src/patches.txt
	@echo "source: $(FAST)/src"
	@rm -rf $(FAST)/src
	@mkdir -p $(FAST)
	cp -r build/eco2/src $(FAST)/src
	sed -E -i -e 's#build/eco2/src/#$(FAST)/src/#g' \
	    -e 's#"(period|target)_ns": 1\.0\b#"\1_ns": 0.909#' \
	    -e 's#constraints/(lane|cluster)_func\.sdc#constraints/\1_fast_func.sdc#' $(FAST_DESIGNS)
	for design in $(FAST_DESIGNS); do \
	    test $$(grep -c '_ns": 0.909,\?$$' $$design) -eq 2 && grep -q '_fast_func.sdc' $$design || exit 1; \
	done

#---- Kit ----
# LVT first, which sets the units, then the SLVT twins and the macros
FAST_LANE_MACROS    := $(foreach macro,$(LANE_MACROS),$(LIB_DIR)/$(macro).lib)
FAST_CLUSTER_MACROS := $(foreach macro,$(CLUSTER_MACROS),$(LIB_DIR)/$(macro).lib)

LIBERTY_fast/lane    := $(LIB_SS) $(SLVT_SS) $(FAST_LANE_MACROS)
LIBERTY_fast/lane_tt := $(LIB_TT) $(SLVT_TT) $(FAST_LANE_MACROS)
LIBERTY_fast/lane_ff := $(LIB_FF) $(SLVT_FF) $(FAST_LANE_MACROS)
LEF_fast/lane        := $(TECH_LEF) $(CELL_LEF) $(SLVT_LEF) $(foreach macro,$(LANE_MACROS),$(LEF_DIR)/$(macro).lef)
GDS_fast/lane        := $(GDS_lane) $(SLVT_GDS)

FAST_LANE_VIEWS := $(addprefix $(FAST)/lane/views/,vse_lane.lef vse_lane_ss.lib vse_lane_tt.lib vse_lane_ff.lib)

LIBERTY_fast/cluster    := $(LIB_SS) $(SLVT_SS) $(FAST_CLUSTER_MACROS) $(FAST)/lane/views/vse_lane_ss.lib
LIBERTY_fast/cluster_tt := $(LIB_TT) $(SLVT_TT) $(FAST_CLUSTER_MACROS) $(FAST)/lane/views/vse_lane_tt.lib
LIBERTY_fast/cluster_ff := $(LIB_FF) $(SLVT_FF) $(FAST_CLUSTER_MACROS) $(FAST)/lane/views/vse_lane_ff.lib
LEF_fast/cluster        := $(TECH_LEF) $(CELL_LEF) $(SLVT_LEF) $(foreach macro,$(CLUSTER_MACROS),$(LEF_DIR)/$(macro).lef) \
                           $(FAST)/lane/views/vse_lane.lef
GDS_fast/cluster        := $(GDS_fast/lane) $(FAST)/lane/6_final.gds

# The cluster's cells by corner, for its own views
FAST_CLUSTER_LIBERTY_ss := $(LIB_SS) $(SLVT_SS) $(FAST_CLUSTER_MACROS)
FAST_CLUSTER_LIBERTY_tt := $(LIB_TT) $(SLVT_TT) $(FAST_CLUSTER_MACROS)
FAST_CLUSTER_LIBERTY_ff := $(LIB_FF) $(SLVT_FF) $(FAST_CLUSTER_MACROS)

#---- Settings ----
GRADE_SETTINGS_fast/lane    := flow/fast_settings.tcl
GRADE_SETTINGS_fast/cluster := flow/fast_settings.tcl
$(FAST)/%: export GRADE := fast

#---- Synthesis ----
# LVT cells only, at the grade's period
FAST_SDC_lane    := constraints/lane_fast_func.sdc constraints/lane_fast_budget.sdc constraints/lane_func.sdc $(SHARED_SDC)
FAST_SDC_cluster := constraints/cluster_fast_func.sdc constraints/cluster_func.sdc $(SHARED_SDC)

FAST_SYNTH_cluster := $(LIB_SS) $(FAST_CLUSTER_MACROS) $(FAST)/lane/views/vse_lane_ss.lib

$(FAST)/lane/1_synth.v $(FAST)/cluster/1_synth.v: RTL = $(call eco_rtl,$(FAST)/src)

$(FAST)/lane/1_synth.v: $(FAST)/src/patches.txt $(FAST_SDC_lane) tools/synth.tcl
	$(call synthesize,$(FAST)/lane,vse_lane,constraints/lane_fast_func.sdc,,$(LIB_SS) $(FAST_LANE_MACROS))

$(FAST)/cluster/1_synth.v: $(FAST)/src/patches.txt $(FAST_SDC_cluster) tools/synth.tcl $(FAST_LANE_VIEWS)
	$(call synthesize,$(FAST)/cluster,vse_cluster,constraints/cluster_fast_func.sdc,vse_lane,$(FAST_SYNTH_cluster))

#---- Layout ----
# Both levels carry spare cell groups.
SPARES_fast/lane    := 1
SPARES_fast/cluster := 1

$(eval $(call level_stages,fast/lane,lane))
$(eval $(call level_stages,fast/cluster,cluster))

#---- Equivalence ----
# Both final netlists against the RTL, in functional mode with the scan
# inputs free. This is also the proof that no register or output depends on
# a scan input while scan_en is 0, behind the cluster's exception for them.
.PHONY: fast-equivalence
fast-equivalence: $(FAST)/lane/eq/report.json $(FAST)/cluster/eq/report.json

$(FAST)/lane/eq/report.json $(FAST)/cluster/eq/report.json: RTL = $(call eco_rtl,$(FAST)/src)

# The checker runs in its own folder and refuses linked paths, so the lane's
# views are named by their real paths.
FAST_EQ_LIBERTY_cluster = $(filter-out $(FAST)/%,$(LIBERTY_fast/cluster)) $(realpath $(FAST)/lane/views/vse_lane_ss.lib)

$(FAST)/lane/eq/report.json: $(FAST)/lane/6_final.v $(FAST)/src/patches.txt
	$(call equivalence,$(FAST)/lane,vse_lane,$(FAST)/lane/6_final.v,,$(LIBERTY_fast/lane))

$(FAST)/cluster/eq/report.json: $(FAST)/cluster/6_final.v $(FAST)/src/patches.txt
	$(call equivalence,$(FAST)/cluster,vse_cluster,$(FAST)/cluster/6_final.v,vse_lane,$(FAST_EQ_LIBERTY_cluster))

#---- Lane views for the cluster ----
# One corner a session, as for the release's lane
$(FAST)/lane/views/vse_lane.lef: $(FAST)/lane/6_final.odb flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,fast/lane,flow/abstract.tcl,$<,$(FAST)/lane/logs/view_lef.done,$@,,lef)

$(FAST)/lane/views/vse_lane_ss.lib: $(FAST)/lane/6_final.odb flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,fast/lane,flow/abstract.tcl,$<,$(FAST)/lane/logs/view_ss.done,$@,,ss)

$(FAST)/lane/views/vse_lane_tt.lib: $(FAST)/lane/6_final.odb flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,fast/lane,flow/abstract.tcl,$<,$(FAST)/lane/logs/view_tt.done,$@,$(LIBERTY_fast/lane_tt),tt)

$(FAST)/lane/views/vse_lane_ff.lib: $(FAST)/lane/6_final.odb flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,fast/lane,flow/abstract.tcl,$<,$(FAST)/lane/logs/view_ff.done,$@,$(LIBERTY_fast/lane_ff),ff)

#---- Lane registers' latency ----
# The cluster's tree balances each lane on it.
$(FAST)/lane/reports/register_latency.txt: $(FAST)/lane/6_final.odb flow/register_latency.tcl
	$(call layout,fast/lane,flow/register_latency.tcl,$<,$(FAST)/lane/logs/register_latency.done,$@)

$(FAST)/cluster/4_1_tree.odb: $(FAST)/lane/reports/register_latency.txt flow/lane_clock_balance.tcl

#---- Supply sources for the drop analysis ----
# As for release 1.0: the lane is fed where the cluster's straps land on it,
# and the cluster at its bumps.
.PHONY: fast-power-sources
fast-power-sources: signoff/lane_fast_power.toml signoff/cluster_fast_power.toml

signoff/lane_fast_power.toml: $(FAST)/lane/6_final.odb flow/cluster_settings.tcl scripts/lane_power_sources.py
	python3 scripts/lane_power_sources.py --def $(FAST)/lane/6_final.def --settings flow/cluster_settings.tcl --out $@

signoff/cluster_fast_power.toml: $(FAST)/cluster/6_final.odb scripts/cluster_power_sources.py
	python3 scripts/cluster_power_sources.py --def $(FAST)/cluster/6_final.def --every 2 --pitch-y 43.2 --pad 16 --out $@

#---- Continuous integration ----
# The grade's sources at 0.909 ns, and the early sign-off of the placed lane
# and of the cluster's netlist. The lane's bench is the cluster's, so it
# runs once.
.PHONY: rtl-signoff-fast early-fast early-signoff-fast
rtl-signoff-fast: $(FAST)/src/patches.txt
	signoff run signoff/lane_fast.toml --only lock,design -j 4 --out $(SIGNOFF_OUT)/lane_fast_rtl
	signoff run signoff/cluster_fast.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/cluster_fast_rtl

early-fast: $(FAST)/lane/3_2_stitch.odb $(FAST)/cluster/1_synth.v

early-signoff-fast: early-fast
	signoff run signoff/lane_fast.toml --early $(FAST)/lane/3_2_stitch.def --out $(SIGNOFF_OUT)/lane_fast_early
	signoff run signoff/cluster_fast.toml --early $(FAST)/cluster/1_synth.v --out $(SIGNOFF_OUT)/cluster_fast_early

#---- Pictures of the spare groups ----
# The placed levels with every spare cell highlighted
doc/fast_lane_spares.png: $(FAST)/lane/3_3_detail.odb flow/picture.tcl
	env LEF_FILES="$(LEF_fast/lane)" PICTURE_DEF=$(FAST)/lane/3_3_detail.def PICTURE_WIDTH=$(PICTURE_WIDTH_lane) \
	    PICTURE_MARK='spare_*' PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/picture.tcl \
	    > $(FAST)/lane/logs/picture_spares.log 2>&1
	test -s $@

doc/fast_cluster_spares.png: $(FAST)/cluster/3_3_detail.odb flow/picture.tcl
	env LEF_FILES="$(LEF_fast/cluster)" PICTURE_DEF=$(FAST)/cluster/3_3_detail.def PICTURE_WIDTH=$(PICTURE_WIDTH_cluster) \
	    PICTURE_MARK='spare_*' PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/picture.tcl \
	    > $(FAST)/cluster/logs/picture_spares.log 2>&1
	test -s $@

#---- Both levels ----
.PHONY: fast
fast: fast-lane fast-cluster doc/fast_lane_routed.png doc/fast_cluster_routed.png \
      doc/fast_lane_spares.png doc/fast_cluster_spares.png

.DEFAULT_GOAL := $(FAST_GOAL)
