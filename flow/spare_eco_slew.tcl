#==============================================================================
# spare_eco_slew.tcl
# Slew of a spare ECO's changed nets, and the final views
#==============================================================================

# The stage's folder is build/fast/LEVEL_ECO (lane_eco3), as for the routing
# stage, whose database, parasitics and lists it reads.
if {![regexp {^(.*)_(eco\d+)$} $::env(LEVEL) -> ::env(LEVEL) eco]} {
    error "spare ECO: no change named in the level $::env(LEVEL)"
}
set both_corners     1
set clock_tree_built 1
source flow/setup.tcl
source flow/spare_eco_procs.tcl

set stem    [file rootname $::env(STAGE_OUT)]
set routed  [file rootname $::env(STAGE_IN)]
set reports [file dirname $::env(STAGE_REPORT)]
source $routed.tcl

read_spef $routed.spef

#==============================================================================
# Slew
#==============================================================================

# A new load far from a weak driver can take a reused net over the slew
# limit, which no repair of the base saw. Where the extracted routes give a
# changed net a pin over the limit, a free spare buffer beside the driver
# takes the change's own loads, so that their branch hangs on the buffer
# and the base loads see the driver as before. Only wires change.
proc net_slew {name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc slew_table {names} {
    set table {}
    foreach name $names {
        if {[llength [get_nets -quiet $name]]} {
            lappend table [list $name [net_slew $name]]
        }
    }
    return $table
}

set slew_limit [sta::max_slew_check_limit]
set before     [slew_table $changed]
set spare_names [lmap spare $eco_spares { lindex $spare 0 }]
set repairs {}
foreach entry $before {
    lassign $entry name slew
    if {$slew <= $slew_limit} continue
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getInst] getName] in $spare_names ? $iterm : [continue]}
    }]
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {![llength $loads] || [llength $drivers] != 1} {
        error "$eco: net $name reads [format %.1f $slew] ps of slew, and no load of this change can move"
    }
    lappend repairs [list $name [lindex $drivers 0] $loads]
}

if {[llength $repairs]} {
    set start_places [cell_places $block]
    global_route -start_incremental
    foreach repair $repairs {
        lassign $repair name driver loads
        lassign [[$driver getInst] getLocation] x y
        set buffer [free_buffer $block $x $y]
        if {$buffer eq "NULL"} {
            error "$eco: net $name is over the slew limit and no spare buffer is free"
        }
        set output [hang_on_buffer $block $buffer $name $loads ${eco}_slew_[llength $changed]]
        lappend eco_spares [list [$buffer getName] [regsub {_buf$} [$buffer getName] {}] buf]
        lappend changed [$output getName]
        lappend rerouted [$output getName]
        clear_wires $block [list $name [$output getName]]
        puts "$eco: $name is over the slew limit; [$buffer getName] takes [llength $loads] loads of this change"
    }
    global_route -end_incremental
    route_details $block [list -output_drc $reports/${eco}_slew_route_drc.rpt -droute_end_iter 64]

    if {[cell_places $block] ne $start_places} {
        error "$eco: the slew repair moved or changed a cell"
    }
    set changes [regsub {nets rerouted \d+$} $changes "nets rerouted [llength [lsort -unique $rerouted]]"]
    lassign [write_layout $stem] violations antennas
} else {
    # Nothing to mend: the routed views become the final ones as they are.
    write_db      $stem.odb
    write_def     $stem.def
    write_verilog -remove_cells [concat $filler_masters $tap_master] $stem.v
    file copy -force $routed.spef $stem.spef
    read_constraints
}

set after [slew_table $changed]
set over [lmap entry $after { expr {[lindex $entry 1] > $slew_limit ? [lindex $entry 0] : [continue]} }]
if {[llength $over]} {
    error "$eco: nets still over the slew limit: $over"
}

#==============================================================================
# Reports
#==============================================================================

#---- Timing of the whole level ----
source flow/report_procs.tcl
set timing $reports/final_timing.txt
set report [open $timing w]
report_slack_summary $report
report_size $report
close $report
report_clock_skew    -scenes ss -include_internal_latency >> $timing
report_clock_skew    -scenes ff -include_internal_latency >> $timing
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $timing
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $timing

#---- Report of the change ----
set report [open $::env(STAGE_REPORT) w]
puts $report $changes
puts $report "$eco: router violations $violations, antenna violations $antennas"
puts $report ""
puts $report "spares used ([llength $eco_spares])"
foreach spare $eco_spares {
    puts $report [format "    %-26s %-18s %s" {*}$spare]
}
puts $report ""
puts $report "nets rerouted ([llength [lsort -unique $rerouted]])"
foreach net [lsort -unique $rerouted] {
    puts $report "    $net"
}
puts $report ""
puts $report [format "slew of the changed nets at SS, in ps (limit %.1f)" $slew_limit]
puts $report [format "    %-40s %8s %8s" net routed final]
set routed_slew [dict create {*}[concat {*}$before]]
foreach entry [lsort -real -decreasing -index 1 $after] {
    lassign $entry name slew
    set first [expr {[dict exists $routed_slew $name] ? [format %.1f [dict get $routed_slew $name]] : "-"}]
    puts $report [format "    %-40s %8s %8.1f" $name $first $slew]
}
close $report

# The changed nets and registers, for the timing reports of both modes
set listing [open $reports/${eco}_nets.txt w]
foreach net $changed {
    puts $listing "net $net"
}
foreach name $eco_changed {
    puts $listing "register $name"
}
foreach spare $eco_spares {
    puts $listing "spare [lindex $spare 0]"
}
close $listing
