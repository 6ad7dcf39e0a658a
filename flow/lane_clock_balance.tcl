#==============================================================================
# lane_clock_balance.tcl
# Lanes' registers balanced with the cluster's own
#==============================================================================

# Sourced by the cluster's tree stage once the tree stands. The tree builder
# takes a lane's insertion delay from its timing view, whose clock tree paths
# reach from the SRAM taps, which the grade clocks early, to the latest
# register. Each lane's clock pin is therefore set so that its registers'
# mean latency, read from the routed lane, meets the mean of the cluster's
# own registers at both corners.

proc rising_latency {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "balance: no rising clock arrival at [get_full_name $pin]: $text"
    }
    expr {($early + $late) / 2.0}
}

# A load added on an upper net of the tree moves the cluster's registers
# too, so each error counts from their mean as it stands, estimated on a
# sample of them.
proc sample_shift {} {
    global sample_pins sample_base
    set shifts {}
    foreach scene {ss ff} {
        set total 0.0
        foreach pin $sample_pins {
            set total [expr {$total + [rising_latency $pin $scene]}]
        }
        lappend shifts [expr {$total / [llength $sample_pins] - $sample_base($scene)}]
    }
    return $shifts
}

proc lane_errors {pin {shifts {0 0}}} {
    global lane_latency top_latency clock_name
    set errors {}
    foreach scene {ss ff} shift $shifts {
        lappend errors [expr {[rising_latency $pin $scene] + $lane_latency($clock_name,$scene) - $top_latency($scene) - $shift}]
    }
    return $errors
}

proc worst_error {errors} {
    tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]
}

#---- Lane registers ----
set clock_name $lane_balance_clock
set latency_file [open $lane_register_latency]
foreach line [split [read $latency_file] \n] {
    if {[regexp {^(\S+)\s+(ss|ff)\s+([-0-9.]+)$} $line -> clock scene value]} {
        set lane_latency($clock,$scene) $value
    } elseif {[string trim $line] ne ""} {
        error "balance: unread line in $lane_register_latency: $line"
    }
}
close $latency_file
foreach scene {ss ff} {
    if {![info exists lane_latency($clock_name,$scene)]} {
        error "balance: $lane_register_latency gives no $clock_name latency at $scene"
    }
}

#---- Wires ----
# The router takes the long clock wires of the cluster to M6 and M7, whose
# resistance is about 60% of M5's, on which the tree is estimated. The
# lanes' leaf nets are the longest, so the balance reads them on M6 to
# avoid a lane that looks later than it will be.
set_wire_rc -clock -layer $lane_balance_wire_layer

#---- Cluster registers ----
set clock_tree_built 1
estimate_parasitics -placement
foreach scene {ss ff} {
    set top_latency($scene) [mean_clock_arrival $clock_name $scene]
}
unset clock_tree_built

# Every 32nd register of the cluster's own, by name
set registers {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend registers [list [get_full_name $pin] $pin]
}
set sample_pins {}
set index 0
foreach entry [lsort -index 0 $registers] {
    if {$index % 32 == 0} {
        lappend sample_pins [lindex $entry 1]
    }
    incr index
}
foreach scene {ss ff} {
    set total 0.0
    foreach pin $sample_pins {
        set total [expr {$total + [rising_latency $pin $scene]}]
    }
    set sample_base($scene) [expr {$total / [llength $sample_pins]}]
}

set balance_report [open [file dirname $::env(STAGE_OUT)]/reports/lane_clock_balance.txt w]
puts $balance_report [format "%-8s %9s %9s %9s %9s %s" Lane "SS before" "FF before" "SS after" "FF after" "Tap and cells"]
puts $balance_report [format "%-8s %9.1f %9.1f %9s %9s %s" cluster $top_latency(ss) $top_latency(ff) "" "" "mean of its own registers"]

#---- Candidates ----
# A lane that comes early is delayed by one or two buffers between its leaf
# and its clock pin, placed at the pin. A lane that comes late, most often
# at FF behind a long wire whose delay does not scale with the corner as the
# cells do, takes a leaf buffer of its own, fed from the shared leaf's input
# or the net above it and placed at that leaf or at the lane's pin, and may have a repeater at
# its pin, which trades wire delay for cell delay. The choice with the smallest error at
# the worse corner wins.
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc add_buffer {block master name input x y} {
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$cell findITerm Y] connect $output
    return $cell
}

# Builds a candidate: the lane pin is fed from tap through a leaf of master
# leaf_master at the shared leaf's place (none: straight from the tap), then
# through the pin masters in turn at the pin. Returns the cells it made.
proc build_candidate {block lane iterm tap leaf_master pin_masters leaf_x leaf_y pin_x pin_y} {
    set cells {}
    set net $tap
    $iterm disconnect
    if {$leaf_master ne "none"} {
        lassign $leaf_master leaf_master leaf_place
        if {$leaf_place eq "pin"} {
            set leaf_x $pin_x
            set leaf_y $pin_y
        }
        set cell [add_buffer $block $leaf_master ${lane}_clock_leaf $net $leaf_x $leaf_y]
        set net [[$cell findITerm Y] getNet]
        lappend cells $cell
    }
    set stage 0
    foreach master $pin_masters {
        set cell [add_buffer $block $master ${lane}_clock_delay_$stage $net $pin_x $pin_y]
        set net [[$cell findITerm Y] getNet]
        lappend cells $cell
        incr stage
    }
    $iterm connect $net
    return $cells
}

proc remove_candidate {iterm cells leaf_net} {
    $iterm disconnect
    foreach cell $cells {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    $iterm connect $leaf_net
}

set library [ord::get_db]
set masters {}
foreach master_name $lane_balance_masters {
    set master [$library findMaster $master_name]
    if {$master eq "NULL"} {
        error "balance: no master $master_name"
    }
    lappend masters $master
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set lane [$inst getName]
    set iterm [$inst findITerm $clock_name]
    set pin [get_pins $lane/$clock_name]
    set leaf_net [$iterm getNet]
    set before [lane_errors $pin]
    set pin_x [[$iterm getBBox] xMin]
    set pin_y [[$iterm getBBox] yMin]
    set leaf [net_driver_inst $leaf_net]
    lassign [$leaf getLocation] leaf_x leaf_y
    set leaf_input [[$leaf findITerm A] getNet]
    set taps [list $leaf_input]
    set upper [net_driver_inst $leaf_input]
    if {$upper ne "NULL" && [$upper findITerm A] ne "NULL"} {
        lappend taps [[$upper findITerm A] getNet]
    }

    set candidates {}
    foreach master $masters {
        lappend candidates [list $leaf_net none [list $master]]
        lappend candidates [list $leaf_net none [list $master $master]]
        foreach tap $taps {
            lappend candidates [list $tap [list $master leaf] {}]
            lappend candidates [list $tap [list $master pin] {}]
            foreach repeater [lrange $masters 0 1] {
                lappend candidates [list $tap [list $master leaf] [list $repeater]]
            }
        }
    }

    set best {}
    set best_error [worst_error $before]
    foreach candidate $candidates {
        lassign $candidate tap leaf_master pin_masters
        set cells [build_candidate $block $lane $iterm $tap $leaf_master $pin_masters $leaf_x $leaf_y $pin_x $pin_y]
        estimate_parasitics -placement
        set shifts [sample_shift]
        set errors [lane_errors $pin $shifts]
        set label [join [lmap cell $cells {[$cell getMaster] getName}] " + "]
        puts [format "balance: %s from %s via %s: SS %+.1f ps, FF %+.1f ps, cluster moved %+.1f and %+.1f ps" \
            $lane [$tap getName] $label {*}$errors {*}$shifts]
        # A choice that moves the cluster's own tree by more than 1 ps is
        # refused, because the lanes balanced before it would move with it.
        set steady [expr {abs([lindex $shifts 0]) <= 1.0 && abs([lindex $shifts 1]) <= 1.0}]
        if {$steady && [worst_error $errors] < $best_error} {
            set best $candidate
            set best_error [worst_error $errors]
        }
        remove_candidate $iterm $cells $leaf_net
    }

    set chosen "none"
    if {[llength $best]} {
        lassign $best tap leaf_master pin_masters
        set cells [build_candidate $block $lane $iterm $tap $leaf_master $pin_masters $leaf_x $leaf_y $pin_x $pin_y]
        set chosen "[$tap getName]: [join [lmap cell $cells {[$cell getMaster] getName}] { + }]"
    }
    estimate_parasitics -placement
    set after [lane_errors $pin [sample_shift]]
    puts $balance_report [format "%-8s %+9.1f %+9.1f %+9.1f %+9.1f %s" $lane {*}$before {*}$after $chosen]
    puts [format "balance: %s registers %+.1f ps at SS, %+.1f ps at FF from the cluster's own" $lane {*}$after]
}
close $balance_report

#---- Unloaded leaves ----
# A shared leaf whose lanes both took leaves of their own drives nothing
# and goes.
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        puts "balance: [$inst getName] drives nothing and is removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

#---- Cluster registers after ----
# Loads on the upper nets move the cluster's own registers a little, so
# the errors are read once more against their new mean.
estimate_parasitics -placement
set clock_tree_built 1
foreach scene {ss ff} {
    set top_latency($scene) [mean_clock_arrival $clock_name $scene]
}
unset clock_tree_built
set balance_report [open [file dirname $::env(STAGE_OUT)]/reports/lane_clock_balance.txt a]
puts $balance_report [format "%-8s %9s %9s %9.1f %9.1f %s" cluster "" "" $top_latency(ss) $top_latency(ff) "mean of its own registers"]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set errors [lane_errors [get_pins [$inst getName]/$clock_name]]
    puts $balance_report [format "%-8s %9s %9s %+9.1f %+9.1f %s" [$inst getName] "" "" {*}$errors "against that mean"]
}
close $balance_report

set_wire_rc -clock -layer M5
