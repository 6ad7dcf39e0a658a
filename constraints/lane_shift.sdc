#==============================================================================
# lane_shift.sdc
# Lane constraints in scan shift mode
#==============================================================================

#---- Clocks ----
source constraints/clock_period.sdc
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

#---- Mode ----
# Every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

#---- Shared ----
source constraints/common.sdc

#---- Memories ----
# The block SRAM has a typical view only, so it gets twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

#---- Ports on clk ----
# The cluster may use 60% of each period outside the lane, as in
# functional mode.
source /opt/signoff/sdc.tcl
set core_inputs  [get_ports {fill_valid fill_desc fill_data* qload_* thr_* score_credit ctl_restart}]
set core_outputs [get_ports {fill_free score_valid score_marker score_slot score_query* score_value* score_id* ctl_ready}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 9} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 6000 $core_inputs
set_input_delay  {*}$outside -min 0    $core_inputs
set_input_delay  {*}$outside -max 6000 $core_scan_in
set_input_delay  {*}$outside -min 0    $core_scan_in
set_output_delay {*}$outside -max 6000 $core_outputs
set_output_delay {*}$outside -min 0    $core_outputs
set_output_delay {*}$outside -max 6000 $core_scan_out
set_output_delay {*}$outside -min 0    $core_scan_out

#---- Ports on ring_clk ----
set ring_inputs  [get_ports {ring_in_* scan_in[9]}]
set ring_outputs [get_ports {ring_out_* scan_out[9]}]
set outside [at_mean_arrival ring_clk]
set_input_delay  {*}$outside -max 6000 $ring_inputs
set_input_delay  {*}$outside -min 0    $ring_inputs
set_output_delay {*}$outside -max 6000 $ring_outputs
set_output_delay {*}$outside -min 0    $ring_outputs
