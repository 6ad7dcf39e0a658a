#==============================================================================
# flat_timing.tcl
# Flat timing of the cluster with every lane copy
#==============================================================================

set corner      $::env(FLAT_CORNER)
set mode        $::env(FLAT_MODE)
set report_path $::env(FLAT_REPORT)
set started     [clock seconds]
set failures    {}
set report      {}

proc note {line} {
    lappend ::report $line
    puts $line
}

proc lap {label} {
    puts [format "time: %s at %d s" $label [expr {[clock seconds] - $::started}]]
}

proc fail {reason} {
    lappend ::failures $reason
    note "FAIL  $reason"
}

# Runs a command with its messages caught, echoes them to the log and
# returns them. A Tcl error becomes a failure.
proc messages_of {label command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} {
        fail "$label: $result"
    }
    return $text
}

proc finish {} {
    if {[llength $::failures]} {
        note "flat timing $::mode $::corner: FAIL, [llength $::failures] problems"
    } else {
        note "flat timing $::mode $::corner: PASS"
    }
    note [format "run time %d s" [expr {[clock seconds] - $::started}]]
    set out [open $::report_path w]
    puts $out [join $::report \n]
    close $out
    exit [expr {[llength $::failures] ? 1 : 0}]
}

note "flat timing of $::env(FLAT_TOP), mode $mode, corner $corner"
note "constraints $::env(FLAT_SDC)"

#---- Inputs ----
foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC)] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
foreach {instance spef} $::env(FLAT_BLOCK_SPEF) {
    if {![file readable $spef]} {
        fail "missing input $spef"
    }
}
if {[llength $failures]} {
    finish
}

#---- Libraries ----
foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}

#---- Netlists ----
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
set text [messages_of link [list link_design $::env(FLAT_TOP)]]
foreach line [split $text \n] {
    if {[string match "*not found*" $line]} {
        fail "unlinked: $line"
    }
}

# A module that the netlists lack becomes a black box without a Liberty cell.
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $cell]
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances without a timing model: [lrange $unlinked 0 4]"
}

# The hardened blocks are the top's hierarchical instances.
set blocks [lsort [lmap cell [get_cells *] {
    expr {[get_property $cell is_hierarchical] ? [get_full_name $cell] : [continue]}
}]]
note "leaf instances $leaves, blocks: $blocks"
if {![llength $blocks]} {
    fail "no hardened block is linked"
}

proc block_of {name} {
    set head [lindex [split $name /] 0]
    expr {$head in $::blocks && $head ne $name ? $head : ""}
}

lap "linked"

#---- Parasitics ----
set text [messages_of "read_spef top" [list read_spef $::env(FLAT_SPEF)]]
if {[regexp -line {^(Warning|Error).*$} $text line]} {
    fail "top SPEF: $line"
}
foreach {instance spef} $::env(FLAT_BLOCK_SPEF) {
    if {$instance ni $blocks} {
        fail "SPEF given for $instance, which is no block of the design"
        continue
    }
    set text [messages_of "read_spef $instance" [list read_spef -path $instance $spef]]
    if {[regexp -line {^(Warning|Error).*$} $text line]} {
        fail "SPEF of $instance: $line"
    }
}

# Every driver with a load must have parasitics. Drivers whose net has no
# other pin carry no wire, so the extractor writes none for them.
set text [messages_of annotation {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitic annotation could not be read"
} else {
    set loaded {}
    set dangling 0
    set listed 0
    foreach line [split $text \n] {
        if {[string match "Found *" $line]} {
            set listed [regexp {^Found \d+ unannotated drivers} $line]
            continue
        }
        set name [string trim $line]
        if {!$listed || $name eq ""} continue
        set pin [get_pins $name]
        if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
            lappend loaded $name
        } else {
            incr dangling
        }
    }
    note "parasitics: $unannotated drivers without, $dangling of them with no load, $partial partly annotated"
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 4]"
    }
    if {$partial > 0} {
        fail "$partial drivers only partly annotated"
    }
}

if {[llength $failures]} {
    note "timing not run, the design did not load"
    finish
}

lap "parasitics read"

#---- Constraints ----
# The SDC's arrival helper measures the registers' clock arrival once the
# tree is built, which is what makes the port budgets count from it.
set ::clock_tree_built 1

# The helper takes the register nearest the mean clock arrival of the
# registers that it sees, and sign-off, which times the lanes and SRAMs as
# macros, leaves theirs out. Here they are leaf cells, so their clock pins
# are held at 0 while the constraints are read (a disabled pin still gets
# its arrival). The clock gates' SE pins are held at 0 too, or in shift mode
# the gated registers would get no rising edge (see below) and drop out of
# the mean. Every mode's constraint file then counts its port budgets from
# the register that sign-off takes.
set hidden {}
foreach pin [all_registers -clock_pins] {
    set cell [lindex [get_cells -of_objects $pin] 0]
    if {[block_of [get_full_name $pin]] ne "" || [get_property $cell is_memory]} {
        lappend hidden $pin
    }
}
set gate_enables [get_pins -of_objects [get_cells -hierarchical * -filter "is_clock_gate == 1"] -filter "name == SE"]
set_case_analysis 0 [concat $hidden $gate_enables]

set held {}
foreach pin $gate_enables {
    dict set held [get_full_name $pin] 1
}
set text [messages_of read_sdc [list read_sdc $::env(FLAT_SDC)]]
foreach line [split $text \n] {
    # Shift mode drives scan_en against the 0 held at the gates above.
    if {[regexp {^Warning 1521: .* on pin (\S+)\.$} $line -> pin] && [dict exists $held $pin]} continue
    if {[regexp {^(Warning|Error)} $line]} {
        fail "constraints: $line"
    }
}

unset_case_analysis [concat $hidden $gate_enables]
note "[llength $hidden] lane and SRAM registers hidden from the port reference"

# The helper has propagated the clocks already. Setting them again would
# recompute every delay, so only an ideal clock is changed.
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}

# OpenSTA passes no rising edge through an ICG cell whose SE or ENA is held
# at 1, so in shift mode every gated register would go untimed. The case
# value of scan_en is moved from the port to the scan flops' SE pins, which
# leaves the gates free and open.
set held_gates 0
foreach cell [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            incr held_gates
            break
        }
    }
}
if {$held_gates} {
    set scan_enables {}
    foreach cell [get_cells -hierarchical * -filter "ref_name =~ SDF*"] {
        lappend scan_enables {*}[get_pins -of_objects $cell -filter "name == SE"]
    }
    note "$held_gates clock gates held open, case value of scan_en moved to [llength $scan_enables] flop SE pins"
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
}

lap "constraints read"

#---- Paths by place ----
# Midway between the early and late arrival of a rising clock edge
proc clock_latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# A path stays inside a lane when both ends are in the same block, stays at
# the top when neither is, and crosses the boundary otherwise. A path from
# or to a cluster port is a place of its own.
proc place_of {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    if {[string first / $start] < 0 || [string first / $end] < 0} {
        return ports
    }
    set start [block_of $start]
    set end   [block_of $end]
    if {$start eq "" && $end eq ""} {
        return top
    }
    expr {$start eq $end ? "inside" : "crossing"}
}

# Worst path of every endpoint, sorted by slack
proc endpoint_paths {check} {
    find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack
}

# Each endpoint counts once, with its worst path, at the place of that
# path. A path end lasts only until the next search, so its text is kept.
sta::set_report_path_format full_clock_expanded
set summary {}
set worst_path {}
set endpoint_lines {}
foreach check {max min} {
    set seen {}
    foreach place {inside crossing top ports} {
        dict set seen $place [dict create endpoints 0 worst "" total 0.0 failing 0 paths {}]
    }
    set counted {}
    foreach path_end [endpoint_paths $check] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {[dict exists $counted $endpoint]} continue
        dict set counted $endpoint 1
        set place [place_of $path_end]
        set slack [get_property $path_end slack]
        if {$check eq "min"} {
            lappend endpoint_lines [format "%s %.3f %s" $endpoint $slack $place]
        }
        dict with seen $place {
            incr endpoints
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            if {[llength $paths] < 5} {
                lappend paths [format "  %9.1f  %s -> %s" $slack \
                    [get_full_name [get_property $path_end startpoint]] $endpoint]
            }
            if {$endpoints == 1} {
                sta::redirect_string_begin
                sta::report_path_end $path_end
                dict set worst_path $check $place [sta::redirect_string_end]
            }
        }
    }
    dict set summary $check $seen
}

lap "paths found"

# Hold slack and place of every endpoint, for the guard band's correlation
if {[info exists ::env(FLAT_ENDPOINTS)]} {
    set out [open $::env(FLAT_ENDPOINTS) w]
    puts $out [join $endpoint_lines \n]
    close $out
}

#---- Slack table ----
note ""
note "Slack by place of the worst path of each endpoint (ps)"
note [format "%-6s %-9s %9s %9s %11s %8s" Check Place Endpoints WNS TNS Failing]
set misses {}
foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set worst_all ""
    set total_all 0.0
    dict for {place seen} [dict get $summary $check] {
        dict with seen {
            if {!$endpoints} {
                note [format "%-6s %-9s %9d %9s %11s %8s" $name $place 0 - - -]
                continue
            }
            note [format "%-6s %-9s %9d %9.1f %11.1f %8d" $name $place $endpoints $worst $total $failing]
            if {$worst_all eq "" || $worst < $worst_all} {
                set worst_all $worst
            }
            set total_all [expr {$total_all + $total}]
            if {$failing} {
                lappend misses "$name: $failing endpoints $place, worst [format %.1f $worst] ps"
            }
        }
    }
    if {$worst_all eq ""} {
        lappend misses "$name: no constrained endpoint"
    } else {
        note [format "%-6s %-9s %9s %9.1f %11.1f" $name judged "" $worst_all $total_all]
    }
}
foreach miss $misses {
    fail $miss
}

#---- Worst paths ----
note ""
foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    dict for {place seen} [dict get $summary $check] {
        set paths [dict get $seen paths]
        if {![llength $paths]} continue
        note "Worst $name endpoints, $place"
        foreach line $paths {
            note $line
        }
    }
}

# The full worst path of each place goes to the log.
dict for {check places} $worst_path {
    dict for {place text} $places {
        puts "\nWorst [expr {$check eq "max" ? "setup" : "hold"}] path, $place"
        puts $text
    }
}

lap "paths reported"

#---- Clocks ----
source [file join [file dirname [info script]] clock_report.tcl]

finish
