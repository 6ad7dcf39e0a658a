#==============================================================================
# detail_place.tcl
# Port buffers, electrical repair, legal placement and setup repair
#==============================================================================

source flow/setup.tcl

#---- Electrical repair ----
# scan_en gets its buffer tree here, from the fanout limit of the SDC.
estimate_parasitics -placement
buffer_ports
repair_design

#---- Legalize ----
detailed_placement
estimate_parasitics -placement

#---- Setup repair ----
with_setup_masters {
    repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
