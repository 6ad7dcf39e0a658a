#==============================================================================
# tree_repair.tcl
# Setup and hold repair behind the clock tree
#==============================================================================

set both_corners    1
set clock_tree_built 1
source flow/setup.tcl

estimate_parasitics -placement
read_constraints
reserve_room
reserve_memory_hold
reserve_port_paths

#---- Electrical repair ----
repair_design

#---- Setup at SS ----
with_setup_masters {
    repair_timing -setup -setup_margin $setup_margin_tree
}

#---- Hold at FF ----
with_hold_masters {
    repair_hold $hold_margin
}

#---- Legalize ----
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(STAGE_OUT)
