#==============================================================================
# cluster_settings.tcl
# Layout settings of the cluster top
#==============================================================================

#---- Design ----
set design_top        vse_cluster
set func_sdc          constraints/cluster_func.sdc
set lane_master       vse_lane
set macro_masters     {fakeram7_64x256 fakeram_256x64}
set signal_layers     M2-M7
set clock_layers      M4-M7
set top_signal_layer  M7
set top_supply_layer  M9

#---- Floorplan ----
# The outline follows from the lane's size. Lanes 1 to 3 stand side by side
# in the south arm, lane 0 in the northwest quarter, and the hub between
# them. The northeast quarter is left to the memory controller.
set floorplan_shape   L
set core_margin       1.08
set lane_west_margin  6.048
set lane_south_margin 5.13
set lane_north_margin 5.0
set lane_pitch        119.88
set lane0_offset      59.94
set hub_least_height  49.0
set channel_most      12.0
set lane_orient       {0 R0 1 MX 2 MX 3 MX}
set lane_instance_pattern {^u_lane(\d)$}

#---- Macros ----
# Query buffer on top of the result buffer at the west edge, pins east.
set sram_places       {fakeram7_64x256 top fakeram_256x64 below}
set sram_orient       MY
set sram_stack_gap    4.32
set macro_halo_pin_side 2.16
set macro_halo_other  1.08
set lane_halo         1.08
# Along a lane's pin edge some 700 nets turn into the hub, and global routes
# overflowed there with cells placed up to the plain halo. The wider strip
# is kept for their wires.
set lane_halo_pin_side 3.24

#---- Pins ----
# Fill pins sit on both notch edges next to the inner corner, the streams
# to the dispatcher on the west edge beside their buffers, and ring, clocks,
# resets and scan on the south edge.
set pin_pitch         0.192
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge   M4
set pin_corner_gap    2.0
# The router takes the notch for a wide obstruction, so a pin that touches
# the notch edge shorts to it, and M4 and M5 keep 72 nm from wide metal.
# Notch pins end two track pitches inside the edge.
set notch_pin_inset   0.096
set pin_groups {
    notch_south {fill_tvalid fill_tready fill_tlast fill_tdest[0:1] fill_tuser fill_tdata[0:127]}
    notch_west  {fill_tdata[128:255]}
    west_query  {query_tvalid query_tready query_tlast query_tuser query_tdata[0:127]}
    west_result {result_tvalid result_tready result_tlast result_tdata[0:63]}
    south       {ring_clk ring_rst_n ring_in_valid ring_in_data[0:15] ring_out_valid ring_out_data[0:15]
                 clk rst_n scan_en scan_in[0:39] scan_out[0:39]}
}
# Every net of a south pin crosses the south arm on M7, the one layer free
# over the lanes, so the row is spread over lanes 1 and 2.
set south_pin_start   20.0
set south_pin_pitch   1.92

#---- Taps ----
set tap_master    TAPCELL_ASAP7_75t_L
set tap_distance  25
# No rows within the lanes' pin-side halo, so no tap stands under it.
set tap_halo_y    $lane_halo_pin_side
# Row pieces narrower than this beside a macro get no tap, so none are kept.
set row_min_width 14.0

#---- Power grid ----
# M6 straps share the lanes' phase so that the M8 straps can run midway
# between M6 straps everywhere, clear of the M6 to M7 vias. M9
# straps repeat every sixth of the lane pitch, so each lane meets them at
# the same offsets, and none stands on a lane's edge.
set grid_rail_width    0.018
set grid_m5_width      0.12
set grid_m5_pitch      5.4
set grid_m5_offset     1.2
set grid_m6_width      0.288
set grid_m6_pitch      5.4
# M7 straps, 0.544 um wide so that no M9-wide landing stands on M7 (M7.W.2,
# 640 nm at most), alternate between the nets every quarter of the M9 pitch,
# on the M9 VDD straps' phase. They are the lanes' landings: each net every
# 9.99 um. At half that density, drop analysis of run 06 found up to 12 mV
# along the lanes' M6 straps between landings, and the west strip beside the
# SRAMs fed from 20 um east.
set grid_m7_width      0.544
set grid_m7_pitch      9.99
# M8 and M9 carry only supply. At 0.4 ohm a square, 1.6 um M9 straps fed at
# points dropped 3.6% (VDD) in run 06. M9 straps of 4 um cut the resistance
# along them by 2.5. M8 takes its LEF's widest strap, 2 um, and alternates
# between the nets every 5.4 um, which halves the path from the M9 straps
# without a bump across to the M7 straps.
set grid_m8_width      2.0
set grid_m8_pitch      10.8
set grid_m9_width      4.0
set grid_m9_pitch      19.98
set grid_m9_offset     4.995
set grid_cut_pitch     0.114
# The router's default V6 arrays stand 34 nm apart, and the deck wants 45:
# cuts 0.17 um apart along M6 and 0.08 um across, twelve to a crossing.
set grid_v6_cut_pitch  {0.17 0.08}
set grid_layer_rc      {M8 8.4e-3 M9 8.9e-3}

#---- Scan ----
set scan_swap         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_max_length   1000
set scan_segment_most 100
set sync_first_stage  {^(.*)\.capture(\[\d+\])?$}
set sync_last_stage   {\1.settle\2}
set scan_out_buffer   BUFx2_ASAP7_75t_L

#---- Placement ----
set place_density     0.60
set place_seed        1
set setup_margin      0

#---- Clock tree ----
set memory_clock_pin  clk
set register_pattern  SDFH*
set tree_max_skew     30
set tree_max_slew     60

#---- Timing repair ----
set setup_margin_tree   20
set setup_margin_route  10
set setup_margin_routed 0
# Sign-off's own extraction read hold on the cluster's long clock nets up to
# 14 ps worse than the flow's (1% of the ends by 10 ps or more).
set hold_margin         15

#---- Routing ----
# Global routes overflowed by one track on some 20 edges along the lanes'
# pin edges, each with free tracks, and timing-driven routes drew the late
# nets through those edges. The reserve is halved, as the cluster uses 12%
# of its tracks, and nets are routed by congestion alone.
set route_adjustment    0.10
set route_critical_nets 0
# Decaps fill the wide gaps, which keeps the count of fill instances low.
# Signals route from M2 up, so their M1 shapes meet no wire.
set filler_masters      {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                         DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
