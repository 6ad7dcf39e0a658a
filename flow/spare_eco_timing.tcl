#==============================================================================
# spare_eco_timing.tcl
# Setup and hold of the paths that a spare ECO changed
#==============================================================================

# One mode a session, named by the report (eco3_timing_func.txt), with setup
# at the slow corner and hold at the fast one on the stage's extraction.
if {![regexp {^(.*)_(eco\d+)$} [file tail $::env(LEVEL)] -> level eco]} {
    error "spare ECO: no change named in the level $::env(LEVEL)"
}
set folder   [file dirname $::env(STAGE_IN)]
set reports  $folder/reports
if {![regexp {_(func|shift)\.txt$} $::env(STAGE_REPORT) -> mode]} {
    error "$eco: no mode in the report name $::env(STAGE_REPORT)"
}
set_thread_count $::env(THREADS)

#---- Design ----
define_corners ss ff
foreach liberty $::env(LIBERTY) {
    read_liberty -corner ss $liberty
}
foreach liberty $::env(LIBERTY_FAST) {
    read_liberty -corner ff $liberty
}
read_db $::env(STAGE_IN)
set spef [file rootname $::env(STAGE_IN)].spef
read_spef -corner ss $spef
read_spef -corner ff $spef

set clock_tree_built 1
read_sdc constraints/${level}_fast_${mode}.sdc
set_propagated_clock [all_clocks]

#---- Changed nets and registers ----
set nets {}
set registers {}
set source [open $reports/${eco}_nets.txt]
foreach line [split [read $source] \n] {
    switch -- [lindex $line 0] {
        net      { lappend nets [lindex $line 1] }
        register { lappend registers [lindex $line 1] }
    }
}
close $source
if {![llength $nets]} {
    error "$eco: no changed nets in $reports/${eco}_nets.txt"
}

# Worst path of a kind through the objects, or {} where none is timed
proc worst {kind scene objects} {
    set paths [find_timing_paths -through $objects -path_delay $kind -scenes $scene \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

proc slack_text {found} {
    if {[llength $found]} {
        return [format %8.1f [lindex $found 0]]
    }
    return [format %8s -]
}

#---- Table ----
set report [open $::env(STAGE_REPORT) w]
puts $report "mode $mode: setup at ss, hold at ff, in ps"
puts $report ""
puts $report [format "%-52s %8s %8s  %s" net setup hold "worst setup path"]
set failures {}
set timed {}
foreach name $nets {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        lappend failures "net $name is not in the timing graph"
        continue
    }
    lappend timed $net
    set setup [worst max ss $net]
    set hold  [worst min ff $net]
    set path  [expr {[llength $setup] ? "[lindex $setup 1] -> [lindex $setup 2]" : "constant or untimed"}]
    puts $report [format "%-52s %s %s  %s" $name [slack_text $setup] [slack_text $hold] $path]
    foreach {kind found} [list setup $setup hold $hold] {
        if {[llength $found] && [lindex $found 0] < 0} {
            lappend failures "$kind slack [format %.1f [lindex $found 0]] ps through $name"
        }
    }
}

puts $report ""
puts $report [format "%-52s %8s %8s" "changed register (D)" setup hold]
foreach name $registers {
    set pin [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "name == D"]
    if {![llength $pin]} {
        lappend failures "register $name has no timed D pin"
        continue
    }
    set setup [worst max ss $pin]
    set hold  [worst min ff $pin]
    puts $report [format "%-52s %s %s" $name [slack_text $setup] [slack_text $hold]]
    foreach {kind found} [list setup $setup hold $hold] {
        if {[llength $found] && [lindex $found 0] < 0} {
            lappend failures "$kind slack [format %.1f [lindex $found 0]] ps at $name/D"
        }
    }
}

puts $report ""
foreach failure $failures {
    puts $report "FAIL  $failure"
}
if {![llength $failures]} {
    puts $report "PASS  changed paths in mode $mode"
}
close $report

#---- Worst paths in full ----
report_checks -through $timed -path_delay max -scenes ss -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $::env(STAGE_REPORT)
report_checks -through $timed -path_delay min -scenes ff -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $::env(STAGE_REPORT)

if {[llength $failures]} {
    error "$eco: [llength $failures] changed paths fail in mode $mode, first: [lindex $failures 0]"
}
