#==============================================================================
# spares.tcl
# Spare cell groups: creation, ties and placement
#==============================================================================

#---- Free row spans ----
# A group takes one run of free sites in a row. Sites under a fixed cell, a
# macro, a placement blockage or another group are taken. Movable cells are
# not counted, because detailed placement moves them off the group.
proc spare_taken_boxes {block} {
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_span_free {boxes x_low y_low x_high y_high clearance} {
    foreach box $boxes {
        lassign $box bx_low by_low bx_high by_high
        if {$x_low < $bx_high + $clearance && $x_high > $bx_low - $clearance
            && $y_low < $by_high + $clearance && $y_high > $by_low - $clearance} {
            return 0
        }
    }
    return 1
}

# The free span nearest (x, y) in database units, searched row by row
# outwards and along each row in steps of one site. Returns {row x} or {}.
proc spare_find_span {block boxes x y width clearance reach} {
    set best {}
    set best_distance {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_low  [$box yMin]
        set row_high [$box yMax]
        set dy [expr {abs(($row_low + $row_high) / 2 - $y)}]
        if {$dy > $reach} continue
        if {$best_distance ne "" && $dy >= $best_distance} continue
        set site  [[$row getSite] getWidth]
        set start [$box xMin]
        set last  [expr {[$box xMax] - $width}]
        set centre [expr {$start + (($x - $width / 2 - $start) / $site) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            foreach side {1 -1} {
                set left [expr {$centre + $side * $step * $site}]
                if {$left < $start || $left > $last} continue
                if {![spare_span_free $boxes $left $row_low [expr {$left + $width}] $row_high $clearance]} continue
                set distance [expr {hypot($left + $width / 2 - $x, $dy)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best [list $row $left]
                    set best_distance $distance
                }
                break
            }
            if {$best ne "" && [lindex $best 0] eq $row} break
        }
    }
    return $best
}

#---- Group ----
# Creates one group at the free span nearest (x, y), ties every gate input
# to the group's tie cells and the flop's D low, and fixes its cells. The
# flop's clock joins the ungated core clock and its scan enable the scan
# enable net, so stitching takes it into the nearest chain. Returns the
# group's centre in um, or {} where no span was found.
proc spare_group {block name x y {clock_port ""}} {
    global spare_kinds spare_clearance spare_reach
    set library [$block getDataBase]
    set dbu [$block getDefUnits]

    set cells {}
    set width 0
    foreach {kind master_name count} $spare_kinds {
        set master [$library findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [expr {$count > 1 ? "${kind}_$index" : $kind}] $master
            incr width [$master getWidth]
        }
    }

    set boxes [spare_taken_boxes $block]
    set span [spare_find_span $block $boxes [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
        $width [expr {round($spare_clearance * $dbu)}] [expr {round($spare_reach * $dbu)}]]
    if {$span eq ""} {
        return {}
    }
    lassign $span row left
    set bottom [[$row getBBox] yMin]
    set orient [$row getOrient]

    set low  [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    if {$clock_port eq ""} {
        set clock_port $::spare_clock_port
    }
    set clock_net  [[$block findBTerm $clock_port] getNet]
    set scan_enable [$block findNet scan_en]

    set place $left
    set tied 0
    foreach {cell master} $cells {
        set inst [odb::dbInst_create $block $master ${name}_$cell]
        $inst setOrient $orient
        $inst setLocation $place $bottom
        $inst setPlacementStatus LOCKED
        incr place [$master getWidth]
        switch -glob -- $cell {
            tiehi {
                [$inst findITerm H] connect $high
                $inst setDoNotTouch 1
            }
            tielo {
                [$inst findITerm L] connect $low
                $inst setDoNotTouch 1
            }
            flop {
                [$inst findITerm D] connect $low
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    $iterm connect [expr {$tied % 2 ? $high : $low}]
                    incr tied
                }
                $inst setDoNotTouch 1
            }
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    set top [[$row getBBox] yMax]
    list [expr {($left + $width / 2.0) / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]
}
