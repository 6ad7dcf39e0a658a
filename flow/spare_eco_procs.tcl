#==============================================================================
# spare_eco_procs.tcl
# Procedures of the spare ECO stages
#==============================================================================

# Master, place and orientation of every instance, fill and taps included
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Net of every signal pin, by instance and pin
proc pin_nets {block} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $nets
}

proc changed_nets {before after} {
    set changed [dict create]
    dict for {pin net} $after {
        set old [expr {[dict exists $before $pin] ? [dict get $before $pin] : ""}]
        if {$old ne $net} {
            dict set changed $net 1
            dict set changed $old 1
        }
    }
    dict unset changed ""
    lsort [dict keys $changed]
}

proc clear_wires {block names} {
    set cleared 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# The router can stop on a pin without access (DRT-1231) on a net that the
# ECO did not touch. The wires of the nets that its messages name are
# cleared and the route is run again.
proc route_details {block routing} {
    global rerouted
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$routing -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set names {}
        foreach line [split $output \n] {
            if {![string match *DRT-1231* $line]} continue
            foreach token [regexp -all -inline {[^\s,;:()'"]+} $line] {
                if {[$block findNet $token] ne "NULL"} {
                    lappend names $token
                }
            }
        }
        if {$attempt > 2 || ![llength $names]} {
            error $message
        }
        set names [lsort -unique $names]
        puts "$eco: DRT-1231 on [llength $names] nets, their wires cleared: $names"
        clear_wires $block $names
        lappend rerouted {*}$names
    }
}

#---- Edit commands ----
proc edit_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc edit_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Spare gates and their tie nets are don't-touch, which bars any change of
# their connections, so the flags are lifted around each change and set
# again after it.
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc use_spare {name connections} {
    set inst [edit_inst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        connect_pin $inst $pin [edit_net $net]
    }
    $inst setDoNotTouch $held
}

proc move_pin {name pin net} {
    connect_pin [edit_inst $name] $pin [edit_net $net]
}

# A free spare buffer takes the given loads of a net on a new net of its
# own, which is returned.
proc hang_on_buffer {block buffer name loads output_name} {
    set output [odb::dbNet_create $block $output_name]
    use_spare [$buffer getName] [list A $name Y $output_name]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        connect_pin $inst [[$iterm getMTerm] getName] $output
        $inst setDoNotTouch $held
    }
    return $output
}

# The free spare buffer nearest a point, or NULL
proc free_buffer {block x y} {
    set buffer NULL
    set best Inf
    foreach inst [$block getInsts] {
        if {![string match spare_*_buf [$inst getName]] || [[$inst findITerm Y] getNet] ne "NULL"} continue
        lassign [$inst getLocation] bx by
        set distance [expr {hypot($bx - $x, $by - $y)}]
        if {$distance < $best} {
            set buffer $inst
            set best $distance
        }
    }
    return $buffer
}

# Netlist, DEF and database of the routed level, then its parasitics.
# Extraction drops the router's patches, so the layout is written first.
# Returns the router check's violations and the antenna violations.
proc write_layout {stem} {
    global eco filler_masters tap_master platform
    write_db      $stem.odb
    write_def     $stem.def
    write_verilog -remove_cells [concat $filler_masters $tap_master] $stem.v

    utl::teeStringBegin
    check_routes [file dirname $stem]/reports/[file tail $stem]_drc.rpt
    set output [utl::teeStringEnd]
    if {![regexp {Number of violations = (\d+)} $output -> violations]} {
        error "$eco: the router check gave no count of violations"
    }
    set antennas [check_antennas -report_file [file dirname $stem]/reports/[file tail $stem]_antennas.rpt]

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stem.spef
    read_spef  $stem.spef
    read_constraints
    return [list $violations $antennas]
}
