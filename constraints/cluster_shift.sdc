#==============================================================================
# cluster_shift.sdc
# Cluster constraints in scan shift mode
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
# Query and result buffers have a typical view only, so they get twice the
# cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

#---- Ports on clk ----
# The tester's share of the shift period is 30% on every pin.
source /opt/signoff/sdc.tcl
set core_inputs  [get_ports {fill_tdata* fill_tvalid fill_tlast fill_tdest* fill_tuser query_tdata* query_tvalid query_tlast query_tuser result_tready}]
set core_outputs [get_ports {fill_tready query_tready result_tdata* result_tvalid result_tlast}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain == 36} continue
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 3000 $core_inputs
set_input_delay  {*}$outside -min 0    $core_inputs
set_input_delay  {*}$outside -max 3000 $core_scan_in
set_input_delay  {*}$outside -min 0    $core_scan_in
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0    $core_outputs
set_output_delay {*}$outside -max 3000 $core_scan_out
set_output_delay {*}$outside -min 0    $core_scan_out

#---- Ports on ring_clk ----
set ring_inputs  [get_ports {ring_in_* scan_in[36]}]
set ring_outputs [get_ports {ring_out_* scan_out[36]}]
set outside [at_mean_arrival ring_clk]
set_input_delay  {*}$outside -max 3000 $ring_inputs
set_input_delay  {*}$outside -min 0    $ring_inputs
set_output_delay {*}$outside -max 3000 $ring_outputs
set_output_delay {*}$outside -min 0    $ring_outputs
