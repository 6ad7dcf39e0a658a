#==============================================================================
# handoff.mk
# Hand-off views of every level of both revisions
#==============================================================================

# This file is read after the level and ECO rules and must not set the
# default goal.
HANDOFF_GOAL := $(.DEFAULT_GOAL)

HANDOFF := build/handoff

#---- Cluster views ----
# $(1) folder of the cluster's final database, $(2) folder of its lane's
# views, $(3) level as the layout names it, $(4) stem of its cell Liberty
# by corner, CLUSTER_LIBERTY_BASE unless given. One corner a session, as for
# the lane.
define cluster_views
$(1)/views/vse_cluster.lef: $(1)/6_final.odb flow/abstract.tcl
	@mkdir -p $$(dir $$@)
	$$(call layout,$(3),flow/abstract.tcl,$$<,$(1)/views/lef.done,$$@,,lef)

$(1)/views/vse_cluster_ss.lib: $(1)/6_final.odb flow/abstract.tcl $(2)/vse_lane_ss.lib
	@mkdir -p $$(dir $$@)
	$$(call layout,$(3),flow/abstract.tcl,$$<,$(1)/views/ss.done,$$@,$$($(or $(4),CLUSTER_LIBERTY_BASE)_ss) $(2)/vse_lane_ss.lib,ss)

$(1)/views/vse_cluster_tt.lib: $(1)/6_final.odb flow/abstract.tcl $(2)/vse_lane_tt.lib
	@mkdir -p $$(dir $$@)
	$$(call layout,$(3),flow/abstract.tcl,$$<,$(1)/views/tt.done,$$@,$$($(or $(4),CLUSTER_LIBERTY_BASE)_tt) $(2)/vse_lane_tt.lib,tt)

$(1)/views/vse_cluster_ff.lib: $(1)/6_final.odb flow/abstract.tcl $(2)/vse_lane_ff.lib
	@mkdir -p $$(dir $$@)
	$$(call layout,$(3),flow/abstract.tcl,$$<,$(1)/views/ff.done,$$@,$$($(or $(4),CLUSTER_LIBERTY_BASE)_ff) $(2)/vse_lane_ff.lib,ff)
endef

HANDOFF_SOURCE_BESIDE := 's|^source constraints/\(.*\)$$|source [file join [file dirname [info script]] \1]|'

#---- Views of one level ----
# $(1) revision, $(2) level, $(3) top, $(4) folder of the final database,
# $(5) stem of its mode constraints, $(6) further constraint files that
# those read. The kit has one set of extraction rules, so each corner's SPEF
# is the final extraction.
define handoff_level
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(2)/,$(3).gds $(3)_ss.lib $(3)_tt.lib $(3)_ff.lib \
                   $(3).v $(3)_ss.spef $(3)_tt.spef $(3)_ff.spef common.sdc clock_period.sdc final_timing.txt)

$(HANDOFF)/$(1)/$(2)/$(3).gds:  $(4)/6_final.gds
$(HANDOFF)/$(1)/$(2)/$(3).v:    $(4)/6_final.v
$(foreach corner,ss tt ff,$(HANDOFF)/$(1)/$(2)/$(3)_$(corner).lib): $(HANDOFF)/$(1)/$(2)/$(3)_%.lib: $(4)/views/$(3)_%.lib
$(foreach corner,ss tt ff,$(HANDOFF)/$(1)/$(2)/$(3)_$(corner).spef): $(4)/6_final.spef
$(HANDOFF)/$(1)/$(2)/common.sdc: constraints/common.sdc
$(HANDOFF)/$(1)/$(2)/clock_period.sdc: constraints/clock_period.sdc
$(HANDOFF)/$(1)/$(2)/final_timing.txt: $(4)/reports/final_timing.txt

# Each mode's constraints read the files that they source from beside them.
HANDOFF_CONSTRAINTS += $(foreach mode,func shift,$(HANDOFF)/$(1)/$(2)/$(3)_$(mode).sdc)
$(foreach mode,func shift,$(HANDOFF)/$(1)/$(2)/$(3)_$(mode).sdc): $(HANDOFF)/$(1)/$(2)/$(3)_%.sdc: constraints/$(5)_%.sdc
	@mkdir -p $$(dir $$@)
	sed $$(HANDOFF_SOURCE_BESIDE) $$< > $$@
	grep -q 'info script' $$@

HANDOFF_CONSTRAINTS += $(foreach file,$(6),$(HANDOFF)/$(1)/$(2)/$(file))
$(foreach file,$(6),$(HANDOFF)/$(1)/$(2)/$(file)): $(HANDOFF)/$(1)/$(2)/%: constraints/%
	@mkdir -p $$(dir $$@)
	sed $$(HANDOFF_SOURCE_BESIDE) $$< > $$@

# The abstract writer obstructs the whole bounding box, notch included, so
# the obstructions are cut back to the die.
HANDOFF_ABSTRACTS += $(HANDOFF)/$(1)/$(2)/$(3).lef
$(HANDOFF)/$(1)/$(2)/$(3).lef: $(4)/views/$(3).lef $(4)/6_final.def scripts/lef_outline.py
	@mkdir -p $$(dir $$@)
	python3 scripts/lef_outline.py --def $(4)/6_final.def --lef $$< -o $$@
endef

$(eval $(call cluster_views,$(CLUSTER),$(LANE)/views,cluster))
$(eval $(call handoff_level,base,lane,vse_lane,$(LANE),lane))
$(eval $(call handoff_level,base,cluster,vse_cluster,$(CLUSTER),cluster))

$(eval $(call cluster_views,build/eco2/cluster,build/eco2/lane/views,eco2/cluster))
$(eval $(call handoff_level,eco,lane,vse_lane,build/eco2/lane,lane))
$(eval $(call handoff_level,eco,cluster,vse_cluster,build/eco2/cluster,cluster))

# The 1.1 GHz grade, whose views hold its SLVT cells too
$(eval $(call cluster_views,$(FAST)/cluster,$(FAST)/lane/views,fast/cluster,FAST_CLUSTER_LIBERTY))
$(eval $(call handoff_level,fast,lane,vse_lane,$(FAST)/lane,lane_fast,lane_func.sdc lane_shift.sdc lane_fast_budget.sdc))
$(eval $(call handoff_level,fast,cluster,vse_cluster,$(FAST)/cluster,cluster_fast,cluster_func.sdc cluster_shift.sdc))

# ECO 3 and ECO 4 of the grade, whose lane and cluster views spare_eco.mk
# writes
$(eval $(call handoff_level,fast_eco3,lane,vse_lane,$(ECO3_LANE),lane_fast,lane_func.sdc lane_shift.sdc lane_fast_budget.sdc))
$(eval $(call handoff_level,fast_eco3,cluster,vse_cluster,$(ECO3_CLUSTER),cluster_fast,cluster_func.sdc cluster_shift.sdc))
$(eval $(call handoff_level,fast_eco4,lane,vse_lane,$(ECO4_LANE),lane_fast,lane_func.sdc lane_shift.sdc lane_fast_budget.sdc))
$(eval $(call handoff_level,fast_eco4,cluster,vse_cluster,$(ECO4_CLUSTER),cluster_fast,cluster_func.sdc cluster_shift.sdc))

$(HANDOFF_FILES):
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF_ABSTRACTS) $(HANDOFF_CONSTRAINTS)
	@echo "hand-off views: $(words $(HANDOFF_FILES) $(HANDOFF_ABSTRACTS) $(HANDOFF_CONSTRAINTS)) files in $(HANDOFF)"

.DEFAULT_GOAL := $(HANDOFF_GOAL)
