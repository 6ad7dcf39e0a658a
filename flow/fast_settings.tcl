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

#---- Memory inputs ----
# The SRAMs' typical-only views ask 50 ps of hold at every corner, and the
# closest hold margin of release 1.0 was such an input (+7.7 ps at sign-off).
# Hold repair treats their clock pins with 20 ps of uncertainty in place of
# 8, so each input keeps about 12 ps more than the other ends. Their setup
# slack is several hundred ps, which pays for the buffers.
set memory_hold_uncertainty 20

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
