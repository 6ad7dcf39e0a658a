#==============================================================================
# scan_order.tcl
# Scan chains ordered again by clock leaf
#==============================================================================

# Sourced by the tree stage once the tree stands, where a grade sets
# scan_order_by_leaf. Each chain keeps its flops, start and end, so count,
# lengths and clock domains stay. Its flops are grouped by the net at their
# clock pins, the groups walked by nearest centre from the chain's start and
# each group from where the walk enters it, so that most hops join two flops
# of one leaf. A synchronizer's stages stay together, first stage first.

source flow/scan_procs.tcl

set report_path [file dirname $::env(STAGE_OUT)]/reports/scan_chains.txt

#---- Chains as stitched ----
# Each chain is traced back from its scan output through the buffers and
# inverters that repair may have put on its hops. The trace gives the flop
# that drives the net, or NULL, and the input pin nearest it on the way.
proc scan_trace {net} {
    set pin ""
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list $pin NULL]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list $pin $inst]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [list $pin NULL]
        }
        set pin [$inst findITerm A]
        set net [$pin getNet]
    }
}

proc scan_driver {net} {
    lindex [scan_trace $net] 1
}

# The chain's end is the pin that takes the last flop's QN toward the scan
# output port: the port itself, or the input of the buffer or inverter
# nearest the flop that serves the port alone. A cell on the way whose
# output also feeds logic stays where it is, so the rewiring never touches
# a functional net.
proc scan_end {block port} {
    set bterm [$block findBTerm $port]
    set end $bterm
    set net [$bterm getNet]
    set alone 1
    while {1} {
        set driver NULL
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 1} {
            set alone 0
        }
        if {$driver eq "NULL"} {
            error "scan order: $port is not driven by a flop"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list $end $inst]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            error "scan order: $port is driven by $master"
        }
        set input [$inst findITerm A]
        if {$alone} {
            set end $input
        }
        set net [$input getNet]
    }
}

set chains {}
set ends {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    lassign [scan_end $block [$bterm getName]] end flop
    dict set ends $chain $end
    set flops {}
    while {$flop ne "NULL"} {
        set flops [linsert $flops 0 $flop]
        if {[llength $flops] > $scan_max_length + 10} {
            error "scan order: chain $chain does not end"
        }
        set flop [scan_driver [[$flop findITerm SI] getNet]]
    }
    dict set chains $chain $flops
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "scan order: net [$net getName] has no driver"
}

proc pin_point {pin} {
    if {[string match *dbBTerm* $pin]} {
        set box [[lindex [$pin getBPins] 0] getBBox]
    } else {
        set box [$pin getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc group_centre {units} {
    set count [llength $units]
    list [expr {[tcl::mathop::+ {*}[lmap unit $units { lindex $unit 0 }]] / $count}] \
         [expr {[tcl::mathop::+ {*}[lmap unit $units { lindex $unit 1 }]] / $count}]
}

# A net that lost its last load to the new order goes, with the buffers
# and inverters that fed only it.
proc remove_branch {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        remove_branch $input
    }
}

set out_report [open $report_path w]
set hops_total 0
set crossing_total 0
set crossing_before 0
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    set start_net [[[lindex $flops 0] findITerm SI] getNet]
    set end_pin   [dict get $ends $chain]

    set clock ""
    foreach flop $flops {
        set next [[[$flop findITerm CLK] getNet] getName]
        if {$clock ne "" && $next ne $clock} {
            incr crossing_before
        }
        set clock $next
    }

    #---- Units by clock net ----
    set groups {}
    set count [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set flop [lindex $flops $index]
        set members [list $flop]
        if {[regexp $sync_first_stage [register_name $flop]]} {
            set partner [lindex $flops [incr index]]
            set expected [regsub $sync_first_stage [register_name $flop] $sync_last_stage]
            if {$partner eq "" || [register_name $partner] ne $expected} {
                error "scan order: [register_name $flop] is not followed by $expected in chain $chain"
            }
            lappend members $partner
        }
        set clock_net [[[lindex $members 0] findITerm CLK] getNet]
        dict lappend groups [$clock_net getName] [list {*}[centre $flop] $members]
    }

    #---- Walk ----
    # The group nearest the chain's end goes last, walked back from the end,
    # so that the scan output keeps a short path.
    set end_point [pin_point $end_pin]
    set last_group ""
    set best_distance Inf
    dict for {key units} $groups {
        lassign [group_centre $units] cx cy
        set distance [expr {abs($cx - [lindex $end_point 0]) + abs($cy - [lindex $end_point 1])}]
        if {$distance < $best_distance} {
            set last_group $key
            set best_distance $distance
        }
    }
    lassign [driver_point $start_net] x y
    set pending [lsearch -all -inline -exact -not [dict keys $groups] $last_group]
    set order {}
    while {[llength $pending]} {
        set best ""
        set best_distance Inf
        foreach key $pending {
            lassign [group_centre [dict get $groups $key]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $key
                set best_distance $distance
            }
        }
        set walked [walk_from $x $y [dict get $groups $best]]
        lappend order {*}$walked
        lassign [lindex $walked end] x y
        set pending [lsearch -all -inline -exact -not $pending $best]
    }
    lappend order {*}[lreverse [walk_from {*}$end_point [dict get $groups $last_group]]]

    #---- Rewire ----
    set old_nets {}
    foreach flop $flops {
        set si [$flop findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
    }
    $end_pin disconnect
    set previous $start_net
    set previous_clock ""
    foreach unit $order {
        foreach flop [lindex $unit 2] {
            [$flop findITerm SI] connect $previous
            set previous [output_net $block [$flop findITerm QN]]
            puts $out_report "$chain [$flop getName]"
            set clock [[[$flop findITerm CLK] getNet] getName]
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                incr crossing_total
            }
            set previous_clock $clock
            incr hops_total
        }
    }
    $end_pin connect $previous
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_branch $net
        }
    }
    puts "scan order: chain $chain holds $count flops in [dict size $groups] clock groups"
}
close $out_report
puts "scan order: $crossing_total of $hops_total hops join flops of two clock nets, $crossing_before before"
