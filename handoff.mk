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
# views, $(3) level as the layout names it. One corner a session, as for
# the lane.
define cluster_views
$(1)/views/vse_cluster.lef: $(1)/6_final.odb flow/abstract.tcl
	@mkdir -p $$(dir $$@)
	$$(call layout,$(3),flow/abstract.tcl,$$<,$(1)/views/lef.done,$$@,,lef)

$(1)/views/vse_cluster_ss.lib: $(1)/6_final.odb flow/abstract.tcl $(2)/vse_lane_ss.lib
	@mkdir -p $$(dir $$@)
	$$(call layout,$(3),flow/abstract.tcl,$$<,$(1)/views/ss.done,$$@,$$(CLUSTER_LIBERTY_BASE_ss) $(2)/vse_lane_ss.lib,ss)

$(1)/views/vse_cluster_tt.lib: $(1)/6_final.odb flow/abstract.tcl $(2)/vse_lane_tt.lib
	@mkdir -p $$(dir $$@)
	$$(call layout,$(3),flow/abstract.tcl,$$<,$(1)/views/tt.done,$$@,$$(CLUSTER_LIBERTY_BASE_tt) $(2)/vse_lane_tt.lib,tt)

$(1)/views/vse_cluster_ff.lib: $(1)/6_final.odb flow/abstract.tcl $(2)/vse_lane_ff.lib
	@mkdir -p $$(dir $$@)
	$$(call layout,$(3),flow/abstract.tcl,$$<,$(1)/views/ff.done,$$@,$$(CLUSTER_LIBERTY_BASE_ff) $(2)/vse_lane_ff.lib,ff)
endef

#---- Views of one level ----
# $(1) revision, $(2) level, $(3) top, $(4) folder of the final database.
# The kit has one set of extraction rules, so each corner's SPEF is the
# final extraction.
define handoff_level
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(2)/,$(3).gds $(3)_ss.lib $(3)_tt.lib $(3)_ff.lib \
                   $(3).v $(3)_ss.spef $(3)_tt.spef $(3)_ff.spef common.sdc final_timing.txt)

$(HANDOFF)/$(1)/$(2)/$(3).gds:  $(4)/6_final.gds
$(HANDOFF)/$(1)/$(2)/$(3).v:    $(4)/6_final.v
$(foreach corner,ss tt ff,$(HANDOFF)/$(1)/$(2)/$(3)_$(corner).lib): $(HANDOFF)/$(1)/$(2)/$(3)_%.lib: $(4)/views/$(3)_%.lib
$(foreach corner,ss tt ff,$(HANDOFF)/$(1)/$(2)/$(3)_$(corner).spef): $(4)/6_final.spef
$(HANDOFF)/$(1)/$(2)/common.sdc: constraints/common.sdc
$(HANDOFF)/$(1)/$(2)/final_timing.txt: $(4)/reports/final_timing.txt

# Each mode's constraints read the shared file from beside them.
HANDOFF_CONSTRAINTS += $(foreach mode,func shift,$(HANDOFF)/$(1)/$(2)/$(3)_$(mode).sdc)
$(foreach mode,func shift,$(HANDOFF)/$(1)/$(2)/$(3)_$(mode).sdc): $(HANDOFF)/$(1)/$(2)/$(3)_%.sdc: constraints/$(2)_%.sdc
	@mkdir -p $$(dir $$@)
	sed 's|^source constraints/common.sdc|source [file join [file dirname [info script]] common.sdc]|' $$< > $$@
	grep -q 'info script' $$@

# The abstract writer obstructs the whole bounding box, notch included, so
# the obstructions are cut back to the die.
HANDOFF_ABSTRACTS += $(HANDOFF)/$(1)/$(2)/$(3).lef
$(HANDOFF)/$(1)/$(2)/$(3).lef: $(4)/views/$(3).lef $(4)/6_final.def scripts/lef_outline.py
	@mkdir -p $$(dir $$@)
	python3 scripts/lef_outline.py --def $(4)/6_final.def --lef $$< -o $$@
endef

$(eval $(call cluster_views,$(CLUSTER),$(LANE)/views,cluster))
$(eval $(call handoff_level,base,lane,vse_lane,$(LANE)))
$(eval $(call handoff_level,base,cluster,vse_cluster,$(CLUSTER)))

$(eval $(call cluster_views,build/eco2/cluster,build/eco2/lane/views,eco2/cluster))
$(eval $(call handoff_level,eco,lane,vse_lane,build/eco2/lane))
$(eval $(call handoff_level,eco,cluster,vse_cluster,build/eco2/cluster))

$(HANDOFF_FILES):
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF_ABSTRACTS) $(HANDOFF_CONSTRAINTS)
	@echo "hand-off views: $(words $(HANDOFF_FILES) $(HANDOFF_ABSTRACTS) $(HANDOFF_CONSTRAINTS)) files in $(HANDOFF)"

.DEFAULT_GOAL := $(HANDOFF_GOAL)
