source flow/setup.tcl
read_db $::env(ECO_DB)
source eco/timing.tcl
read_parasitics $::env(ECO_SPEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

# FREE AREA
# Row area not taken by a cell other than fill, in 1 um bins, summed over a square of twice the radius around
# each pin. Macros sit outside the rows and are left out on both sides.
set radius [expr {$::env(FREE_RADIUS_UM) * $dbu}]
set bin $dbu
set columns [expr {[[$block getDieArea] xMax] / $bin + 1}]
set lines [expr {[[$block getDieArea] yMax] / $bin + 1}]
array set free {}
proc add_box {x0 y0 x1 y1 sign} {
    global free bin
    for {set i [expr {$x0 / $bin}]} {$i <= ($x1 - 1) / $bin} {incr i} {
        set overlap_x [expr {min($x1, ($i + 1) * $bin) - max($x0, $i * $bin)}]
        for {set j [expr {$y0 / $bin}]} {$j <= ($y1 - 1) / $bin} {incr j} {
            set overlap_y [expr {min($y1, ($j + 1) * $bin) - max($y0, $j * $bin)}]
            if {![info exists free($i,$j)]} {
                set free($i,$j) 0.0
            }
            set free($i,$j) [expr {$free($i,$j) + $sign * double($overlap_x) * $overlap_y}]
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] -1
}
array set summed {}
for {set i 0} {$i <= $columns} {incr i} {
    for {set j 0} {$j <= $lines} {incr j} {
        set own [expr {[info exists free($i,$j)] ? $free($i,$j) : 0.0}]
        set left [expr {$i > 0 ? $summed([expr {$i - 1}],$j) : 0.0}]
        set below [expr {$j > 0 ? $summed($i,[expr {$j - 1}]) : 0.0}]
        set corner [expr {$i > 0 && $j > 0 ? $summed([expr {$i - 1}],[expr {$j - 1}]) : 0.0}]
        set summed($i,$j) [expr {$own + $left + $below - $corner}]
    }
}
proc free_area {x y} {
    global summed radius bin columns lines dbu
    set i0 [expr {max(0, int(($x - $radius) / $bin))}]
    set j0 [expr {max(0, int(($y - $radius) / $bin))}]
    set i1 [expr {min($columns, int(($x + $radius) / $bin))}]
    set j1 [expr {min($lines, int(($y + $radius) / $bin))}]
    set total $summed($i1,$j1)
    if {$i0 > 0} {
        set total [expr {$total - $summed([expr {$i0 - 1}],$j1)}]
    }
    if {$j0 > 0} {
        set total [expr {$total - $summed($i1,[expr {$j0 - 1}])}]
    }
    if {$i0 > 0 && $j0 > 0} {
        set total [expr {$total + $summed([expr {$i0 - 1}],[expr {$j0 - 1}])}]
    }
    return [expr {$total / $dbu / $dbu}]
}

# Place of a timer's pin, on an instance or a port
proc pin_place {pin} {
    if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[$db_pin getInst] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports $name]
    }
    return $pin
}

proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)[.]} $name -> unit]} {
        return $unit
    }
    if {[string first / $name] < 0} {
        return port
    }
    return top
}

proc median {values} {
    set values [lsort -real $values]
    if {![llength $values]} {
        return 0.0
    }
    return [lindex $values [expr {[llength $values] / 2}]]
}

# SLEW
# Pins over their limit in each slew scene, from the timer's own check. Clock nets are judged by the clock slew
# check, so only data pins are kept.
set slew_rows {}
foreach scene $slew_scenes {
    set file $::env(REPORT).$scene
    report_check_types -max_slew -violators -scenes $scene > $file
    set input [open $file]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
            error "unread slew line: $line"
        }
        set net [get_nets -quiet -of_objects [find_pin $name]]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        lappend slew_rows [list $scene $name $limit $slew $net]
    }
    close $input
    file delete $file
}

array set net_class {}
foreach row $slew_rows {
    set net [lindex $row 4]
    if {![info exists net_class([get_full_name $net])]} {
        set net_class([get_full_name $net]) [slew_class $net]
    }
}

puts $report "# SLEW PINS"
puts $report "# corner pin slew_ps limit_ps net class driver span_um fanout free_um2"
array set slew_count {slew_ss 0 slew_ff 0}
set worst_slew 0.0
set worst_slew_pin none
foreach row $slew_rows {
    lassign $row scene name limit slew net
    set net_name [get_full_name $net]
    lassign $net_class($net_name) class driver_cell span fanout
    set area [free_area {*}[pin_place [find_pin $name]]]
    puts $report [format "%s %s %.1f %.1f %s {%s} %s %.1f %d %.1f" $scene_name($scene) $name $slew $limit $net_name \
        $class $driver_cell $span $fanout $area]
    incr slew_count($scene)
    if {$scene ne "slew_ss"} {
        continue
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $name
    }
    set length_bin [expr {$span < 10 ? "under 10 um" : $span < 25 ? "10 to 25 um" : $span < $long_net_um ? "25 to $long_net_um um" : "$long_net_um um and over"}]
    set fanout_bin [expr {$fanout <= 4 ? "1 to 4" : $fanout <= $high_fanout ? "5 to $high_fanout" : "over $high_fanout"}]
    foreach {key value} [list class $class length $length_bin fanout $fanout_bin driver $driver_cell] {
        lappend slew_pins($key,$value) $area
        dict set slew_nets($key,$value) $net_name 1
        lappend slew_worst($key,$value) $slew
    }
}

# The worst data pin also where none is over the limit
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
    }
}

# HOLD
# Ends under 0 ps of hold slack in each scene. Under the ECO's 10 ps uncertainty that is the base's 5 ps with
# 5 ps less in hand.
puts $report "# HOLD ENDS"
puts $report "# mode corner start end slack_ps start_unit end_unit free_um2"
foreach scene $timing_scenes {
    set hold_count($scene) 0
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
        -scenes $scene]
    foreach path $paths {
        set start_name [get_full_name [get_property $path startpoint]]
        set end [get_property $path endpoint]
        set end_name [get_full_name $end]
        set slack [get_property $path slack]
        set area [free_area {*}[pin_place $end]]
        set key [list {*}$scene_name($scene) [unit_of $start_name] [unit_of $end_name]]
        puts $report [format "%s %s %s %.2f %s %s %.1f" $scene_name($scene) $start_name $end_name $slack \
            {*}[lrange $key 2 3] $area]
        incr hold_count($scene)
        lappend hold_class($key) [list $slack $area]
    }
    set worst_path [find_timing_paths -path_delay min -scenes $scene -sort_by_slack]
    set hold_least($scene) [format %.2f [get_property [lindex $worst_path 0] slack]]
    set worst_path [find_timing_paths -path_delay max -scenes $scene -sort_by_slack]
    set setup_least($scene) [format %.2f [get_property [lindex $worst_path 0] slack]]
}

# SUMMARY
set summary {}
lappend summary "ECO MEASURE, free area within $::env(FREE_RADIUS_UM) um"
lappend summary [format "data slew over the limit, case analysis off: %d pins at SS, %d at FF; worst %.1f ps at %s" \
    $slew_count(slew_ss) $slew_count(slew_ff) $worst_slew $worst_slew_pin]
foreach key {class length fanout driver} {
    switch $key {
        class { set order {"weak driver" "fixed driver" "long net" "high fanout"} }
        length { set order [list "under 10 um" "10 to 25 um" "25 to $long_net_um um" "$long_net_um um and over"] }
        fanout { set order [list "1 to 4" "5 to $high_fanout" "over $high_fanout"] }
        driver { set order [lsort [lmap entry [array names slew_pins driver,*] {string range $entry 7 end}]] }
    }
    lappend summary ""
    lappend summary [format "%-8s %-26s %6s %6s %10s %12s" slew $key nets pins "worst ps" "free um2"]
    foreach value $order {
        if {![info exists slew_pins($key,$value)]} {
            continue
        }
        lappend summary [format "%-8s %-26s %6d %6d %10.1f %12.1f" {} $value [dict size $slew_nets($key,$value)] \
            [llength $slew_pins($key,$value)] [tcl::mathfunc::max {*}$slew_worst($key,$value)] \
            [median $slew_pins($key,$value)]]
    }
}
lappend summary ""
lappend summary [format "%-6s %-6s %12s %12s %12s" mode corner "setup ps" "hold ps" "hold ends"]
foreach scene $timing_scenes {
    lappend summary [format "%-6s %-6s %12s %12s %12d" {*}$scene_name($scene) $setup_least($scene) $hold_least($scene) \
        $hold_count($scene)]
}
lappend summary ""
lappend summary [format "%-6s %-6s %-18s %-18s %6s %10s %12s" mode corner "start unit" "end unit" ends "worst ps" \
    "free um2"]
foreach key [lsort [array names hold_class]] {
    set slacks [lmap item $hold_class($key) {lindex $item 0}]
    set areas [lmap item $hold_class($key) {lindex $item 1}]
    lappend summary [format "%-6s %-6s %-18s %-18s %6d %10.2f %12.1f" {*}$key [llength $slacks] \
        [tcl::mathfunc::min {*}$slacks] [median $areas]]
}
set figures [list slew_ss=$slew_count(slew_ss) slew_ff=$slew_count(slew_ff) worst_slew_ps=[format %.1f $worst_slew]]
foreach scene $timing_scenes {
    lappend figures setup_${scene}_ps=$setup_least($scene) hold_${scene}_ps=$hold_least($scene) \
        hold_${scene}_ends=$hold_count($scene)
}
lappend summary "ECO_MEASURE [join $figures]"
puts $report "# SUMMARY"
foreach line $summary {
    puts $line
    puts $report $line
}
close $report
