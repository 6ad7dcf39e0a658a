#==============================================================================
# clock_lead.tcl
# SRAM clock pins moved ahead of their drivers
#==============================================================================

# Sourced by the tree stage once the tree stands, where a grade sets
# memory_clock_lead (ps at FF). Each SRAM keeps its own leaf buffer, whose
# input is moved up the tree to the ancestor net that brings the SRAM's
# clock pin nearest the lead ahead of the mean of its drivers.

proc fast_latency {pin} {
    with_output_to_variable text {report_arrival -scene ff -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "lead: no rising clock arrival at [get_full_name $pin]: $text"
    }
    expr {($early + $late) / 2.0}
}

proc mean_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [fast_latency $pin]}]
    }
    expr {$total / [llength $pins]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A tree buffer left without loads goes, with any ancestor that fed only it.
proc remove_unloaded {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        remove_unloaded $input
    }
}

set lead_report [open [file dirname $::env(STAGE_OUT)]/reports/memory_clock_lead.txt w]
puts $lead_report [format "%-48s %9s %9s %9s %9s %s" SRAM Drivers Before After Lead "Leaf input"]

estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set name [$inst getName]
    set cell [get_cells $name]
    set clock_pin [get_pins -of_objects $cell -filter "name == $memory_clock_pin"]

    #---- Drivers ----
    set data_pins [get_pins -of_objects $cell -filter "direction == input"]
    set data_pins [lmap pin $data_pins { expr {[get_property $pin is_clock] ? [continue] : $pin} }]
    set driver_clocks {}
    foreach start [get_fanin -to $data_pins -startpoints_only -only_cells] {
        lappend driver_clocks {*}[get_pins -of_objects $start -filter "is_clock == 1"]
    }
    if {![llength $driver_clocks]} {
        error "lead: no registers drive $name"
    }
    set drivers [mean_latency $driver_clocks]

    #---- Leaf ----
    set leaf_net [[$inst findITerm $memory_clock_pin] getNet]
    if {[llength [$leaf_net getITerms]] != 2} {
        error "lead: the leaf net of $name drives other sinks"
    }
    set leaf [[net_driver $leaf_net] getInst]
    set leaf_input [$leaf findITerm A]
    set start_net [$leaf_input getNet]
    set before [fast_latency $clock_pin]

    # Ancestor nets from the leaf's own input up to the root
    set candidates {}
    set net $start_net
    while {$net ne "NULL"} {
        lappend candidates $net
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set above [[$driver getInst] findITerm A]
        if {$above eq "NULL"} break
        set net [$above getNet]
    }

    #---- Choice ----
    # Each ancestor net is tried as the leaf buffer's input, with the leaf
    # as built and at larger sizes. The tap nearest the lead wins; a lead
    # short of it counts twice, so that it is rather too large than too
    # small. A tap whose wire moves the drivers' own clock by more than 2 ps
    # would move the whole tree, and is left out. Taking the SRAM onto the
    # tap without its leaf loads the tap with the SRAM's clock pin and moves
    # the drivers by 3 to 44 ps, so the leaf stays.
    set masters [list [$leaf getMaster]]
    foreach size $memory_leaf_masters {
        set master [[ord::get_db] findMaster $size]
        if {$master eq "NULL"} {
            error "lead: no master $size"
        }
        if {$master ni $masters} {
            lappend masters $master
        }
    }
    set best [list $start_net [lindex $masters 0]]
    set best_cost Inf
    foreach net $candidates {
        foreach master $masters {
            $leaf swapMaster $master
            $leaf_input disconnect
            $leaf_input connect $net
            estimate_parasitics -placement
            set now [mean_latency $driver_clocks]
            set moved [expr {$now - $drivers}]
            set lead [expr {$now - [fast_latency $clock_pin]}]
            puts [format "lead: %s %s from %s %.1f ps, drivers moved %.1f ps" $name [$master getName] [$net getName] $lead $moved]
            if {abs($moved) > 2.0} continue
            set cost [expr {$lead < $memory_clock_lead ? 2 * ($memory_clock_lead - $lead) : $lead - $memory_clock_lead}]
            if {$cost < $best_cost} {
                set best [list $net $master]
                set best_cost $cost
            }
        }
    }
    lassign $best best_net best_master
    $leaf swapMaster $best_master
    $leaf_input disconnect
    $leaf_input connect $best_net
    if {$best_net ne $start_net} {
        remove_unloaded $start_net
    }
    estimate_parasitics -placement
    set drivers [mean_latency $driver_clocks]
    set after [fast_latency $clock_pin]
    puts $lead_report [format "%-48s %9.1f %9.1f %9.1f %9.1f %s" $name $drivers $before $after \
        [expr {$drivers - $after}] "[$best_net getName] ([$best_master getName])"]
    puts [format "lead: %s %.1f ps ahead of its drivers (target %.1f)" $name [expr {$drivers - $after}] $memory_clock_lead]
}
close $lead_report
