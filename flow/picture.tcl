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
# highlighted.
if {[info exists ::env(PICTURE_MARK)]} {
    select -type Inst -name $::env(PICTURE_MARK) -highlight 0
}

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
