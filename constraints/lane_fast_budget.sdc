#==============================================================================
# lane_fast_budget.sdc
# Minimum port delays of the grade's lane, both modes
#==============================================================================

# Read after a mode's file, whose minimum delays of 0 these replace. Each
# is the extreme that the cluster gives at the pin group over the four
# lane copies, counted from the reference register, less a 10 ps margin.
# The top drives the pins through the same tree in both modes. The ring
# pins and scan_in[9] and scan_out[9] join one lane to the next, so both
# ends keep 0 there, as one budget serves both.

#---- Ports on clk ----
set outside [at_mean_arrival clk]
foreach {ports delay} {
    {fill_data*}                      7
    {fill_valid}                      13
    {fill_desc}                       46
    {ctl_restart}                     68
    {qload_data*}                     21
    {qload_thr*}                      14
    {qload_pos*}                      27
    {qload_newset}                    28
    {qload_slot}                      28
    {qload_query*}                    37
    {qload_thr_valid}                 40
    {qload_word*}                     42
    {qload_valid}                     49
    {thr_value*}                      18
    {thr_query*}                      23
    {thr_valid}                       23
    {score_credit}                    4
} {
    set_input_delay {*}$outside -min $delay [get_ports $ports]
}
set_input_delay {*}$outside -min 29 $core_scan_in

# The top's loads need the score outputs and scan outputs held past the
# edge, so those budgets are negative.
set score_outputs [get_ports {score_valid score_marker score_slot score_query* score_value* score_id*}]
set_output_delay {*}$outside -min -17 $score_outputs
set_output_delay {*}$outside -min -17 $core_scan_out
