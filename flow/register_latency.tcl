#==============================================================================
# register_latency.tcl
# Mean clock latency of a level's registers
#==============================================================================

set both_corners     1
set clock_tree_built 1
# The parent drives the clock pin with its own tree, so the latency is read
# as the timing views are written, without the boundary driving cells. With
# a BUFx2 on the pin the lane's registers read about 8 ps later at SS.
set timing_view_corner latency
source flow/setup.tcl

# The parent's tree balances a hardened level on the mean latency of its
# registers, which the level's timing views do not give: their clock tree
# paths run from the earliest to the latest sink, SRAMs included.
read_spef [file rootname $::env(STAGE_IN)].spef
read_constraints

set out [open $::env(STAGE_REPORT) w]
foreach clock [all_clocks] {
    foreach scene {ss ff} {
        set mean [mean_clock_arrival [get_name $clock] $scene]
        puts $out [format "%-10s %-3s %8.2f" [get_name $clock] $scene $mean]
        puts [format "latency: %s at %s %.2f ps" [get_name $clock] $scene $mean]
    }
}
close $out
