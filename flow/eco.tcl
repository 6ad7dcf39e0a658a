#==============================================================================
# eco.tcl
# Functional ECO on a routed lane database
#==============================================================================

# A revision's folder is build/ecoN/lane, and it keeps the lane's settings.
set ::env(LEVEL) [file tail $::env(LEVEL)]
set both_corners     1
set clock_tree_built 1
source flow/setup.tcl
source flow/scan_procs.tcl

set stem    [file rootname $::env(STAGE_OUT)]
set reports [file dirname $::env(STAGE_REPORT)]
set library [$block getDataBase]
set dbu     [$block getDbUnitsPerMicron]

#==============================================================================
# Procedures
#==============================================================================

#---- Cells and pins ----
proc logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend cells $inst
        }
    }
    return $cells
}

# Net of every signal pin of the logic cells, by instance and pin
proc pin_nets {block} {
    set nets [dict create]
    foreach inst [logic_cells $block] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $nets
}

# Nets that gained or lost a pin since the snapshot
proc changed_nets {block before} {
    set after [pin_nets $block]
    set changed [dict create]
    dict for {pin net} $after {
        if {![dict exists $before $pin] || [dict get $before $pin] ne $net} {
            dict set changed $net 1
            if {[dict exists $before $pin]} {
                dict set changed [dict get $before $pin] 1
            }
        }
    }
    dict for {pin net} $before {
        if {![dict exists $after $pin]} {
            dict set changed $net 1
        }
    }
    dict unset changed ""
    dict keys $changed
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc sta_pin {inst pin} {
    get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
}

#---- Clock source ----
# Port or clock gate behind a clock net, through the tree's buffers, and the
# inversions on the way.
proc clock_source {net} {
    global sources
    set key [$net getName]
    if {[info exists sources($key)]} {
        return $sources($key)
    }
    set result {none {} 0}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list port [$bterm getName] 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set result [list gate [$driver getName] 0]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lassign [clock_source [[$driver findITerm A] getNet]] kind name parity
            if {[regexp {^(INV|CKINV)} $master]} {
                set parity [expr {1 - $parity}]
            }
            set result [list $kind $name $parity]
        }
    }
    set sources($key) $result
    return $result
}

#---- Placement ----
# Cells that pull a new cell: every other cell on its nets, or only the
# driver on nets of more than eight pins.
proc pulls {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pins [$net getITerms]
        set wide [expr {[llength $pins] > 8}]
        foreach pin $pins {
            if {[$pin getInst] ne $inst && (!$wide || [$pin isOutputSignal])} {
                lappend result [$pin getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend result [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $result
}

# Start cells are locked where they stand, so only the new cells move.
proc lock_start_cells {block start_cells} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}

proc place_new_cells {block start_cells} {
    set locked [lock_start_cells $block $start_cells]
    detailed_placement
    unlock $locked
    check_placement -verbose
}

#---- Wires ----
proc clear_wires {block names} {
    set cleared 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# Global routes of the nets whose pins changed since the snapshot
proc route_changes {block before} {
    global reports
    set changed [changed_nets $block $before]
    set cleared [clear_wires $block $changed]
    puts "eco: [llength $changed] nets changed pins, the wires of $cleared cleared"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    return $changed
}

# The router can stop on a pin without access (DRT-1231) on a net that the
# ECO did not touch. The wires of the nets that its messages name are
# cleared and the route is run again.
proc route_details {block routing} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$routing -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set names {}
        foreach line [split $output \n] {
            if {![string match *DRT-1231* $line]} continue
            foreach word [regexp -all -inline {[^\s,;:()'"]+} $line] {
                if {[$block findNet $word] ne "NULL"} {
                    lappend names $word
                }
            }
        }
        if {$attempt > 2 || ![llength $names]} {
            error $message
        }
        set names [lsort -unique $names]
        puts "eco: DRT-1231 on [llength $names] nets, their wires cleared: $names"
        clear_wires $block $names
    }
}

#---- Timing of the new paths ----
# Endpoints among the given ones that miss a margin, setup at the slow corner
# and hold at the fast one.
proc misses {endpoints kind margin} {
    set wanted [dict create]
    foreach pin $endpoints {
        dict set wanted $pin 1
    }
    set scene [expr {$kind eq "max" ? "ss" : "ff"}]
    set result {}
    foreach path [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[dict exists $wanted [get_full_name $pin]]} {
            lappend result $pin
        }
    }
    return $result
}

# One round of repair on the new paths. Start cells and nets are dont_touch
# and the cells locked, so setup repair only sizes new cells and buffers new
# nets, and hold buffers go only in front of new endpoints.
proc repair_new_paths {block start_cells start_nets setup_ends hold_ends} {
    global eco_prefix setup_margin_route hold_buffer
    set before [pin_nets $block]
    global_route -start_incremental
    foreach pin $hold_ends {
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
            -buffer_name ${eco_prefix}hold -net_name ${eco_prefix}hold_net
    }
    set locked [lock_start_cells $block $start_cells]
    set held {}
    foreach object [concat $locked [lmap name $start_nets { $block findNet $name }]] {
        if {$object ne "NULL" && ![$object isDoNotTouch]} {
            lappend held $object
        }
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    if {[llength $setup_ends]} {
        repair_timing -setup -setup_margin $setup_margin_route -sequence {size buffer} -skip_last_gasp
    }
    foreach object $held {
        $object setDoNotTouch 0
    }
    unlock $locked
    place_new_cells $block $start_cells
    global_connect
    route_changes $block $before
}

#==============================================================================
# Start
#==============================================================================

# Start cells, places and connections, against which the changes are
# counted
set start_cells [dict create]
foreach inst [logic_cells $block] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_pins [pin_nets $block]
set start_nets [lmap net [$block getNets] { $net getName }]

# Fill is laid again at the end, and takes the same names where the gaps
# are unchanged.
remove_fillers
global_route -start_incremental

#==============================================================================
# Edits
#==============================================================================

source $::env(ECO_EDITS)
global_connect

set new_cells {}
foreach inst [logic_cells $block] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
set new_flops [lmap flop $eco_flops { $block findInst [lindex $flop 0] }]
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops"

#==============================================================================
# Placement
#==============================================================================

# Each new cell starts at the mean place of the cells that pull it, the new
# ones at their place of the round before.
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_cells {
    set name [$inst getName]
    set pulled($name) [pulls $inst]
    set place($name) $middle
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $new_cells {
        set name [$inst getName]
        set points {}
        foreach pull $pulled($name) {
            if {[llength $pull] == 2} {
                lappend points $pull
            } elseif {[info exists place([$pull getName])]} {
                lappend points $place([$pull getName])
            } else {
                lappend points [centre $pull]
            }
        }
        if {[llength $points]} {
            set place($name) [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                                   [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
        }
    }
}
foreach inst $new_cells {
    lassign $place([$inst getName]) x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
place_new_cells $block $start_cells

#==============================================================================
# Clock leaves, scan enable and scan chains
#==============================================================================

#---- Clock leaf and scan enable ----
# A new flop takes the clock leaf net and the scan enable net of a near
# start flop on the same clock source, so the tree gains no buffer. Among
# the flops within 5 um of the nearest, the leaf that has taken the fewest
# new flops is chosen, which keeps the added load on any one leaf small. No
# leaf takes more than two, or more loads than the constraints' fanout limit
# of 32, and farther flops are tried when the near ones' leaves are full.
set leaf_reach   [expr {5 * $dbu}]
set leaf_most    2
set fanout_most  32

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}
set start_flops {}
foreach inst [$block getInsts] {
    if {[string match $register_pattern [[$inst getMaster] getName]] && [dict exists $start_cells [$inst getName]]} {
        lappend start_flops [list $inst [centre $inst] [clock_source [[$inst findITerm CLK] getNet]]]
    }
}
set leaf_loads [dict create]
foreach flop $eco_flops {
    lassign $flop name kind source parity
    set inst [$block findInst $name]
    set here [centre $inst]
    set candidates {}
    foreach candidate $start_flops {
        lassign $candidate other there other_source
        if {$other_source eq [list $kind $source $parity]} {
            lappend candidates [list [distance $here $there] $other]
        }
    }
    if {![llength $candidates]} {
        error "eco: no start flop is clocked from $kind $source for $name"
    }
    set candidates [lsort -integer -index 0 $candidates]
    set reach [expr {[lindex $candidates 0 0] + $leaf_reach}]
    set chosen ""
    foreach candidate $candidates {
        lassign $candidate gap other
        if {$gap > $reach && $chosen ne ""} break
        set leaf [[[$other findITerm CLK] getNet] getName]
        set taken [expr {[dict exists $leaf_loads $leaf] ? [dict get $leaf_loads $leaf] : 0}]
        if {$taken >= $leaf_most} continue
        if {[load_count [[$other findITerm CLK] getNet]] >= $fanout_most} continue
        if {$chosen eq "" || $taken < $chosen_taken} {
            set chosen $other
            set chosen_taken $taken
            set chosen_gap $gap
        }
    }
    if {$chosen eq ""} {
        error "eco: every clock leaf near $name has taken $leaf_most new flops"
    }
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$chosen findITerm $pin] getNet]
    }
    dict incr leaf_loads [[[$chosen findITerm CLK] getNet] getName]
    puts [format "eco: %s clocked from %s, %.1f um away" $name [[[$chosen findITerm CLK] getNet] getName] \
              [expr {double($chosen_gap) / $dbu}]]
}

#---- Scan chains ----
# A new flop joins the chain of the nearest flop of its clock domain, right
# after it. A synchronizer's first stage is never taken, so that no flop
# comes between a synchronizer's stages.
set chains [dict create]
set chain_of [dict create]
set source [open $::env(ECO_START_CHAINS)]
foreach line [split [read $source] \n] {
    if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name]} continue
    dict lappend chains $chain $name
    dict set chain_of $name $chain
}
close $source

set shift_ends {}
foreach inst $new_flops {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set here [centre $inst]
    set anchor ""
    set best Inf
    dict for {name chain} $chain_of {
        set other [$block findInst $name]
        if {$other eq "NULL" || [regexp $sync_first_stage [register_name $other]]} continue
        if {[clock_root [[$other findITerm CLK] getNet]] ne $root} continue
        set gap [distance $here [centre $other]]
        if {$gap < $best} {
            set best $gap
            set anchor $name
        }
    }
    if {$anchor eq ""} {
        error "eco: no chain flop on clock $root for [$inst getName]"
    }

    set chain [dict get $chain_of $anchor]
    set order [dict get $chains $chain]
    set index [lsearch -exact $order $anchor]
    if {$index == [llength $order] - 1} {
        set next_pin [[$block findInst scan_out_buffer_$chain] findITerm A]
    } else {
        set next_pin [[$block findInst [lindex $order $index+1]] findITerm SI]
        lappend shift_ends [sta_pin [$next_pin getInst] SI]
    }
    set shift_net [$next_pin getNet]
    [$inst findITerm SI] connect $shift_net
    $next_pin disconnect
    $next_pin connect [output_net $block [$inst findITerm QN]]

    set order [linsert $order $index+1 [$inst getName]]
    if {[llength $order] > $scan_max_length} {
        error "eco: chain $chain would hold [llength $order] flops, over $scan_max_length"
    }
    dict set chains $chain $order
    dict set chain_of [$inst getName] $chain
    puts "eco: [$inst getName] joins chain $chain after $anchor"
}

set chain_report [open $reports/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    foreach name [dict get $chains $chain] {
        puts $chain_report "$chain $name"
    }
}
close $chain_report

#==============================================================================
# Routing and timing of the new paths
#==============================================================================

#---- Endpoints of the new paths ----
set new_ends $shift_ends
foreach inst $new_flops {
    lappend new_ends [sta_pin $inst D] [sta_pin $inst SI]
}
foreach name $eco_changed {
    lappend new_ends [sta_pin [$block findInst $name] D]
}

#---- Global routes ----
route_changes $block $start_pins

#---- Repair on global routes ----
# Hold buffers are the flow's own, as hold repair chose them in the base.
set hold_buffer BUFx2_ASAP7_75t_L
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    read_constraints
    set setup_ends [misses $new_ends max $setup_margin_route]
    set hold_ends  [misses $new_ends min $hold_margin]
    puts "eco: global routes, round $round: [llength $setup_ends] new endpoints under the setup margin,\
          [llength $hold_ends] under the hold margin"
    if {![llength $setup_ends] && ![llength $hold_ends]} break
    repair_new_paths $block $start_cells $start_nets $setup_ends $hold_ends
}

#---- Detailed routes ----
set routing [list -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64]
route_details $block $routing

#---- Repair on extracted wires ----
for {set round 1} {$round <= 2} {incr round} {
    time_extracted
    set setup_ends [misses $new_ends max $setup_margin_routed]
    set hold_ends  [misses $new_ends min $hold_margin]
    puts "eco: extracted wires, round $round: [llength $setup_ends] new endpoints under the setup margin,\
          [llength $hold_ends] under the hold margin"
    if {![llength $setup_ends] && ![llength $hold_ends]} break
    repair_new_paths $block $start_cells $start_nets $setup_ends $hold_ends
    route_details $block $routing
}
report_worst_slack -max
report_worst_slack -min
report_tns

#==============================================================================
# Fill and final views
#==============================================================================

filler_placement $filler_masters
global_connect
check_placement -verbose

#---- Write ----
# Extraction drops the router's patches, so the layout is written first.
write_db      $::env(STAGE_OUT)
write_def     $stem.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $stem.v

#---- Router check ----
check_routes $reports/final_drc.rpt

#---- Parasitics ----
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef  $stem.spef
read_constraints

#---- Changes against the start ----
set added   0
set moved   0
set resized 0
set present [dict create]
foreach inst [logic_cells $block] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
set removed 0
foreach name [dict keys $start_cells] {
    if {![dict exists $present $name]} {
        incr removed
    }
}
set rerouted [llength [changed_nets $block $start_pins]]
set limit [expr {[dict size $start_cells] / 100}]
set changes [format "eco: start cells %d, added %d, moved %d, resized %d, removed %d, nets rerouted %d, limit %d" \
                 [dict size $start_cells] $added $moved $resized $removed $rerouted $limit]
puts $changes
if {$added + $moved + $resized > $limit} {
    error "eco: $added added, $moved moved and $resized resized cells exceed the limit of $limit"
}

#---- Report ----
source flow/report_procs.tcl
set report [open $::env(STAGE_REPORT) w]
puts $report $changes
puts $report [format "eco: new endpoints under the margins: setup %d, hold %d" \
                  [llength [misses $new_ends max $setup_margin_routed]] [llength [misses $new_ends min $hold_margin]]]
report_slack_summary $report
report_size $report
close $report
report_clock_skew    -scenes ss -include_internal_latency >> $::env(STAGE_REPORT)
report_clock_skew    -scenes ff -include_internal_latency >> $::env(STAGE_REPORT)
report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $::env(STAGE_REPORT)
report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $::env(STAGE_REPORT)
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1 >> $::env(STAGE_REPORT)
report_checks -path_delay min -scenes ff -fields {slew capacitance fanout} -digits 1 >> $::env(STAGE_REPORT)
