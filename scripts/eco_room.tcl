#==============================================================================
# eco_room.tcl
# Setup slack at the data pins of named registers
#==============================================================================

set out [open $::env(ROOM_TABLE) w]
set problems 0

proc record {args} {
    puts $::out [join $args \t]
}

proc problem {text} {
    incr ::problems
    record problem $text
    puts "problem: $text"
}

# Runs a command with its messages caught and returns them. A Tcl error
# becomes a problem.
proc messages_of {label command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        problem "$label: $result"
    }
    return $text
}

proc finish {} {
    record done
    close $::out
    exit 0
}

#---- Inputs ----
foreach file [concat $::env(ROOM_LIBERTY) $::env(ROOM_NETLIST) $::env(ROOM_SPEF) $::env(ROOM_SDC)] {
    if {![file readable $file]} {
        problem "missing input $file"
    }
}
if {$problems} {
    finish
}

#---- Design ----
foreach liberty $::env(ROOM_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(ROOM_NETLIST)
set text [messages_of link [list link_design $::env(ROOM_TOP)]]
foreach line [split $text \n] {
    if {[string match "*not found*" $line]} {
        problem "unlinked: $line"
    }
}

set text [messages_of units report_units]
if {![regexp {time 1ps} $text]} {
    problem "time unit is not 1 ps: [string trim $text]"
}

#---- Parasitics ----
set text [messages_of read_spef [list read_spef $::env(ROOM_SPEF)]]
if {[regexp -line {^(Warning|Error).*$} $text line]} {
    problem "SPEF: $line"
}

# A driver without parasitics counts only where its net has a load.
set text [messages_of annotation {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text]} {
    problem "parasitic annotation could not be read"
} else {
    set listed 0
    set loaded 0
    foreach line [split $text \n] {
        if {[string match "Found *" $line]} {
            set listed [regexp {^Found \d+ unannotated drivers} $line]
            continue
        }
        set name [string trim $line]
        if {!$listed || $name eq ""} continue
        set pin [get_pins $name]
        if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
            incr loaded
        }
    }
    if {$loaded} {
        problem "$loaded loaded drivers without parasitics"
    }
    if {[regexp {Found (\d+) partially unannotated drivers} $text -> partial] && $partial > 0} {
        problem "$partial drivers only partly annotated"
    }
}

#---- Constraints ----
# The port budgets in the SDC count from the clock tree's mean arrival.
set ::clock_tree_built 1
set text [messages_of read_sdc [list read_sdc $::env(ROOM_SDC)]]
foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        problem "constraints: $line"
    }
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}

#---- Register pins ----
# Every data input of a matched cell is listed with its worst setup slack.
# A pin held constant by the mode (scan enable) is no endpoint.
set pattern $::env(ROOM_CELLS)
set matched 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp -- $pattern $name]} continue
    incr matched
    record cell $name [get_property $cell ref_name]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || abs($slack) > 1e20} {
            record unconstrained [get_full_name $pin]
        } else {
            record endpoint [get_full_name $pin] $slack
        }
    }
}
puts "registers matched: $matched"

finish
