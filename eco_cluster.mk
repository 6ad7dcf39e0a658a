#==============================================================================
# eco_cluster.mk
# Lane views and the cluster of each ECO revision
#==============================================================================

# This file is read after eco.mk, whose lane rules it extends.

CLUSTER_LIBERTY_BASE_ss := $(LIB_SS) $(foreach macro,$(CLUSTER_MACROS),$(LIB_DIR)/$(macro).lib)
CLUSTER_LIBERTY_BASE_tt := $(LIB_TT) $(foreach macro,$(CLUSTER_MACROS),$(LIB_DIR)/$(macro).lib)
CLUSTER_LIBERTY_BASE_ff := $(LIB_FF) $(foreach macro,$(CLUSTER_MACROS),$(LIB_DIR)/$(macro).lib)

#---- Revision of the cluster ----
# $(1) revision. The cluster's netlist and layout do not change: its final
# stage runs again on the base's filled database with the revision's lane
# views, which must have the base lane's outline and pins.
define eco_cluster
LIBERTY_$(1)/cluster    := $$(CLUSTER_LIBERTY_BASE_ss) build/$(1)/lane/views/vse_lane_ss.lib
LIBERTY_$(1)/cluster_ff := $$(CLUSTER_LIBERTY_BASE_ff) build/$(1)/lane/views/vse_lane_ff.lib
LEF_$(1)/cluster        := $$(LEF_cluster)

build/$(1)/lane/views/vse_lane.lef: build/$(1)/lane/6_final.odb flow/abstract.tcl
	@mkdir -p $$(dir $$@)
	$$(call layout,$(1)/lane,flow/abstract.tcl,$$<,build/$(1)/lane/views/lef.done,$$@,,lef)

build/$(1)/lane/views/vse_lane_ss.lib: build/$(1)/lane/6_final.odb flow/abstract.tcl
	@mkdir -p $$(dir $$@)
	$$(call layout,$(1)/lane,flow/abstract.tcl,$$<,build/$(1)/lane/views/ss.done,$$@,,ss)

build/$(1)/lane/views/vse_lane_tt.lib: build/$(1)/lane/6_final.odb flow/abstract.tcl
	@mkdir -p $$(dir $$@)
	$$(call layout,$(1)/lane,flow/abstract.tcl,$$<,build/$(1)/lane/views/tt.done,$$@,$$(LIBERTY_lane_tt),tt)

build/$(1)/lane/views/vse_lane_ff.lib: build/$(1)/lane/6_final.odb flow/abstract.tcl
	@mkdir -p $$(dir $$@)
	$$(call layout,$(1)/lane,flow/abstract.tcl,$$<,build/$(1)/lane/views/ff.done,$$@,$$(LIBERTY_lane_ff),ff)

build/$(1)/cluster/6_final.odb: $(CLUSTER)/5_3_fill.odb build/$(1)/lane/views/vse_lane.lef \
                                build/$(1)/lane/views/vse_lane_ss.lib build/$(1)/lane/views/vse_lane_ff.lib \
                                flow/final.tcl flow/report_procs.tcl
	cmp build/$(1)/lane/views/vse_lane.lef $(LANE)/views/vse_lane.lef
	$$(call layout,$(1)/cluster,flow/final.tcl,$$<,$$@,build/$(1)/cluster/reports/final_timing.txt)

build/$(1)/cluster/6_final.def build/$(1)/cluster/6_final.v build/$(1)/cluster/6_final.spef: build/$(1)/cluster/6_final.odb ;

build/$(1)/cluster/6_final.gds: build/$(1)/cluster/6_final.def build/$(1)/lane/6_final.gds flow/merge_gds.py
	@echo "gds: $(1) cluster"
	klayout -zz -r flow/merge_gds.py -rd def=build/$(1)/cluster/6_final.def -rd out=$$@ \
	    -rd tech=$$(LAYOUT_TECH) -rd lefs="$$(abspath $$(LEF_cluster))" \
	    -rd gds="$$(abspath $$(GDS_lane) build/$(1)/lane/6_final.gds)" -rd allow_empty='^fakeram' \
	    > build/$(1)/cluster/logs/6_final_gds.log 2>&1 || { tail -20 build/$(1)/cluster/logs/6_final_gds.log; false; }

# The cluster's chains pass the lane chains, so the revision keeps the
# base's chain report of the top.
build/$(1)/cluster/reports/scan_chains.txt: $(CLUSTER)/reports/scan_chains.txt
	@mkdir -p $$(dir $$@)
	cp $$< $$@

.PHONY: $(1)-cluster
$(1)-cluster: build/$(1)/cluster/6_final.gds build/$(1)/cluster/reports/scan_chains.txt \
              build/$(1)/lane/views/vse_lane_tt.lib
endef

$(eval $(call eco_cluster,eco1))
$(eval $(call eco_cluster,eco2))
