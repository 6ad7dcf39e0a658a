#==============================================================================
# picture.tcl
# Picture of a placed level for the documents
#==============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

#---- View ----
# Supply straps are drawn thin so that the placement shows through.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Instances that a document points out, such as the spare groups, are
# highlighted, a second set in the next colour, with the signal routes
# hidden so that the marks show on a routed layout.
if {[info exists ::env(PICTURE_MARK)]} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
}
foreach {variable group} {PICTURE_MARK 0 PICTURE_MARK_NEXT 1} {
    if {[info exists ::env($variable)]} {
        foreach name $::env($variable) {
            select -type Inst -name $name -highlight $group
        }
    }
}

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# A few marked cells are too small to see on the whole level, so the
# picture can take just the area around them, with 10 um to spare.
if {[info exists ::env(PICTURE_FIT_MARKS)]} {
    set boxes {}
    foreach variable {PICTURE_MARK PICTURE_MARK_NEXT} {
        foreach name [expr {[info exists ::env($variable)] ? $::env($variable) : {}}] {
            set box [[[ord::get_db_block] findInst $name] getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        error "picture: no marked cell to fit"
    }
    set margin [ord::microns_to_dbu 10]
    set left   [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin)}]
    set bottom [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin)}]
    set right  [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin)}]
    set top    [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin)}]
    set area [lmap value [list $left $bottom $right $top] { ord::dbu_to_microns $value }]
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
