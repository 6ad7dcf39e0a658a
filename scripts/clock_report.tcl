#==============================================================================
# clock_report.tcl
# Clock latency and skew across the lane boundary
#==============================================================================

# Sourced by flat_timing.tcl after the timing, which provides blocks,
# block_of, clock_latency, note, fail and the session's corner. Latency is
# taken at a register's clock pin, midway between its early and late
# arrival, as the port budgets take it.

#---- Register latency ----
set memories {}
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell is_memory]} {
        dict set memories [get_full_name $cell] 1
    }
}

set latency  {}
set clock_of {}
set unmeasured {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name     [get_full_name $pin]
        set instance [string range $name 0 [string last / $name]-1]
        if {[dict exists $memories $instance]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) > 1e6 || abs($late) > 1e6} {
            lappend unmeasured $name
            continue
        }
        dict set latency  $instance [expr {($early + $late) / 2.0}]
        dict set clock_of $instance $clock_name
    }
}
if {[llength $unmeasured]} {
    fail "[llength $unmeasured] register clock pins without a rising clock arrival: [lrange $unmeasured 0 4]"
}

#---- Lane boundary ----
# Each lane port path joins a register on one side to a register on the
# other. The session's own check picks the worst path into every endpoint.
set check [expr {$corner eq "ss" ? "max" : "min"}]
set clock_ports [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set port_pins {}
foreach block $blocks {
    foreach pin [get_pins $block/*] {
        if {[get_property $pin name] in $clock_ports} continue
        lappend port_pins $pin
    }
}
set pairs {}
if {[llength $port_pins]} {
    foreach path_end [find_timing_paths -path_delay $check -through $port_pins \
                          -group_path_count 10000000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        set start [string range $start 0 [string last / $start]-1]
        set end   [string range $end 0 [string last / $end]-1]
        if {![dict exists $latency $start] || ![dict exists $latency $end]} continue
        set inward [expr {[block_of $end] ne ""}]
        set outward [expr {[block_of $start] ne ""}]
        lappend pairs [list $start $end $inward $outward]
    }
}
if {![llength $pairs]} {
    fail "no register pair found across the lane boundary"
}

#---- Register groups ----
# Latencies of each clock's registers, at the top and in each lane
set groups {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    dict set groups $clock_name cluster {}
    foreach block $blocks {
        dict set groups $clock_name $block {}
    }
}
dict for {instance time} $latency {
    set block [block_of $instance]
    set group [expr {$block eq "" ? "cluster" : $block}]
    dict set groups [dict get $clock_of $instance] $group \
        [linsert [dict get $groups [dict get $clock_of $instance] $group] end $time]
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

#---- Port reference ----
# The register that the constraints took for each clock's port budgets, and
# the mean latency of each group of registers against the cluster's own
note ""
note "Port reference and mean register latency against the cluster's own (ps)"
note [format "%-9s %-56s %7s %9s %9s" Clock Registers Count Mean Offset]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set own [dict get $groups $clock_name cluster]
    if {![llength $own]} {
        fail "$clock_name reaches no register of the cluster's own"
        continue
    }
    set own_mean [mean_of $own]
    set nearest ""
    dict for {instance time} $latency {
        if {[dict get $clock_of $instance] ne $clock_name || [block_of $instance] ne ""} continue
        if {$nearest eq "" || abs($time - $own_mean) < $nearest} {
            set nearest [expr {abs($time - $own_mean)}]
            set nearest_name $instance
        }
    }
    set references [array names ::clock_arrival::chosen $clock_name,*]
    if {[llength $references] != 1} {
        fail "$clock_name has [llength $references] port references, not one"
    }
    foreach key $references {
        set pin $::clock_arrival::chosen($key)
        set name [get_full_name $pin]
        if {[block_of $name] ne "" || [get_property [lindex [get_cells -of_objects $pin] 0] is_memory]} {
            fail "port reference of $clock_name is no register of the cluster's own: $name"
        }
        set time [clock_latency $pin]
        note [format "%-9s %-56s %7d %9.1f %+9.1f" $clock_name "reference $name" 1 $time [expr {$time - $own_mean}]]

        # The constraints and this report must agree on the registers that
        # the mean covers. The tolerance covers rounding only.
        if {abs($time - $own_mean) > $nearest + 0.01} {
            fail [format "port reference of %s lies %.2f ps from the mean of the cluster's own registers, %s %.2f ps" \
                $clock_name [expr {abs($time - $own_mean)}] $nearest_name $nearest]
        }
    }
    note [format "%-9s %-56s %7d %9.1f %+9.1f" $clock_name "cluster's own registers" [llength $own] $own_mean 0.0]
    foreach block $blocks {
        set values [dict get $groups $clock_name $block]
        if {![llength $values]} {
            note [format "%-9s %-56s %7d %9s %9s" $clock_name "$block registers" 0 - -]
            continue
        }
        set block_mean [mean_of $values]
        note [format "%-9s %-56s %7d %9.1f %+9.1f" $clock_name "$block registers" [llength $values] \
            $block_mean [expr {$block_mean - $own_mean}]]
    }
}

#---- Table ----
proc spread_line {clock label values} {
    if {![llength $values]} {
        note [format "%-9s %-36s %7d %9s %9s %9s" $clock $label 0 - - -]
        return 0
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    note [format "%-9s %-36s %7d %9.1f %9.1f %9.1f" $clock $label [llength $values] $low $high $mean]
    return 1
}

note ""
note "Clock latency at register clock pins, and skew of lane port paths (ps, $check paths)"
note [format "%-9s %-36s %7s %9s %9s %9s" Clock Registers Count Min Max Mean]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    spread_line $clock_name "cluster registers" [dict get $groups $clock_name cluster]
    set lane_all {}
    foreach block $blocks {
        spread_line $clock_name "$block registers" [dict get $groups $clock_name $block]
        lappend lane_all {*}[dict get $groups $clock_name $block]
    }
    if {![spread_line $clock_name "all lane registers" $lane_all]} {
        fail "$clock_name reaches no lane register"
    }

    # Arrival at the first cells behind each lane's clock pin
    set source [get_full_name [get_property $clock sources]]
    foreach block $blocks {
        set arrivals {}
        foreach load [get_pins -of_objects [get_nets $block/$source]] {
            if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
            lappend arrivals [clock_latency $load]
        }
        spread_line $clock_name "$block clock pin, first cells" $arrivals
    }

    # Registers on either side of the lane ports, and the capture latency
    # less the launch latency of each pair
    set lane_side {}
    set cluster_side {}
    set into {}
    set out_of {}
    foreach pair $pairs {
        lassign $pair start end inward outward
        if {[dict get $clock_of $end] ne $clock_name} continue
        set skew [expr {[dict get $latency $end] - [dict get $latency $start]}]
        if {$inward} {
            dict set lane_side $end [dict get $latency $end]
            if {!$outward} {
                dict set cluster_side $start [dict get $latency $start]
            }
            lappend into $skew
        }
        if {$outward} {
            dict set lane_side $start [dict get $latency $start]
            if {!$inward} {
                dict set cluster_side $end [dict get $latency $end]
            }
            lappend out_of $skew
        }
    }
    spread_line $clock_name "lane port registers" [dict values $lane_side]
    spread_line $clock_name "cluster registers at lane ports" [dict values $cluster_side]
    spread_line $clock_name "skew of paths into lanes" $into
    spread_line $clock_name "skew of paths out of lanes" $out_of
}
