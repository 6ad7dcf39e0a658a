#==============================================================================
# setup.tcl
# Libraries, design and timing for one layout stage
#==============================================================================

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/${level}_settings.tcl
set_thread_count $::env(THREADS)

#---- Libraries ----
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
set_dont_use $::env(DONT_USE)

#---- Design ----
# The first stage reads the netlist, and later ones continue from a checkpoint.
if {[string match *.odb $::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design $design_top
}
set block [ord::get_db_block]

#---- Timing ----
# Layout leaves the scan enable free, so that shift paths get hold repair.
set scan_enable_free 1

# Timing views of a level are written without the boundary driving cells.
if {[info exists ::env(TIMING_VIEW)]} {
    set timing_view_corner $::env(TIMING_VIEW)
}
read_sdc $func_sdc

#---- Wires ----
# Clock wires are estimated on M5, where the tree will run, in place of the
# platform's clock value.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The platform's wire values stop at M7, so M8 and M9 take the resistance
# of the extraction rules.
if {[info exists grid_layer_rc]} {
    foreach {layer resistance} $grid_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

# Layer ranges need the tracks, which the floorplan stage makes.
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
