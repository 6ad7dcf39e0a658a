#==============================================================================
# lane_settings.tcl
# Layout settings of the lane partition
#==============================================================================

#---- Design ----
set design_top        vse_lane
set func_sdc          constraints/lane_func.sdc
set macro_masters     {fakeram_256x128}
set signal_layers     M2-M6
set clock_layers      M4-M6
set top_signal_layer  M6
set top_supply_layer  M6

#---- Floorplan ----
set floorplan_shape     rectangle
set target_utilization  0.46
set height_over_width   1.6
set core_margin         1.08
set sram_stack_margin   4.0

#---- Macros ----
# Bank 0 stands at the west edge with its pins turned east, bank 1 at the
# east edge with its pins facing west. Within a bank, SRAM 0 is the south one.
set sram_instance_pattern {^g_bank\[(\d)\]\.u_bank\.g_sram\[(\d)\]\.u_sram\.u_macro$}
set sram_bank_edge        {0 west 1 east}
set sram_bank_orient      {0 MY 1 R0}
set macro_halo_pin_side   2.16
set macro_halo_other      1.08
set sram_stack_gap        0.48

#---- Pins ----
# Every pin is on the south edge, in these groups from west to east.
set pin_layer         M3
set pin_edge          bottom
set pin_corner_margin 2.0
set pin_groups {
    fill_bank0  {fill_data[0:127]}
    fill        {fill_valid fill_desc fill_free}
    qload       {qload_valid qload_slot qload_word[0:1] qload_query[0:3] qload_pos[0:13]
                 qload_thr[0:23] qload_thr_valid qload_newset qload_data[0:255]}
    thr         {thr_valid thr_query[0:3] thr_value[0:23]}
    clocks      {rst_n clk ring_clk ring_rst_n}
    score       {score_valid score_marker score_slot score_query[0:3] score_value[0:23]
                 score_id[0:23] score_credit}
    ctl         {ctl_restart ctl_ready}
    ring        {ring_in_valid ring_in_data[0:15] ring_out_valid ring_out_data[0:15]}
    scan        {scan_en scan_in[0:9] scan_out[0:9]}
    fill_bank1  {fill_data[128:255]}
}

#---- Taps ----
set tap_master    TAPCELL_ASAP7_75t_L
set tap_distance  25
# Row pieces narrower than this beside a macro get no tap, so none are kept.
set row_min_width 14.0

#---- Power grid ----
# The M6 straps are the lane's supply pins. VSS lies midway between VDD
# straps, and the pattern is symmetric about the lane's middle, so a lane
# turned MX in the cluster offers its straps at the same offsets.
set grid_rail_width    0.018
set grid_m5_width      0.12
set grid_m5_pitch      5.4
set grid_m5_offset     1.2
set grid_m6_width      0.288
set grid_m6_pitch      5.4

#---- Scan ----
set scan_swap         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains       {clk {0 1 2 3 4 5 6 7 8} ring_clk {9}}
set scan_max_length   1000
set sync_first_stage  {^(.*)\.capture(\[\d+\])?$}
set sync_last_stage   {\1.settle\2}
set scan_out_buffer   BUFx2_ASAP7_75t_L

#---- Placement ----
set place_density     0.40
set place_seed        1
set free_density_max  0.60
set setup_margin      0
set density_watch     {{^g_bank\[\d\]\.u_bank\.(drop|bound_q)} {^u_ring_node\.}}
set density_window    10.0

#---- Clock tree ----
set memory_clock_pin  clk
set register_pattern  SDFH*
set tree_max_skew     30
set tree_max_slew     60

#---- Timing repair ----
set setup_margin_tree   20
set setup_margin_route  10
set setup_margin_routed 0
# Sign-off's own extraction read the lane's hold up to 5 ps worse than the
# flow's, and flat timing of the cluster takes 4 to 6 ps more inside a
# block.
set hold_margin         9

# The registers of the drop test and the threshold, and the register bank,
# which the later changes touch, are repaired against a larger uncertainty,
# so that they keep the specification's 100 ps of setup room. The extra
# 10 ps cover the difference between the flow's extraction and sign-off's.
set room_registers {
    {^g_bank\[\d\]\.u_bank\.(drop|bound_q|bound_base_q)}
    {^u_query_store\.threshold}
    {^u_regs\.}
}
set room_setup_uncertainty 140

#---- Routing ----
set route_adjustment    0.20
set route_critical_nets 10
# Decaps fill the wide gaps, which keeps the count of fill instances low.
# Signals route from M2 up, so their M1 shapes meet no wire.
set filler_masters      {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                         DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
