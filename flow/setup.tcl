#==============================================================================
# setup.tcl
# Libraries, design and timing for one layout stage
#==============================================================================

# A revision's level sits in a folder of its own (eco2/lane) and keeps the
# level's settings.
set level    [file tail $::env(LEVEL)]
set platform $::env(PLATFORM_DIR)
source flow/${level}_settings.tcl
# A speed grade's settings come after the level's and change some of them.
if {[info exists ::env(GRADE)]} {
    source flow/$::env(GRADE)_settings.tcl
}
set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

#---- Libraries ----
# Stages from the clock tree on repair setup at the slow corner and hold at
# the fast one in the same session, so they read both.
if {[info exists both_corners]} {
    define_corners ss ff
    foreach liberty $::env(LIBERTY) {
        read_liberty -corner ss $liberty
    }
    foreach liberty $::env(LIBERTY_FAST) {
        read_liberty -corner ff $liberty
    }
} else {
    foreach liberty $::env(LIBERTY) {
        read_liberty $liberty
    }
}
set_dont_use $::env(DONT_USE)

# Masters that only setup repair may choose, lifted around its calls
if {[info exists setup_only_masters]} {
    set_dont_use $setup_only_masters
}
proc with_setup_masters {body} {
    global setup_only_masters
    if {![info exists setup_only_masters]} {
        return [uplevel 1 $body]
    }
    unset_dont_use $setup_only_masters
    set_dont_use $::env(DONT_USE)
    set result [uplevel 1 $body]
    set_dont_use $setup_only_masters
    return $result
}

# Hold buffers that only hold repair may choose, where a grade names them
proc with_hold_masters {body} {
    global hold_masters
    if {![info exists hold_masters]} {
        return [uplevel 1 $body]
    }
    unset_dont_use $hold_masters
    set result [uplevel 1 $body]
    set_dont_use $hold_masters
    return $result
}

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

# Behind the clock tree the port budgets count from the registers' mean
# clock arrival, which the SDC finds as it is read. Stages there set
# clock_tree_built and read the SDC again once their wires have parasitics,
# as sign-off reads it after extraction.
proc read_constraints {} {
    global func_sdc
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
}
if {[info exists clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# Repair sees the room registers with the larger uncertainty. Uncertainty
# on a clock pin takes the place of the clock's own, and it stays through a
# later read of the constraints.
proc reserve_room {} {
    global room_registers room_setup_uncertainty
    if {![info exists room_registers]} {
        return
    }
    set clock_pins {}
    foreach register [all_registers -edge_triggered -cells] {
        set name [get_full_name $register]
        foreach pattern $room_registers {
            if {[regexp $pattern $name]} {
                foreach pin [get_pins -of_objects $register] {
                    if {[get_property $pin lib_pin_name] eq "CLK"} {
                        lappend clock_pins $pin
                    }
                }
                break
            }
        }
    }
    set_clock_uncertainty -setup $room_setup_uncertainty $clock_pins
    puts "room: [llength $clock_pins] registers repaired against $room_setup_uncertainty ps"
}

# Hold into the memories is repaired against a larger uncertainty on their
# clock pins, where a grade asks for it. It stays through a later read of
# the constraints, as the room's does.
proc reserve_memory_hold {} {
    global memory_hold_uncertainty macro_masters memory_clock_pin
    if {![info exists memory_hold_uncertainty]} {
        return
    }
    set clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $macro_masters} {
            lappend clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $memory_clock_pin"]
        }
    }
    set_clock_uncertainty -hold $memory_hold_uncertainty $clock_pins
    puts "memory hold: [llength $clock_pins] clock pins repaired against $memory_hold_uncertainty ps"
}

# Registers that capture from the level's inputs on the core clock are
# repaired against a larger setup uncertainty, where a grade asks for it.
# Scan inputs are left out, as their setup is false at the core clock, and
# ring inputs, whose clock has a larger uncertainty of its own.
proc reserve_port_paths {} {
    global port_setup_uncertainty
    if {![info exists port_setup_uncertainty]} {
        return
    }
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {![regexp {^(scan_|ring_|clk$|rst_n$)} $name]} {
            lappend inputs $port
        }
    }
    set clock_pins {}
    foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
        if {[catch {get_cells -of_objects $endpoint} register]} {
            continue
        }
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend clock_pins $pin
            }
        }
    }
    set clock_pins [lsort -unique $clock_pins]
    set_clock_uncertainty -setup $port_setup_uncertainty $clock_pins
    puts "port paths: [llength $clock_pins] registers repaired against $port_setup_uncertainty ps"
}

# Timing reads the extracted wires from a SPEF file written beside the stage's
# checkpoint.
proc time_extracted {} {
    global platform
    set spef [file rootname $::env(STAGE_OUT)].timing.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef  $spef
    read_constraints
}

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

# Repair on placed and globally routed wires aims at what the routed design
# gives.
forecast_extraction $platform/rcx_patterns.rules

# Layer ranges need the tracks, which the floorplan stage makes.
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
