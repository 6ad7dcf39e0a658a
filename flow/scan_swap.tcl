#==============================================================================
# scan_swap.tcl
# Flip-flops replaced by scan flops with scan_en on SE
#==============================================================================

source flow/setup.tcl

set library [$block getDataBase]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

#---- Swap ----
# The scan flop has two more pins than the flop it replaces, so each
# register is rebuilt under its own name with the same connections. SI stays
# open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set target ""
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* $name]} {
            set target [string map [list $plain $scan] $name]
        }
    }
    if {$target eq ""} continue

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set register [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$library findMaster $target] $register]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flip-flops replaced by scan flops"

#---- Leftovers ----
# Only the reset synchronizers may keep a flip-flop without scan.
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] && ![string match DFFASRHQN* $name]} {
        puts "scan_swap: $name [$inst getName] has no scan twin"
        incr plain
    }
}
if {$plain} {
    error "scan_swap: $plain flip-flops left without scan"
}

global_connect
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
