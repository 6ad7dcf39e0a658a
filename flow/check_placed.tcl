#==============================================================================
# check_placed.tcl
# Constraints, macro legality and supply checks after global placement
#==============================================================================

source flow/setup.tcl

set reports $::env(STAGE_REPORT)
file mkdir $reports
set failures {}

#---- Constraints ----
estimate_parasitics -placement
check_setup -verbose > $reports/check_setup.txt
set stream [open $reports/check_setup.txt]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
    puts $text
    lappend failures "check_setup reports unconstrained or unclocked objects"
}

#---- Supply connections ----
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend failures "$open_pins supply pins left open by global_connect"
}

#---- Legal placement ----
# The global placement is legalized here, in this session only, so that
# check_placement judges the macros among legal cells.
detailed_placement
if {[catch {check_placement -verbose} message]} {
    puts $message
    lappend failures "check_placement failed"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $message
        lappend failures "check_power_grid failed on $net"
    }
}
write_def $reports/legalized.def

#---- Verdict ----
foreach failure $failures {
    puts "check: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "check: placed design passes"
