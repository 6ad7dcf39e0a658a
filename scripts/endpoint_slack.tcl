#==============================================================================
# endpoint_slack.tcl
# Hold slack of every endpoint at one corner
#==============================================================================

# Writes one line per endpoint (register data pins, SRAM inputs, outputs):
# the pin and its worst hold slack in ps. A missing input or a SPEF that
# the timer warns about ends the run with an error.

foreach file [concat $::env(SLACK_LIBERTY) $::env(SLACK_NETLIST) $::env(SLACK_SPEF) $::env(SLACK_SDC)] {
    if {![file readable $file]} {
        puts "endpoint slack: FAIL, missing input $file"
        exit 1
    }
}

foreach liberty $::env(SLACK_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)
sta::redirect_string_begin
read_spef $::env(SLACK_SPEF)
set text [sta::redirect_string_end]
if {[regexp -line {^(Warning|Error).*$} $text line]} {
    puts "endpoint slack: FAIL, SPEF: $line"
    exit 1
}
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}

set macros [get_cells -hierarchical * -filter "is_memory == 1"]
set ends [concat [all_registers -data_pins] [all_outputs]]
if {[llength $macros]} {
    lappend ends {*}[get_pins -of_objects $macros -filter "direction == input"]
}
set out [open $::env(SLACK_OUT) w]
set count 0
foreach pin $ends {
    set slack [get_property $pin slack_min]
    if {$slack > 1e6} continue
    puts $out [format "%s %.3f" [get_full_name $pin] $slack]
    incr count
}
close $out
puts "endpoint slack: $count endpoints with a hold check written to $::env(SLACK_OUT)"
