#==============================================================================
# scan_procs.tcl
# Clock tracing, ordering and wiring shared by the stitch stages
#==============================================================================

#---- Names and places ----
# Register names are matched without escapes and without the cell-kind
# suffix that synthesis appends.
proc register_name {inst} {
    regsub {\$_\w+_$} [string map {\\ {}} [$inst getName]] {}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

#---- Clock domain ----
# The clock net is followed back through buffers, inverters and clock gates
# to its port.
proc clock_root {net} {
    global roots
    set key [$net getName]
    if {[info exists roots($key)]} {
        return $roots($key)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set inputs [list [$driver findITerm CLK]]
        }
        if {[llength $inputs] == 1} {
            set root [clock_root [[lindex $inputs 0] getNet]]
        }
    }
    set roots($key) $root
    return $root
}

#---- Units ----
# Scan flops by clock port. A synchronizer's stages travel as one unit,
# first stage first, so that no chain ends on a first stage or passes from
# it to another flop. Each unit is {x y {flops}}.
proc scan_units {block first_pattern last_pattern} {
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set by_name([register_name $inst]) $inst
        }
    }
    foreach name [array names by_name] {
        if {[regexp $first_pattern $name]} {
            set partner [regsub $first_pattern $name $last_pattern]
            if {![info exists by_name($partner)]} {
                error "scan: synchronizer $name has no last stage $partner"
            }
            set last_stage($name) $by_name($partner)
            set later($partner) 1
        }
    }
    puts "scan: [array size last_stage] synchronizers kept whole"

    set units {}
    foreach name [lsort [array names by_name]] {
        if {[info exists later($name)]} continue
        set inst $by_name($name)
        set root [clock_root [[$inst findITerm CLK] getNet]]
        set members [list $inst]
        if {[info exists last_stage($name)]} {
            lappend members $last_stage($name)
        }
        dict lappend units $root [list {*}[centre $inst] $members]
    }
    return $units
}

proc flop_count {units} {
    tcl::mathop::+ 0 {*}[lmap unit $units { llength [lindex $unit 2] }]
}

#---- Ordering ----
# A stripe is climbed along its west half and left down its east half, so
# the chain starts and ends near the south edge.
proc stripe_order {stripe} {
    set xs [lsort -integer [lmap unit $stripe { lindex $unit 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $stripe {
        if {[lindex $unit 0] < $middle} {
            lappend west $unit
        } else {
            lappend east $unit
        }
    }
    concat [lsort -integer -increasing -index 1 $west] [lsort -integer -decreasing -index 1 $east]
}

# Units cut into vertical stripes of equal flop counts, one per chain.
proc stripes {units count} {
    set list  [lsort -integer -index 0 $units]
    set share [expr {double([flop_count $list]) / $count}]
    set taken 0
    set stripe {}
    set result {}
    foreach unit $list {
        lappend stripe $unit
        incr taken [llength [lindex $unit 2]]
        if {$taken >= ([llength $result] + 1) * $share - 0.5 && [llength $result] < $count - 1} {
            lappend result [stripe_order $stripe]
            set stripe {}
        }
    }
    lappend result [stripe_order $stripe]
}

# Nearest-neighbour walk from a point through the units.
proc walk_from {x y units} {
    set order {}
    while {[llength $units]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        lappend order $unit
        set units [lreplace $units $best $best]
        lassign $unit x y
    }
    return $order
}

#---- Wiring ----
# A port that shares its net with another port gets a net of its own.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 1} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# A constant that drove an open scan output goes, with any tie cell or
# buffer that fed only it.
proc remove_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                incr loads [llength [[$pin getNet] getITerms]]
            }
        }
        if {$loads == 0} {
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend inputs [$pin getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach input $inputs {
                if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                    remove_driver $input
                    odb::dbNet_destroy $input
                }
            }
        }
    }
}

# Threads the flops of a chain from a start net and returns the net of the
# last scan output.
proc thread_chain {block start units report chain} {
    set previous $start
    set length 0
    foreach unit $units {
        foreach flop [lindex $unit 2] {
            [$flop findITerm SI] connect $previous
            set previous [output_net $block [$flop findITerm QN]]
            puts $report "$chain [$flop getName]"
            incr length
        }
    }
    list $previous $length
}

# The chain's end drives its scan output port through a buffer placed at
# the pin.
proc drive_scan_out {block chain net master} {
    set name "scan_out\[$chain\]"
    set out_net [port_net $block $name]
    remove_driver $out_net
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
}
