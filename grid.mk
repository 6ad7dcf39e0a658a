#==============================================================================
# grid.mk
# Supply grid of every ECO revision against its start
#==============================================================================

# This file is read after the ECO rules, whose folders it uses. The
# comparisons read the final DEFs that the flow wrote last and never start
# the flow themselves, so a DEF that is missing fails its pair.
GRID_CHECKS := build/checks/grid

# $(1) start DEF, $(2) final DEF, $(3) report
grid_compare = python3 scripts/grid_compare.py --start $(1) --final $(2) -o $(3)

#---- Pairs ----
# $(1) pair, $(2) start DEF, $(3) final DEF
define grid_pair
GRID_PAIRS      += $(1)
GRID_START_$(1) := $(2)
GRID_FINAL_$(1) := $(3)
endef

GRID_PAIRS :=

# One line a level of each ECO revision. The eco revisions' clusters rerun
# the final stage on the base's filled database, which writes no DEF, so
# they are compared with the base's final DEF.
$(eval $(call grid_pair,eco1-lane,$(LANE)/6_final.def,build/eco1/lane/6_final.def))
$(eval $(call grid_pair,eco1-cluster,$(CLUSTER)/6_final.def,build/eco1/cluster/6_final.def))
$(eval $(call grid_pair,eco2-lane,build/eco1/lane/6_final.def,build/eco2/lane/6_final.def))
$(eval $(call grid_pair,eco2-cluster,$(CLUSTER)/6_final.def,build/eco2/cluster/6_final.def))
$(eval $(call grid_pair,eco3-lane,$(ECO3_START_lane)/6_final.def,$(ECO3_LANE)/6_final.def))
$(eval $(call grid_pair,eco3-cluster,$(ECO3_START_cluster)/6_final.def,$(ECO3_CLUSTER)/6_final.def))
$(eval $(call grid_pair,eco4-lane,$(ECO4_START_lane)/6_final.def,$(ECO4_LANE)/6_final.def))
$(eval $(call grid_pair,eco4-cluster,$(ECO4_START_cluster)/6_final.def,$(ECO4_CLUSTER)/6_final.def))

#---- Every pair ----
# $(1) pair
grid_check_pair = \
    rm -f $(GRID_CHECKS)/$(1).txt; \
    $(call grid_compare,$(GRID_START_$(1)),$(GRID_FINAL_$(1)),$(GRID_CHECKS)/$(1).txt) || status=1; \
    echo "grid: $(1)"; \
    grep -E '^(PASS|FAIL)  ' $(GRID_CHECKS)/$(1).txt || { echo "FAIL  $(1): no result"; status=1; };

.PHONY: grid-check grid-check-test
grid-check:
	@mkdir -p $(GRID_CHECKS)
	@test -n "$(strip $(GRID_PAIRS))" || { echo "FAIL  no grid pairs"; exit 1; }
	@status=0; \
	$(foreach pair,$(GRID_PAIRS),$(call grid_check_pair,$(pair))) \
	exit $$status

#---- Bad inputs ----
# The comparison must fail on a copy of a final DEF with one via moved, one
# rail widened or one strap deleted, and on one with a line it cannot read.
GRID_TEST := $(GRID_CHECKS)/test

# $(1) case, $(2) DEF that it changes
grid_case = sed -f tests/cases/grid_$(1).sed $(2) > $(GRID_TEST)/$(1).def && \
    ! $(call grid_compare,$(2),$(GRID_TEST)/$(1).def,$(GRID_TEST)/$(1).txt)

grid-check-test:
	@mkdir -p $(GRID_TEST)
	$(call grid_case,via_moved,$(LANE)/6_final.def)
	grep '^FAIL  VDD changed: 1 missing, 1 added$$' $(GRID_TEST)/via_moved.txt
	grep '^added    VDD M5 0 SHAPE STRIPE ( 111280 176310 ) via5_6_120_288_1_2_58_322$$' $(GRID_TEST)/via_moved.txt
	$(call grid_case,rail_width,$(LANE)/6_final.def)
	grep '^FAIL  VSS changed: 1 missing, 1 added$$' $(GRID_TEST)/rail_width.txt
	grep '^added    VSS M1 36 SHAPE FOLLOWPIN ( 19980 178740 ) ( 93204 178740 )$$' $(GRID_TEST)/rail_width.txt
	$(call grid_case,stripe_deleted,$(CLUSTER)/6_final.def)
	grep '^FAIL  VDD changed: 1 missing, 0 added$$' $(GRID_TEST)/stripe_deleted.txt
	grep '^missing  VDD M9 4000 SHAPE STRIPE ( 350703 1071 ) ( 350703 210140 )$$' $(GRID_TEST)/stripe_deleted.txt
	$(call grid_case,line_garbled,$(LANE)/6_final.def)
	grep '^FAIL  .* line [0-9]*: special net line not read: NEW M2 18 + SHAP FOLLOWPIN ' $(GRID_TEST)/line_garbled.txt
