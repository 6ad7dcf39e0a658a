#==============================================================================
# clock_tree.tcl
# Clock trees with bounded skew, memories among the registers
#==============================================================================

set both_corners 1
source flow/setup.tcl

#---- Trees ----
# The SRAMs stay on the clock net, and the builder gives each a leaf buffer
# of its own under the register trunk, balanced to the registers.
build_clock_trees $tree_max_skew $tree_max_slew

#---- Behind the tree ----
# A grade may move the SRAMs' clock pins ahead of their drivers, order the
# scan chains by clock leaf and balance the lanes' registers with the
# cluster's own.
if {[info exists memory_clock_lead]} {
    source flow/clock_lead.tcl
}
if {[info exists scan_order_by_leaf]} {
    source flow/scan_order.tcl
}
if {[info exists lane_balance_clock]} {
    source flow/lane_clock_balance.tcl
}

#---- Legalize ----
detailed_placement
check_placement -verbose

#---- Constraints behind the tree ----
set clock_tree_built 1
estimate_parasitics -placement
read_constraints

#---- Report ----
# A hardened block's own tree delay counts at its clock pin, so the skew
# shows whether its registers meet this level's.
foreach scene {ss ff} {
    report_clock_skew    -scenes $scene -include_internal_latency
    report_clock_latency -scenes $scene -include_internal_latency
}

# Memory clock pins against the registers' latency range above
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $memory_clock_pin"]
    foreach scene {ss ff} {
        puts "tree: [$inst getName] at $scene"
        report_arrival -scene $scene $pin
    }
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(STAGE_OUT)
