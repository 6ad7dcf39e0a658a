#==============================================================================
# cluster_func.sdc
# Cluster constraints in functional mode
#==============================================================================

#---- Clocks ----
source constraints/clock_period.sdc
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

#---- Mode ----
# Scan shift is off in functional mode. The layout steps leave the enable
# free so that shift paths get hold repair and scan_en gets its own tree.
if {![info exists scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The layout steps time the enable at the shift period, so that its
    # buffer tree is built for shift and takes no repair at the core clock.
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    # Hold of the enable, counted from the same shift edge
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}

#---- Shared ----
source constraints/common.sdc

#---- Memories ----
# Query and result buffers have a typical view only, so they get twice the
# cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

#---- Fill, query and result streams ----
source /opt/signoff/sdc.tcl
set fill_inputs    [get_ports {fill_tdata* fill_tvalid fill_tlast fill_tdest* fill_tuser}]
set fill_outputs   [get_ports fill_tready]
set query_inputs   [get_ports {query_tdata* query_tvalid query_tlast query_tuser}]
set query_outputs  [get_ports query_tready]
set result_inputs  [get_ports result_tready]
set result_outputs [get_ports {result_tdata* result_tvalid result_tlast}]
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside 0        [get_ports scan_en]
set_input_delay  {*}$outside -max 350 $fill_inputs
set_input_delay  {*}$outside -min 0   $fill_inputs
set_output_delay {*}$outside -max 350 $fill_outputs
set_output_delay {*}$outside -min 0   $fill_outputs
set_input_delay  {*}$outside -max 550 $query_inputs
set_input_delay  {*}$outside -min 0   $query_inputs
set_output_delay {*}$outside -max 550 $query_outputs
set_output_delay {*}$outside -min 0   $query_outputs
set_input_delay  {*}$outside -max 500 $result_inputs
set_input_delay  {*}$outside -min 0   $result_inputs
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

#---- Scan ports ----
# The chains carry no data in functional mode. Their ports get half the
# period outside, as the tester's pins would in a capture cycle. Chain 36
# runs on ring_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain == 36} continue
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max 500 $core_scan_in
set_input_delay  {*}$outside -min 0   $core_scan_in
set_output_delay {*}$outside -max 500 $core_scan_out
set_output_delay {*}$outside -min 0   $core_scan_out

#---- Register ring ----
set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set outside [at_mean_arrival ring_clk]
set_input_delay  {*}$outside -max 2000 $ring_inputs
set_input_delay  {*}$outside -min 0    $ring_inputs
set_output_delay {*}$outside -max 2000 $ring_outputs
set_output_delay {*}$outside -min 0    $ring_outputs
set_input_delay  {*}$outside -max 2500 [get_ports {scan_in[36]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[36]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[36]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[36]}]
