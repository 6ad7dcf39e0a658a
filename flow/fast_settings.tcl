#==============================================================================
# fast_settings.tcl
# Settings of the 1.1 GHz grade over those of a level
#==============================================================================

#---- Design ----
set func_sdc constraints/${level}_fast_func.sdc

#---- Threshold voltage ----
# LVT stays the base. Setup repair alone may swap a cell to its SLVT twin
# or choose SLVT buffers, so SLVT stands only on paths that need it; the
# tree, electrical repair and hold repair keep to LVT.
set setup_only_masters {*_ASAP7_75t_SL}

#---- Room ----
# The grade carries both changes already, so no registers are repaired
# against the room that the base kept for them.
unset -nocomplain room_registers

#---- Clock tree ----
# Each SRAM's clock pin is moved about 40 ps (FF) ahead of its drivers, which
# meets the SRAM's 50 ps hold without padding, and the chains are ordered
# again by clock leaf, so that most scan hops join flops of one leaf.
set memory_clock_lead   40
set memory_leaf_masters {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set scan_order_by_leaf 1
# The cluster's tree sets each lane's clock pin so that the lane's registers
# meet the cluster's own, from their mean latency in the routed lane.
if {$level eq "cluster"} {
    set lane_balance_clock    clk
    set lane_balance_masters  {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    set lane_balance_wire_layer M6
    set lane_register_latency build/[file dirname $::env(LEVEL)]/lane/reports/register_latency.txt
}

#---- Hold repair ----
# The guard band is the largest amount by which the flow's extraction read
# hold above sign-off's at any end within 60 ps of its aim, with what the
# flat check takes off, rounded up, over release 1.1's layouts and the
# recovered ones. Only hold repair may use the library's hold buffers.
set hold_margin  [expr {$level eq "cluster" ? 10 : 6}]
set hold_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

#---- Electrical repair ----
# With fewer hold buffers behind the ports, a port can drive a long wire
# alone: a ring input of the cluster reached a 0.30 ns slew at sign-off. The
# globally routed wires get electrical repair too.
set design_repair_on_routes 1

#---- Fill ----
# A gap beside an SLVT cell takes a filler of the same implant.
foreach master $filler_masters {
    lappend filler_masters [regsub {_L$} $master _SL]
}

#---- Port paths ----
# Without a margin the cluster's handshake from result_tready met by 6 ps in
# the flow, and the flat check, which counts the port budgets from the mean
# of every register, the lanes' included, read -0.5 ps. Repair treats the
# registers behind the cluster's inputs with 15 ps more setup uncertainty,
# which hold repair may not spend either.
if {$level eq "cluster"} {
    set port_setup_uncertainty 45
}

#---- Outline ----
if {$level eq "cluster"} {
    set notch_at_half 1
}

#---- Spare cells ----
# Each group holds the gates that the lane's ECOs used most, a flop and its
# own ties, all LVT. A grid of groups is fixed before global placement, and
# one group beside each control unit after it.
set spare_kinds {
    flop   SDFHx1_ASAP7_75t_L   1
    tiehi  TIEHIx1_ASAP7_75t_L  1
    tielo  TIELOx1_ASAP7_75t_L  1
    inv    INVx1_ASAP7_75t_L    3
    nand2  NAND2x1_ASAP7_75t_L  2
    nor2   NOR2x1_ASAP7_75t_L   2
    aoi22  AOI22x1_ASAP7_75t_L  1
    oai22  OAI22x1_ASAP7_75t_L  1
    xor2   XOR2x1_ASAP7_75t_L   1
    xnor2  XNOR2x1_ASAP7_75t_L  1
    buf    BUFx4f_ASAP7_75t_L   1
}
set spare_clock_port clk
# The ring node's group holds a flop of the ring clock's own domain.
set spare_unit_clocks {ring ring_clk}
set spare_clearance  0.54
set spare_unit_reach 30.0
if {$level eq "cluster"} {
    set spare_grid_pitch {26.0 26.0}
    set spare_units {
        ring     {^u_ring_node\.}
        regs     {^u_cluster_regs\.}
        topk     {^u_topk\.}
        results  {^u_result_writer\.}
    }
} else {
    set spare_grid_pitch {24.0 22.3}
    set spare_units {
        scheduler {^u_scheduler\.}
        drop0     {^g_bank\[0\]\.u_bank\.(drop|bound_q)}
        drop1     {^g_bank\[1\]\.u_bank\.(drop|bound_q)}
        regs      {^u_regs\.}
        ring      {^u_ring_node\.}
    }
}
