#==============================================================================
# path_table.tcl
# Worst endpoints of a check with stages and wires
#==============================================================================

set check  $::env(PATHS_CHECK)
set count  $::env(PATHS_COUNT)
set report {}
set problems {}

proc note {line} {
    lappend ::report $line
    puts $line
}

proc problem {text} {
    lappend ::problems $text
    puts "problem: $text"
}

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
    foreach text $::problems {
        note "FAIL  $text"
    }
    set out [open $::env(PATHS_REPORT) w]
    puts $out [join $::report \n]
    close $out
    exit [expr {[llength $::problems] ? 1 : 0}]
}

#---- Inputs ----
foreach file [concat $::env(PATHS_LIBERTY) $::env(PATHS_NETLIST) $::env(PATHS_SPEF) $::env(PATHS_SDC)] {
    if {![file readable $file]} {
        problem "missing input $file"
    }
}
if {$check ni {max min}} {
    problem "check must be max or min, not $check"
}
if {[llength $problems]} {
    finish
}

#---- Design ----
foreach liberty $::env(PATHS_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(PATHS_NETLIST)
set text [messages_of link [list link_design $::env(PATHS_TOP)]]
if {[regexp -line {^.*not found.*$} $text line]} {
    problem "unlinked: $line"
}
set text [messages_of units report_units]
if {![regexp {time 1ps} $text]} {
    problem "time unit is not 1 ps"
}

#---- Parasitics ----
set text [messages_of read_spef [list read_spef $::env(PATHS_SPEF)]]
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
        if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]] > 1} {
            incr loaded
        }
    }
    if {$loaded} {
        problem "$loaded loaded drivers without parasitics"
    }
}

#---- Constraints ----
set ::clock_tree_built 1
set text [messages_of read_sdc [list read_sdc $::env(PATHS_SDC)]]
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
if {[llength $problems]} {
    finish
}

#---- Paths ----
sta::set_report_path_digits 3

# Text of a path in one format
proc path_text {path_end format fields} {
    sta::set_report_path_format $format
    sta::set_report_path_fields {*}$fields
    sta::redirect_string_begin
    sta::report_path_end $path_end
    return [sta::redirect_string_end]
}

# The launch is the first pin of the data path in the report, the clock pin
# of the launching register or the input port. Its time holds the clock
# latency that the path counts, which an exception may leave out.
proc launch_time {path_end} {
    foreach line [split [path_text $path_end full {0 0 0 0 0 0 0 0}] \n] {
        if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+\S+} $line -> time]} {
            return $time
        }
    }
    return ""
}

# One path per endpoint from every group, then the worst overall
set found [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap path_end $found {list [get_property $path_end slack] $path_end}]]
set rows {}
set seen {}
foreach item $ranked {
    lassign $item slack path_end
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $seen $endpoint]} continue
    dict set seen $endpoint 1
    lappend rows $path_end
    if {[llength $rows] == $count} break
}
if {[llength $rows] < $count} {
    problem "only [llength $rows] endpoints found"
}

# Wire delay runs from a driver pin to a load pin, so it is every step of
# the data path that changes instance. Stages are the instances passed
# before the endpoint.
set title [expr {$check eq "max" ? "setup" : "hold"}]
note "Worst $title endpoints of $::env(PATHS_TOP), functional mode, corner $::env(PATHS_CORNER)"
note "constraints $::env(PATHS_SDC), parasitics $::env(PATHS_SPEF)"
note ""
note [format "%-3s %9s %6s %9s %9s %6s %9s  %-58s %s" \
    Rank Slack Stages Wire Path Wire% Arrival Endpoint "Start point"]
set rank 0
foreach path_end $rows {
    incr rank
    set points [get_property $path_end points]
    set wire 0.0
    set stages {}
    set previous ""
    set previous_owner ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set owner [expr {[get_property $pin is_port] ? "port" : [get_full_name [get_cells -of_objects $pin]]}]
        if {$previous ne "" && ($owner ne $previous_owner || $owner eq "port")} {
            set wire [expr {$wire + $arrival - $previous}]
        }
        if {$owner ne "port" && $point ne [lindex $points end]} {
            dict set stages $owner 1
        }
        set previous $arrival
        set previous_owner $owner
    }
    set arrival $previous
    set launch [launch_time $path_end]
    if {$launch eq ""} {
        problem "no launch in the path to [get_full_name [get_property $path_end endpoint]]"
        continue
    }
    set delay [expr {$arrival - $launch}]
    set share [expr {$delay > 0 ? 100.0 * $wire / $delay : 0.0}]
    note [format "%-3d %9.1f %6d %9.1f %9.1f %5.1f%% %9.1f  %-58s %s" \
        $rank [get_property $path_end slack] [dict size $stages] $wire $delay $share $arrival \
        [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
note ""
note "Slack, wire, path and arrival in ps. Path is the data path from the launching clock pin or input port."

#---- Full paths ----
# The worst path, and the path to every pin named in PATHS_FOCUS. A path
# end lasts only until the next search, so each is written at once.
set fields {1 0 1 1 1 1 0 0}
note ""
note [string trimright [path_text [lindex $rows 0] full_clock_expanded $fields]]
foreach name [expr {[info exists ::env(PATHS_FOCUS)] ? $::env(PATHS_FOCUS) : ""}] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        problem "no pin $name"
        continue
    }
    foreach path_end [find_timing_paths -to $pin -path_delay $check] {
        note ""
        note [string trimright [path_text $path_end full_clock_expanded $fields]]
    }
}

finish
