#==============================================================================
# scan_hop_hold.tcl
# Hold of every scan hop as repair sees it
#==============================================================================

# Runs on a database from the clock tree on, at one corner, with placement
# parasitics as the tree's repair stage has them. The scan enable is left
# free, as in the flow's constraints, so that every scan input is timed.
set clock_tree_built 1
source flow/setup.tcl

estimate_parasitics -placement
read_constraints
if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
}

#---- Clock pins ----
set leaf_of  {}
set early_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name     [get_full_name $pin]
    set instance [string range $name 0 [string last / $name]-1]
    dict set leaf_of  $instance [get_full_name [get_nets -of_objects $pin]]
    dict set early_of $instance [get_property $pin arrival_min_rise]
}

#---- Hops ----
# Times in ps. The launch is the startpoint's register, or the port.
set scale 1e12
set out [open $::env(STAGE_REPORT) w]
puts $out "margin $hold_margin"
puts $out "columns launch capture launch_leaf capture_leaf slack data_delay capture_late launch_early crpr hold_time"
set untimed 0
foreach pin [get_pins -hierarchical */SI] {
    set capture [string range [get_full_name $pin] 0 [string last / [get_full_name $pin]]-1]
    set path_end [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path_end eq "" || ![dict exists $leaf_of $capture]} {
        incr untimed
        puts $out "untimed $capture"
        continue
    }
    set start [get_full_name [get_property $path_end startpoint]]
    if {[string first / $start] < 0} {
        set launch       $start
        set launch_leaf  port
        set launch_early 0.0
    } else {
        set launch       [string range $start 0 [string last / $start]-1]
        set launch_leaf  [dict get $leaf_of $launch]
        set launch_early [dict get $early_of $launch]
    }
    set arrival [expr {[$path_end data_arrival_time] * $scale}]
    puts $out [format "hop %s %s %s %s %.2f %.2f %.2f %.2f %.2f %.2f" \
        $launch $capture $launch_leaf [dict get $leaf_of $capture] \
        [expr {[$path_end slack] * $scale}] [expr {$arrival - $launch_early}] \
        [expr {[$path_end target_clk_delay] * $scale}] $launch_early \
        [expr {[$path_end check_crpr] * $scale}] [expr {[$path_end margin] * $scale}]]
}
close $out
puts "scan hops: [llength [get_pins -hierarchical */SI]], untimed $untimed"
