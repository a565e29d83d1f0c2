# FIRST TREE
# Takes out the buffers and inverters that repair put between the port buffer and the scan enable pins, and
# returns those pins. Every pin must see an even number of inversions, or the tree would not be a copy of scan_en.
proc remove_scan_enable_tree {root} {
    set cells {}
    set sinks {}
    set pending [list $root 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![$inst isDoNotTouch]} {
                lappend cells $inst
                lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV* $master]}]
            } elseif {$inverted} {
                error "[$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach inst $cells {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    puts "SCAN_ENABLE removed [llength $cells] cells of the first tree over [llength $sinks] pins"
    return $sinks
}

# GROUPS BY LOCATION
# Points are {x y item}. A set is cut across its longer side, in proportion to the groups that its count needs,
# until each group holds at most max_count points within a square of max_span.
proc group_by_location {points max_count max_span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    if {$count <= $max_count && max($width, $height) <= $max_span} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set parts [expr {max(2, ($count + $max_count - 1) / $max_count)}]
    set first [expr {$count * ($parts / 2) / $parts}]
    return [concat [group_by_location [lrange $sorted 0 $first-1] $max_count $max_span] \
        [group_by_location [lrange $sorted $first end] $max_count $max_span]]
}

# BUFFER SITES
# Boxes are the macros with a halo of a micron. A buffer whose site falls in one moves to the nearest side
# outside it, and stays in the core.
proc macro_boxes {} {
    set block [ord::get_db_block]
    set halo [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    return $boxes
}

proc clear_site {x y boxes} {
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
                continue
            }
            set sides [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    set block [ord::get_db_block]
    set margin [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    return [list $x $y]
}

# TREE BUFFERS
# Each buffer is centred on its site. Its net must not take the buffer's name, since a parasitics reader would
# then take the net's inner nodes for pins of the buffer.
proc add_scan_enable_buffer {level index master_name site loads} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    lassign $site x y
    set buffer [odb::dbInst_create $block $master scan_en_${level}_$index]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_${level}_net_$index]
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $buffer
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y $iterm]
}

# TREE
# Levels are {name master max_count max_span}, from the leaves up, and every group gets a buffer at its centre.
# The top level hangs off a trunk of repeaters at most trunk_hop microns apart, the first beside the port
# buffer. The trunk runs down from the port to the mean height of the top level and then across to its
# farthest buffer, and each top buffer takes the nearest repeater.
proc build_scan_enable_tree {root sinks levels trunk_master trunk_hop} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes [macro_boxes]
    set points [lmap iterm $sinks {pin_point $iterm}]
    set buffers {}
    foreach {level master max_count max_span} $levels {
        set groups [group_by_location $points $max_count [expr {$max_span * $dbu}]]
        set points {}
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            set buffer [add_scan_enable_buffer $level $index $master [clear_site $x $y $boxes] \
                [lmap point $group {lindex $point 2}]]
            lappend buffers $buffer
            lappend points [pin_point [$buffer findITerm A]]
            incr index
        }
        puts "SCAN_ENABLE $level: [llength $groups] $master, up to $max_count loads within $max_span um"
    }

    # Trunk path
    set port_buffer ""
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    lassign [[$port_buffer findITerm Y] getAvgXY] found start_x start_y
    set end_y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set end_x $start_x
    foreach point $points {
        if {abs([lindex $point 0] - $start_x) > abs($end_x - $start_x)} {
            set end_x [lindex $point 0]
        }
    }
    set down [expr {abs($end_y - $start_y)}]
    set length [expr {$down + abs($end_x - $start_x)}]
    set hops [expr {int(ceil($length / double($trunk_hop * $dbu)))}]
    set sites {}
    for {set hop 0} {$hop <= $hops} {incr hop} {
        set distance [expr {$hops ? $length * $hop / double($hops) : 0}]
        if {$distance <= $down} {
            lappend sites [list $start_x [expr {round($start_y + ($end_y > $start_y ? $distance : -$distance))}]]
        } else {
            lappend sites [list [expr {round($start_x + ($end_x > $start_x ? 1 : -1) * ($distance - $down))}] $end_y]
        }
    }

    # Top buffers to their nearest repeater
    set taps [lrepeat [llength $sites] {}]
    foreach point $points {
        lassign $point x y pin
        set nearest 0
        set nearest_distance ""
        set hop 0
        foreach site $sites {
            set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
            if {$nearest_distance eq "" || $distance < $nearest_distance} {
                set nearest $hop
                set nearest_distance $distance
            }
            incr hop
        }
        lset taps $nearest [concat [lindex $taps $nearest] [list $pin]]
    }

    # Repeaters from the far end back to the port buffer
    set next {}
    for {set hop $hops} {$hop >= 0} {incr hop -1} {
        set loads [concat $next [lindex $taps $hop]]
        if {![llength $loads]} {
            continue
        }
        set buffer [add_scan_enable_buffer trunk $hop $trunk_master [clear_site {*}[lindex $sites $hop] $boxes] $loads]
        lappend buffers $buffer
        set next [list [$buffer findITerm A]]
    }
    [lindex $next 0] connect $root
    puts "SCAN_ENABLE trunk: [expr {$hops + 1}] sites on [format %.1f [expr {$length / double($dbu)}]] um"
    return $buffers
}

# SLEW AT A NET'S LOADS
proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}

# TREE SIZING
# A buffer whose loads see more than the target slew takes the next size up. Returns how many were changed.
proc size_scan_enable_tree {buffers target sizes} {
    set changed 0
    foreach buffer $buffers {
        set size [lsearch -exact $sizes [[$buffer getMaster] getName]]
        set next [lindex $sizes [expr {$size + 1}]]
        if {$size >= 0 && $next ne "" && [load_slew [[$buffer findITerm Y] getNet]] > $target} {
            $buffer swapMaster [[ord::get_db] findMaster $next]
            incr changed
        }
    }
    return $changed
}

# TREE REPORT
# One line a level, with its buffers and the worst slew at the pins that they drive.
proc report_scan_enable_tree {buffers file} {
    set levels {}
    foreach buffer $buffers {
        regexp {^scan_en_([a-z]+)_} [$buffer getName] -> level
        dict lappend levels $level $buffer
    }
    set report [open $file w]
    puts $report [format "%-8s %8s  %-36s %10s" level buffers cells "slew (ps)"]
    dict for {level members} $levels {
        set cells {}
        set worst 0.0
        foreach buffer $members {
            dict incr cells [[$buffer getMaster] getName]
            set worst [expr {max($worst, [load_slew [[$buffer findITerm Y] getNet]])}]
        }
        puts $report [format "%-8s %8d  %-36s %10.1f" $level [llength $members] [join [dict keys $cells] ,] $worst]
    }
    close $report
}
