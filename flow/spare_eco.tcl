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
source flow/spare_eco_procs.tcl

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

    set buffer [free_buffer $block $x $y]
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
    hang_on_buffer $block $buffer $name $moved ${eco}_fanout_$fanout_nets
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
# Routed views
#==============================================================================

# The slew stage reads these, with the lists below, and writes the final
# views.
lassign [write_layout $stem] violations antennas

set state [open $stem.tcl w]
foreach name {changes violations antennas eco_spares changed rerouted eco_changed} {
    puts $state [list set $name [set $name]]
}
close $state
