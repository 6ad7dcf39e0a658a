#==============================================================================
# spare_eco.tcl
# Metal-only ECO on the spare cells of a routed level
#==============================================================================

# The stage's folder is build/fast/LEVEL_ECO (lane_eco3), and it keeps the
# settings of the level and the grade.
if {![regexp {^(.*)_(eco\d+)$} $::env(LEVEL) -> ::env(LEVEL) eco]} {
    error "spare ECO: no change named in the level $::env(LEVEL)"
}
set both_corners     1
set clock_tree_built 1
source flow/setup.tcl

set stem    [file rootname $::env(STAGE_OUT)]
set reports [file dirname $::env(STAGE_REPORT)]

#==============================================================================
# Procedures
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

#==============================================================================
# Edits
#==============================================================================

set start_places [cell_places $block]
set start_pins   [pin_nets $block]

global_route -start_incremental
source $::env(ECO_EDITS)

#---- Fanout ----
# A reused net takes the new gates' inputs on top of its own loads. Where
# that passes the constraints' fanout limit, a free spare buffer near the
# new loads takes them, and the base loads nearest it as well where the net
# is still over. Only wires change.
set fanout_limit 32
set fanout_nets 0
foreach name [changed_nets $start_pins [pin_nets $block]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= $fanout_limit} continue

    set added [lmap iterm $loads { expr {[string match spare_* [[$iterm getInst] getName]] ? $iterm : [continue]} }]
    set sum_x 0
    set sum_y 0
    foreach iterm $added {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / max(1, [llength $added])}]
    set y [expr {$sum_y / max(1, [llength $added])}]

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
    if {$buffer eq "NULL"} {
        error "$eco: net $name drives [llength $loads] loads, over $fanout_limit, and no spare buffer is free"
    }
    lassign [$buffer getLocation] bx by
    set moved $added
    set rest [lsort -real -index 0 [lmap iterm $loads {
        if {$iterm in $added} continue
        lassign [[$iterm getInst] getLocation] lx ly
        list [expr {hypot($lx - $bx, $ly - $by)}] $iterm
    }]]
    foreach entry $rest {
        if {[llength $loads] - [llength $moved] + 1 <= $fanout_limit} break
        lappend moved [lindex $entry 1]
    }
    incr fanout_nets
    set output [odb::dbNet_create $block ${eco}_fanout_$fanout_nets]
    use_spare [$buffer getName] [list A $name Y [$output getName]]
    foreach iterm $moved {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        connect_pin $inst [[$iterm getMTerm] getName] $output
        $inst setDoNotTouch $held
    }
    lappend eco_spares [list [$buffer getName] [regsub {_buf$} [$buffer getName] {}] buf]
    puts [format "$eco: %s drove %d loads; %s takes %d of them, %d of the base's" $name [llength $loads] \
        [$buffer getName] [llength $moved] [expr {[llength $moved] - [llength $added]}]]
}

set changed [changed_nets $start_pins [pin_nets $block]]
set cleared [clear_wires $block $changed]
set rerouted $changed
puts "$eco: [llength $eco_spares] spares used, [llength $changed] nets changed pins, the wires of $cleared cleared"

#==============================================================================
# Routing
#==============================================================================

# Only the changed nets lack wires. The router loads every other wire and
# may move some of them to make way, but it adds and removes no cell.
global_route -end_incremental -congestion_report_file $reports/${eco}_congestion.rpt
route_details $block [list -output_drc $reports/${eco}_route_drc.rpt -droute_end_iter 64]

#==============================================================================
# Checks against the start
#==============================================================================

set end_places [cell_places $block]
set added   {}
set removed {}
set moved   {}
set resized {}
dict for {name place} $end_places {
    if {![dict exists $start_places $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start_places $name] master x y orient
    if {[lindex $place 0] ne $master} {
        lappend resized $name
    }
    if {[lrange $place 1 3] ne [list $x $y $orient]} {
        lappend moved $name
    }
}
dict for {name place} $start_places {
    if {![dict exists $end_places $name]} {
        lappend removed $name
    }
}
set changes [format "$eco: cells added %d, removed %d, moved %d, resized %d; nets rerouted %d" \
                 [llength $added] [llength $removed] [llength $moved] [llength $resized] \
                 [llength [lsort -unique $rerouted]]]
puts $changes
if {[llength $added] || [llength $removed] || [llength $moved] || [llength $resized]} {
    error "$eco: base cells changed: [lrange [concat $added $removed $moved $resized] 0 9]"
}

#==============================================================================
# Final views
#==============================================================================

# Extraction drops the router's patches, so the layout is written first.
write_db      $::env(STAGE_OUT)
write_def     $stem.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $stem.v

utl::teeStringBegin
check_routes $reports/final_drc.rpt
set output [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $output -> violations]} {
    error "$eco: the router check gave no count of violations"
}
set antennas [check_antennas -report_file $reports/${eco}_antennas.rpt]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef  $stem.spef
read_constraints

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
