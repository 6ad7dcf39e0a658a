#==============================================================================
# common.sdc
# Derates, crossings, resets and boundary for every mode
#==============================================================================

#---- Derates ----
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

#---- Clock crossings ----
# clk and ring_clk meet only inside the ring nodes, at two-flop synchronizers
# and at request and reply registers that hold still while their toggle
# crosses. The bound keeps each crossing within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound for the reply direction of the ring node
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between asynchronous clocks is no timing event, as the synchronizers
# absorb any arrival order
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold in the reply direction, for the same reason
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

#---- Asynchronous resets ----
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# rst_n is asserted at any time and reaches only the asynchronous clears of
# the reset synchronizers, whose second flop absorbs a late release
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists between the reset pin and any clock
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n, for the same reason as rst_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold relation exists between the ring reset pin and any clock
set_false_path -hold -from [get_ports ring_rst_n]

#---- Boundary ----
# The driving cells are left out when a level's timing views are written,
# because the parent drives those pins with its own cells.
if {![info exists timing_view_corner]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

#---- Design rules ----
set_max_transition 200 [current_design]
set_max_fanout     32  [current_design]
