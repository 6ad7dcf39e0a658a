#==============================================================================
# Makefile
# Lane and cluster from RTL to GDS and sign-off
#==============================================================================

# The installed flow's kit, unless the environment names another
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
-include checks.mk

.DELETE_ON_ERROR:
.SECONDARY:

#---- Kit ----
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF     := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
TAP_CELL     := TAPCELL_ASAP7_75t_L

CELL_GROUPS  := AO_LVT_%_nldm_211120.lib.gz INVBUF_LVT_%_nldm_220122.lib.gz \
                OA_LVT_%_nldm_211120.lib.gz SIMPLE_LVT_%_nldm_211120.lib.gz \
                SEQ_LVT_%_nldm_220123.lib
LIB_SS := $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,SS,$(CELL_GROUPS)))
LIB_FF := $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,FF,$(CELL_GROUPS)))
LIB_TT := $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,TT,$(CELL_GROUPS)))

# SLVT twins of the same groups, which only the 1.1 GHz grade may use
SLVT_GROUPS := $(subst _LVT_,_SLVT_,$(CELL_GROUPS))
SLVT_SS     := $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,SS,$(SLVT_GROUPS)))
SLVT_FF     := $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,FF,$(SLVT_GROUPS)))
SLVT_TT     := $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,TT,$(SLVT_GROUPS)))
SLVT_LEF    := $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_GDS    := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Flip-flops that have no scan twin, the clock gates and the smallest drive
# strengths stay out of synthesis. Layout may size scan flops.
DONT_USE_LAYOUT := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
DONT_USE_SYNTH  := $(DONT_USE_LAYOUT) SDF*

#---- Design ----
RTL_ALL := $(sort $(wildcard rtl/*.sv))
RTL     := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))

LANE    := build/lane
CLUSTER := build/cluster

LANE_MACROS    := fakeram_256x128
CLUSTER_MACROS := fakeram7_64x256 fakeram_256x64
LANE_VIEWS     := $(LANE)/views/vse_lane.lef $(LANE)/views/vse_lane_ss.lib $(LANE)/views/vse_lane_tt.lib \
                  $(LANE)/views/vse_lane_ff.lib

GDS_lane        := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
GDS_cluster     := $(GDS_lane) $(LANE)/6_final.gds
LAYOUT_TECH     := $(PLATFORM_DIR)/KLayout/asap7.lyt

LIBERTY_lane    := $(LIB_SS) $(foreach macro,$(LANE_MACROS),$(LIB_DIR)/$(macro).lib)
LIBERTY_lane_tt := $(LIB_TT) $(foreach macro,$(LANE_MACROS),$(LIB_DIR)/$(macro).lib)
LIBERTY_lane_ff := $(LIB_FF) $(foreach macro,$(LANE_MACROS),$(LIB_DIR)/$(macro).lib)
LEF_lane        := $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(LANE_MACROS),$(LEF_DIR)/$(macro).lef)

LIBERTY_cluster    := $(LIB_SS) $(foreach macro,$(CLUSTER_MACROS),$(LIB_DIR)/$(macro).lib) $(LANE)/views/vse_lane_ss.lib
LIBERTY_cluster_ff := $(LIB_FF) $(foreach macro,$(CLUSTER_MACROS),$(LIB_DIR)/$(macro).lib) $(LANE)/views/vse_lane_ff.lib
LEF_cluster     := $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(CLUSTER_MACROS),$(LEF_DIR)/$(macro).lef) $(LANE)/views/vse_lane.lef

#---- Synthesis ----
SHARED_SDC := constraints/common.sdc constraints/clock_period.sdc

$(LANE)/1_synth.v: $(RTL) constraints/lane_func.sdc $(SHARED_SDC) tools/synth.tcl
	$(call synthesize,$(LANE),vse_lane,constraints/lane_func.sdc,,$(LIBERTY_lane))

# The cluster sees each lane as a hardened block, by the views of the
# placed lane.
$(CLUSTER)/1_synth.v: $(RTL) constraints/cluster_func.sdc $(SHARED_SDC) tools/synth.tcl $(LANE_VIEWS)
	$(call synthesize,$(CLUSTER),vse_cluster,constraints/cluster_func.sdc,vse_lane,$(LIBERTY_cluster))

#---- Floorplan and placement of a level ----
# $(1) build folder, $(2) level. Stages that differ between the levels have
# a script of the level's own name, and a grade's folder adds its settings.
define level_stages
$(1)_SHARED := flow/setup.tcl flow/$(2)_settings.tcl $(wildcard flow/$(2)_geometry.tcl) tools/layout_hooks.tcl \
               $$(GRADE_SETTINGS_$(1))

build/$(1)/2_1_floorplan.odb: build/$(1)/1_synth.v flow/floorplan.tcl $$($(1)_SHARED)
	$$(call layout,$(1),flow/floorplan.tcl,$$<,$$@)

build/$(1)/2_2_macros.odb: build/$(1)/2_1_floorplan.odb flow/$(2)_macros.tcl
	$$(call layout,$(1),flow/$(2)_macros.tcl,$$<,$$@)

build/$(1)/2_3_pins.odb: build/$(1)/2_2_macros.odb flow/$(2)_pins.tcl
	$$(call layout,$(1),flow/$(2)_pins.tcl,$$<,$$@)

build/$(1)/2_4_taps.odb: build/$(1)/2_3_pins.odb flow/taps.tcl
	$$(call layout,$(1),flow/taps.tcl,$$<,$$@)

build/$(1)/2_5_grid.odb: build/$(1)/2_4_taps.odb flow/$(2)_grid.tcl
	$$(call layout,$(1),flow/$(2)_grid.tcl,$$<,$$@)

build/$(1)/2_6_scan_swap.odb: build/$(1)/2_5_grid.odb flow/scan_swap.tcl
	$$(call layout,$(1),flow/scan_swap.tcl,$$<,$$@)

# A level with spare cells places its grid of groups before global
# placement.
build/$(1)/2_7_spares.odb: build/$(1)/2_6_scan_swap.odb flow/spare_grid.tcl flow/spares.tcl
	$$(call layout,$(1),flow/spare_grid.tcl,$$<,$$@)

build/$(1)/3_1_global.odb: build/$(1)/$$(if $$(SPARES_$(1)),2_7_spares,2_6_scan_swap).odb flow/global_place.tcl
	$$(call layout,$(1),flow/global_place.tcl,$$<,$$@)

build/$(1)/3_2_stitch.odb: build/$(1)/3_1_global.odb flow/$(2)_scan_stitch.tcl flow/scan_procs.tcl \
                           $$(if $$(SPARES_$(1)),flow/spare_units.tcl flow/spares.tcl)
	$$(call layout,$(1),flow/$(2)_scan_stitch.tcl,$$<,$$@,build/$(1)/reports/scan_chains.txt)

build/$(1)/3_3_detail.odb: build/$(1)/3_2_stitch.odb flow/detail_place.tcl
	$$(call layout,$(1),flow/detail_place.tcl,$$<,$$@)

#---- Clock tree and routing of a level ----
build/$(1)/4_1_tree.odb: build/$(1)/3_3_detail.odb flow/clock_tree.tcl flow/clock_lead.tcl flow/scan_order.tcl flow/scan_procs.tcl
	$$(call layout,$(1),flow/clock_tree.tcl,$$<,$$@)

build/$(1)/4_2_repair.odb: build/$(1)/4_1_tree.odb flow/tree_repair.tcl
	$$(call layout,$(1),flow/tree_repair.tcl,$$<,$$@)

build/$(1)/5_1_global_route.odb: build/$(1)/4_2_repair.odb flow/global_route.tcl
	$$(call layout,$(1),flow/global_route.tcl,$$<,$$@)

build/$(1)/5_2_route.odb: build/$(1)/5_1_global_route.odb flow/detail_route.tcl
	$$(call layout,$(1),flow/detail_route.tcl,$$<,$$@)

build/$(1)/5_3_fill.odb: build/$(1)/5_2_route.odb flow/fill.tcl
	$$(call layout,$(1),flow/fill.tcl,$$<,$$@)

build/$(1)/6_final.odb: build/$(1)/5_3_fill.odb flow/final.tcl flow/report_procs.tcl
	$$(call layout,$(1),flow/final.tcl,$$<,$$@,build/$(1)/reports/final_timing.txt)

build/$(1)/6_final.gds: build/$(1)/6_final.odb flow/merge_gds.py $$(filter %.gds,$$(GDS_$(1)))
	@echo "gds: $(1)"
	klayout -zz -r flow/merge_gds.py -rd def=build/$(1)/6_final.def -rd out=$$@ \
	    -rd tech=$(LAYOUT_TECH) -rd lefs="$$(abspath $$(LEF_$(1)))" -rd gds="$$(abspath $$(GDS_$(1)))" -rd allow_empty='^fakeram' \
	    > build/$(1)/logs/6_final_gds.log 2>&1 || { tail -20 build/$(1)/logs/6_final_gds.log; false; }

# Stages that hand a netlist, a DEF or parasitics on write them beside their
# checkpoint.
build/$(1)/%.def build/$(1)/%.v build/$(1)/%.spef: build/$(1)/%.odb ;

build/$(1)/reports/placed_timing.txt: build/$(1)/3_3_detail.odb flow/report_placed.tcl flow/report_procs.tcl
	$$(call layout,$(1),flow/report_placed.tcl,$$<,build/$(1)/logs/report_placed.done,$$@)

build/$(1)/reports/check/legalized.def: build/$(1)/3_2_stitch.odb flow/check_placed.tcl
	$$(call layout,$(1),flow/check_placed.tcl,$$<,build/$(1)/logs/check_placed.done,build/$(1)/reports/check)

build/$(1)/reports/floorplan_check.txt: build/$(1)/reports/check/legalized.def scripts/check_floorplan.py scripts/layout_data.py
	python3 scripts/check_floorplan.py --settings flow/$(2)_settings.tcl \
	    --floorplan build/$(1)/2_6_scan_swap.def --placed $$< \
	    --lef $$(filter-out $(TECH_LEF),$$(LEF_$(1))) $(if $(filter cluster,$(2)),--lane-chains build/$(patsubst %cluster,%lane,$(1))/reports/scan_chains.txt) \
	    > $$@ || { cat $$@; false; }
	tail -1 $$@

build/$(1)/reports/vt_mix.txt: build/$(1)/3_3_detail.odb scripts/vt_mix.py
	python3 scripts/vt_mix.py build/$(1)/3_3_detail.def --max-slvt 25 > $$@ || { cat $$@; false; }
	cat $$@

#---- Pictures of a level ----
# Cells are drawn only where a pixel covers less than about 0.2 um. The
# routed level is small enough for the README.
doc/$(subst /,_,$(1))_placed.png: build/$(1)/3_3_detail.odb flow/picture.tcl
	env LEF_FILES="$$(LEF_$(1))" PICTURE_DEF=build/$(1)/3_3_detail.def PICTURE_WIDTH=$$(PICTURE_WIDTH_$(2)) \
	    PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/picture.tcl \
	    > build/$(1)/logs/picture.log 2>&1
	test -s $$@

doc/$(subst /,_,$(1))_routed.png: build/$(1)/6_final.odb flow/picture.tcl
	env LEF_FILES="$$(LEF_$(1))" PICTURE_DEF=build/$(1)/6_final.def PICTURE_WIDTH=$$(ROUTED_WIDTH_$(2)) \
	    PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/picture.tcl \
	    > build/$(1)/logs/picture_routed.log 2>&1
	test -s $$@

.PHONY: $(subst /,-,$(1)) $(addprefix $(subst /,-,$(1))-,synth floorplan place detail check tree route final)
$(subst /,-,$(1))-synth:     build/$(1)/1_synth.v
$(subst /,-,$(1))-floorplan: build/$(1)/2_6_scan_swap.odb
$(subst /,-,$(1))-place:     build/$(1)/3_2_stitch.odb
$(subst /,-,$(1))-detail:    build/$(1)/3_3_detail.odb
$(subst /,-,$(1))-check:     build/$(1)/reports/floorplan_check.txt
$(subst /,-,$(1))-tree:      build/$(1)/4_2_repair.odb
$(subst /,-,$(1))-route:     build/$(1)/5_2_route.odb
$(subst /,-,$(1))-final:     build/$(1)/6_final.gds
$(subst /,-,$(1)):           build/$(1)/reports/placed_timing.txt build/$(1)/reports/vt_mix.txt \
                             doc/$(subst /,_,$(1))_placed.png build/$(1)/6_final.gds
endef

# Picture widths in pixels, placed and routed
PICTURE_WIDTH_lane    := 600
PICTURE_WIDTH_cluster := 1800
ROUTED_WIDTH_lane     := 300
ROUTED_WIDTH_cluster  := 600

$(eval $(call level_stages,lane,lane))
$(eval $(call level_stages,cluster,cluster))

#---- Lane views for the cluster ----
# The outline and each corner's timing view come from the routed lane, one
# corner a session.
$(LANE)/views/vse_lane.lef: $(LANE)/6_final.odb flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,lane,flow/abstract.tcl,$<,$(LANE)/logs/view_lef.done,$@,,lef)

$(LANE)/views/vse_lane_ss.lib: $(LANE)/6_final.odb flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,lane,flow/abstract.tcl,$<,$(LANE)/logs/view_ss.done,$@,,ss)

$(LANE)/views/vse_lane_tt.lib: $(LANE)/6_final.odb flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,lane,flow/abstract.tcl,$<,$(LANE)/logs/view_tt.done,$@,$(LIBERTY_lane_tt),tt)

$(LANE)/views/vse_lane_ff.lib: $(LANE)/6_final.odb flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call layout,lane,flow/abstract.tcl,$<,$(LANE)/logs/view_ff.done,$@,$(LIBERTY_lane_ff),ff)

#---- Supply sources for the drop analysis ----
# The lane is fed where the cluster's M9 straps land on its M6 straps, which
# the cluster's grid settings place. The cluster is fed at a regular array
# of sites on its M9 straps, about 40 um apart for each net.
.PHONY: power-sources
power-sources: signoff/lane_power.toml signoff/cluster_power.toml

signoff/lane_power.toml: $(LANE)/6_final.odb flow/cluster_settings.tcl scripts/lane_power_sources.py
	python3 scripts/lane_power_sources.py --def $(LANE)/6_final.def --settings flow/cluster_settings.tcl --out $@

signoff/cluster_power.toml: $(CLUSTER)/6_final.odb scripts/cluster_power_sources.py
	python3 scripts/cluster_power_sources.py --def $(CLUSTER)/6_final.def --every 2 --pitch-y 43.2 --pad 16 --out $@

#---- Equivalence ----
$(LANE)/eq/report.json: $(LANE)/3_2_stitch.v $(RTL)
	$(call equivalence,$(LANE),vse_lane,$(LANE)/3_2_stitch.v,,$(LIBERTY_lane))

#---- Continuous integration ----
# The lane through global placement with its checks, then the proof of
# that netlist against the RTL.
.PHONY: ci-flow early check-floorplan-test
ci-flow: $(LANE)/reports/floorplan_check.txt $(LANE)/eq/report.json

# What the early sign-off run reads: the placed lane and the cluster's
# netlist.
early: $(LANE)/3_2_stitch.odb $(CLUSTER)/1_synth.v

# The floorplan check must fail on a lane whose SRAM is turned.
check-floorplan-test: $(LANE)/reports/check/legalized.def
	sed -f tests/cases/lane_sram_turned.sed $< > $(LANE)/reports/check/sram_turned.def
	! python3 scripts/check_floorplan.py --settings flow/lane_settings.tcl \
	    --floorplan $(LANE)/2_6_scan_swap.def --placed $(LANE)/reports/check/sram_turned.def \
	    --lef $(filter-out $(TECH_LEF),$(LEF_lane)) > $(LANE)/reports/check/sram_turned.txt
	grep 'FAIL  macro orientation' $(LANE)/reports/check/sram_turned.txt

#---- Checks of the RTL and the early sign-off ----
SIGNOFF_OUT := build/signoff

.PHONY: ci model-test rtl-signoff rtl-signoff-lane rtl-signoff-cluster rtl-signoff-lane_eco \
        rtl-signoff-cluster_eco early-signoff
model-test: build/eco2/src/patches.txt build/fast/eco3/src/patches.txt build/fast/eco4/src/patches.txt
	python3 -m unittest discover -s model
	python3 -m unittest discover -s build/eco2/src/model
	python3 -m unittest discover -s build/fast/eco3/src/model
	python3 -m unittest discover -s build/fast/eco4/src/model

rtl-signoff: rtl-signoff-lane rtl-signoff-cluster rtl-signoff-lane_eco rtl-signoff-cluster_eco

rtl-signoff-lane rtl-signoff-cluster: rtl-signoff-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/$*_rtl

# The eco revision's bench runs on its patched copy of the sources.
rtl-signoff-lane_eco rtl-signoff-cluster_eco: rtl-signoff-%: build/eco2/src/patches.txt
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/$*_rtl

# The eco revision places no lane of its own: its lane is judged on the
# patched synthesis, and its cluster on the base's netlist with the eco
# lane's views.
early-signoff: early build/eco2/lane/1_synth.v build/eco2/lane/views/vse_lane_ss.lib \
               build/eco2/lane/views/vse_lane_ff.lib build/eco2/lane/views/vse_lane_tt.lib
	signoff run signoff/lane.toml --early $(LANE)/3_2_stitch.def --out $(SIGNOFF_OUT)/lane_early
	signoff run signoff/cluster.toml --early $(CLUSTER)/1_synth.v --out $(SIGNOFF_OUT)/cluster_early
	signoff run signoff/lane_eco.toml --early build/eco2/lane/1_synth.v --out $(SIGNOFF_OUT)/lane_eco_early
	signoff run signoff/cluster_eco.toml --early $(CLUSTER)/1_synth.v --out $(SIGNOFF_OUT)/cluster_eco_early

# The test command of the repository
ci: model-test
	$(MAKE) -j 4 rtl-signoff rtl-signoff-fast rtl-signoff-eco3 rtl-signoff-eco4 early-fast
	$(MAKE) ci-flow check-floorplan-test early-signoff early-signoff-fast early-signoff-eco3 early-signoff-eco4 \
	    early-signoff-cluster-eco4

#---- Whole sign-off ----
# Every level of both revisions and of the 1.1 GHz grade to GDS, the sign-off
# command on each configuration, the grade's after the revisions', the
# project's own checks on the final netlists of each, and last the grid of
# every ECO revision against its start. Every step runs, its wall time is
# logged, and the target fails at the end if any of them failed.
# SIGNOFF_FLAGS=--release applies the release bars to the whole runs.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 6
SIGNOFF_TIMES := $(SIGNOFF_OUT)/times.txt
ECO_LANE      := build/eco2/lane
ECO_CLUSTER   := build/eco2/cluster
FAST_FLAT     := FLAT_SDC_func=constraints/cluster_fast_func.sdc FLAT_SDC_shift=constraints/cluster_fast_shift.sdc

# $(1) step name, $(2) command
timed = start=$$(date +%s); { $(2); } || status=1; \
    echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_TIMES)

# The project's own checks of one revision or grade. $(1) name, $(2) lane
# folder, $(3) cluster folder, $(4) RTL folder, $(5) settings of the flat
# timing run.
own_checks = \
    $(call timed,$(1) scan shift,$(MAKE) scan-shift CHECKS=build/checks/$(1) LANE_NETLIST=$(2)/6_final.v \
        CLUSTER_NETLIST=$(3)/6_final.v LANE_CHAINS=$(2)/reports/scan_chains.txt \
        CLUSTER_CHAINS=$(3)/reports/scan_chains.txt); \
    $(call timed,$(1) reset check,$(MAKE) reset-check CHECKS=build/checks/$(1) LANE_NETLIST=$(2)/6_final.v \
        CLUSTER_NETLIST=$(3)/6_final.v CHECK_RTL="$$(ls $(4)/*.sv)"); \
    $(call timed,$(1) flat timing,$(MAKE) flat-timing FLAT=build/flat/$(1) LANE=$(2) CLUSTER=$(3) $(5)); \
    $(call timed,$(1) vt mix,python3 scripts/vt_mix.py $(2)/6_final.def --max-slvt 25 && \
        python3 scripts/vt_mix.py $(3)/6_final.def --max-slvt 25)

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_TIMES)
	@status=0; \
	$(call timed,flow lane,$(MAKE) lane); \
	$(call timed,flow cluster,$(MAKE) cluster); \
	$(call timed,floorplan checks,$(MAKE) lane-check cluster-check); \
	$(call timed,flow eco1,$(MAKE) eco1 eco1-cluster); \
	$(call timed,flow eco2,$(MAKE) eco2 eco2-cluster); \
	$(call timed,flow fast,$(MAKE) fast fast-lane-check fast-cluster-check); \
	$(call timed,equivalence fast,$(MAKE) fast-equivalence); \
	$(call timed,flow eco3,$(MAKE) eco3 spare-inventory); \
	$(call timed,flow eco4,$(MAKE) eco4 doc/fast_lane_eco4_spares.png doc/fast_cluster_eco4_spares.png); \
	$(call timed,hand-off views,$(MAKE) handoff); \
	$(call timed,sign-off lane,signoff run signoff/lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lane); \
	$(call timed,sign-off cluster,signoff run signoff/cluster.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/cluster); \
	$(call timed,sign-off lane eco,signoff run signoff/lane_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lane_eco); \
	$(call timed,sign-off cluster eco,signoff run signoff/cluster_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/cluster_eco); \
	$(call timed,disturbance eco1 lane,$(MAKE) disturbance-eco1-lane); \
	$(call timed,disturbance eco1 cluster,$(MAKE) disturbance-eco1-cluster); \
	$(call timed,eco room,$(MAKE) eco-room); \
	$(call own_checks,base,$(LANE),$(CLUSTER),rtl); \
	$(call own_checks,eco,$(ECO_LANE),$(ECO_CLUSTER),build/eco2/src/rtl); \
	$(call timed,sign-off lane fast,signoff run signoff/lane_fast.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lane_fast); \
	$(call timed,sign-off cluster fast,signoff run signoff/cluster_fast.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/cluster_fast); \
	$(call own_checks,fast,build/fast/lane,build/fast/cluster,build/fast/src/rtl,$(FAST_FLAT)); \
	$(call timed,hold causes fast,$(MAKE) hold-causes CLOSURE=build/closure/fast HOLD_lane=build/fast/lane \
	    HOLD_cluster=build/fast/cluster); \
	$(call timed,sign-off lane fast eco3,signoff run signoff/lane_fast_eco3.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/lane_fast_eco3); \
	$(call timed,sign-off cluster fast eco3,signoff run signoff/cluster_fast_eco3.toml $(SIGNOFF_FLAGS) \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/cluster_fast_eco3); \
	$(call timed,eco3 checks,$(MAKE) eco3-checks eco3-hold-causes); \
	$(call timed,eco3 flat timing,$(MAKE) flat-timing FLAT=build/flat/eco3 LANE=build/fast/lane_eco3 \
	    CLUSTER=build/fast/cluster_eco3 $(FAST_FLAT)); \
	$(call timed,eco3 vt mix,python3 scripts/vt_mix.py build/fast/lane_eco3/6_final.def --max-slvt 25 && \
	    python3 scripts/vt_mix.py build/fast/cluster_eco3/6_final.def --max-slvt 25); \
	$(call timed,sign-off lane fast eco4,signoff run signoff/lane_fast_eco4.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/lane_fast_eco4); \
	$(call timed,sign-off cluster fast eco4,signoff run signoff/cluster_fast_eco4.toml $(SIGNOFF_FLAGS) \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/cluster_fast_eco4); \
	$(call timed,eco4 checks,$(MAKE) eco4-checks eco4-hold-causes); \
	$(call timed,eco4 flat timing,$(MAKE) flat-timing FLAT=build/flat/eco4 LANE=build/fast/lane_eco4 \
	    CLUSTER=build/fast/cluster_eco4 $(FAST_FLAT)); \
	$(call timed,eco4 vt mix,python3 scripts/vt_mix.py build/fast/lane_eco4/6_final.def --max-slvt 25 && \
	    python3 scripts/vt_mix.py build/fast/cluster_eco4/6_final.def --max-slvt 25); \
	$(call timed,grid check,$(MAKE) grid-check); \
	exit $$status

#---- Checks of ECO 1 alone ----
# Part of a configuration's checks, each of which must have run and passed.
# A verdict of PARTIAL exits 0, so the step reads the verdict lines. The
# check lists stay out of the argument lists of call, whose commas would
# split them.
ECO1_LANE_CHECKS    := frozen,placement,goals
ECO1_CLUSTER_CHECKS := bench,frozen,placement,goals

# $(1) configuration, $(2) checks, $(3) output folder
define signoff_only
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(1) --only $(2) -j $(SIGNOFF_JOBS) --out $(3) > $(3).log 2>&1; status=$$?; cat $(3).log; exit $$status
	@for check in $(subst $(comma), ,$(2)); do \
	    grep -Eq "^PASS +$$check " $(3).log || { echo "not run or not passed: $$check"; exit 1; }; \
	done
endef

.PHONY: disturbance-eco1-lane disturbance-eco1-cluster
disturbance-eco1-lane:
	$(call signoff_only,signoff/lane_eco1.toml,$(ECO1_LANE_CHECKS),$(SIGNOFF_OUT)/lane_eco1)

disturbance-eco1-cluster:
	$(call signoff_only,signoff/cluster_eco1.toml,$(ECO1_CLUSTER_CHECKS),$(SIGNOFF_OUT)/cluster_eco1)

#---- Flat timing ----
# Read after the level definitions above, which it uses
-include flat.mk

#---- ECO revisions and hand-off ----
include eco.mk
include eco_cluster.mk
include fast.mk
include spare_eco.mk
include grid.mk
include seeds.mk
include handoff.mk
include closure.mk
