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
