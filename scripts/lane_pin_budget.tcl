#==============================================================================
# lane_pin_budget.tcl
# Earliest arrival and latest hold requirement at the lane's pins, from the
# cluster, as the base of the lane's minimum port delays
#==============================================================================

# Two sessions. With PIN_ROLE=lane the lane alone gives the clock latency of
# the register from which its port budgets count, at the fast corner. With
# PIN_ROLE=cluster the cluster, with the lanes' timing views, gives for every
# pin of every lane copy the earliest data arrival (inputs) or the latest
# arrival that its loads at the top need (outputs), counted from that
# register's clock edge in the copy, and the budget of each pin group: the
# group's extreme over the four copies, less PIN_MARGIN, rounded down to
# whole ps. Times are in ps.

set role        $::env(PIN_ROLE)
set report_path $::env(PIN_REPORT)
set failures    {}
set lines       {}

proc note {line} {
    lappend ::lines $line
    puts $line
}

proc fail {reason} {
    lappend ::failures $reason
    note "FAIL  $reason"
}

proc finish {} {
    if {[llength $::failures]} {
        note "lane pin budget ($::role): FAIL, [llength $::failures] problems"
    } else {
        note "lane pin budget ($::role): PASS"
    }
    set out [open $::report_path w]
    puts $out [join $::lines \n]
    close $out
    exit [expr {[llength $::failures] ? 1 : 0}]
}

#---- Inputs ----
foreach file [concat $::env(PIN_LIBERTY) $::env(PIN_NETLIST) $::env(PIN_SPEF) $::env(PIN_SDC)] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {$role eq "cluster" && ![file readable $::env(PIN_REFERENCE)]} {
    fail "missing input $::env(PIN_REFERENCE)"
}
if {[llength $failures]} {
    finish
}

foreach liberty $::env(PIN_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(PIN_NETLIST)
link_design $::env(PIN_TOP)
sta::redirect_string_begin
read_spef $::env(PIN_SPEF)
set text [sta::redirect_string_end]
if {[regexp -line {^(Warning|Error).*$} $text line]} {
    fail "SPEF: $line"
}
set ::clock_tree_built 1
read_sdc $::env(PIN_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}

# Midway between the early and late arrival of a rising clock edge
proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

#---- Lane alone: the reference registers ----
# The lane's constraints count its port budgets from a register chosen by
# the arrival helper, one for each clock.
if {$role eq "lane"} {
    foreach clock {clk ring_clk} {
        set keys [array names ::clock_arrival::chosen $clock,*]
        if {[llength $keys] != 1} {
            fail "no single reference register of $clock"
            continue
        }
        set reference $::clock_arrival::chosen([lindex $keys 0])
        note [format "reference %s %s %.2f" $clock [get_full_name $reference] [latency $reference]]
    }
    finish
}

#---- Cluster: arrivals at the lane copies' pins ----
set references {}
set stream [open $::env(PIN_REFERENCE)]
foreach line [split [read $stream] \n] {
    if {[regexp {^reference (\S+) \S+ ([-0-9.]+)$} $line -> clock value]} {
        dict set references $clock $value
    }
}
close $stream
foreach clock {clk ring_clk} {
    if {![dict exists $references $clock]} {
        fail "$::env(PIN_REFERENCE) gives no reference of $clock"
    }
}
if {[llength $failures]} {
    finish
}

# Pins of the ring clock's domain, and pins that carry no timed data
set ring_pins {^(ring_in_|ring_out_|scan_in\[9\]|scan_out\[9\])}
set no_data   {^(clk|ring_clk|rst_n|ring_rst_n|scan_en)$}
set uncertainty $::env(PIN_HOLD_UNCERTAINTY)
set margin      $::env(PIN_MARGIN)

set lanes [lsort [lmap cell [get_cells *] {
    expr {[get_property $cell ref_name] eq "vse_lane" ? [get_full_name $cell] : [continue]}
}]]
if {[llength $lanes] != 4} {
    fail "[llength $lanes] lane copies found, not 4"
    finish
}

# For an input the figure is the earliest arrival. For an output it is the
# latest arrival that the loads need, the hold requirement without the
# uncertainty: arrival less hold slack less uncertainty.
set groups {}
foreach lane $lanes {
    set edges {}
    foreach clock {clk ring_clk} {
        set clock_pin [get_pins $lane/$clock]
        dict set edges $clock [expr {[latency $clock_pin] + [dict get $references $clock]}]
    }
    foreach pin [get_pins $lane/*] {
        set name [get_property $pin lib_pin_name]
        if {[regexp $no_data $name]} continue
        set clock [expr {[regexp $ring_pins $name] ? "ring_clk" : "clk"}]
        set edge [dict get $edges $clock]
        set direction [get_property $pin direction]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        if {$early > 1e6} {
            fail "$lane/$name has no arrival"
            continue
        }
        if {$direction eq "input"} {
            set figure [expr {$early - $edge}]
        } else {
            set slack [get_property $pin slack_min]
            if {$slack > 1e6} {
                fail "$lane/$name has no hold check at its loads"
                continue
            }
            set figure [expr {$early - $slack - $uncertainty - $edge}]
        }
        set group [regsub {\[\d+\]$} $name {}]
        if {$name eq "scan_in\[9\]" || $name eq "scan_out\[9\]"} {
            append group {[9]}
        }
        dict lappend groups "$direction $group $clock" [list $figure $lane/$name]
    }
}

#---- Budgets ----
note "Pins of the lane copies, counted from the reference register's clock edge in each copy (ps)"
note "margin $margin ps, hold uncertainty $uncertainty ps"
note [format "%-6s %-18s %-8s %5s %9s %-28s %9s %9s" Dir Group Clock Pins Extreme "Extreme at" Median Budget]
foreach key [lsort [dict keys $groups]] {
    lassign $key direction group clock
    set entries [lsort -real -index 0 [dict get $groups $key]]
    set median [lindex $entries [expr {[llength $entries] / 2}] 0]
    if {$direction eq "input"} {
        lassign [lindex $entries 0] extreme where
        set budget [expr {int(floor($extreme - $margin))}]
    } else {
        lassign [lindex $entries end] extreme where
        set budget [expr {int(floor(-($extreme + $margin)))}]
    }
    note [format "%-6s %-18s %-8s %5d %9.1f %-28s %9.1f %9d" $direction $group $clock \
        [llength $entries] $extreme $where $median $budget]
}
note "Budget of an input: its minimum input delay, the extreme less the margin."
note "Budget of an output: its minimum output delay, minus the extreme less the margin."
finish
