# SLEW REPAIR ON SPARES
# A patch joins spare gates to shipped nets and drives new nets from small spares, and such a net can end far over
# the slew limit. A metal-only change can only split it: a free spare buffer near the driver takes the far loads,
# with its input on the net. The aim is that of the shipped design's own repair, 8% under the limit, so that the
# split nets keep the margin of every shipped net, and a net that a later round releases and routes again stays
# under the limit.
set slew_aim [expr {0.92 * $slew_limit}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach_um [expr {[info exists ::env(METAL_REACH_UM)] ? $::env(METAL_REACH_UM) : 45}]
set reach [expr {round($reach_um * $dbu)}]

# The shipped loads of a net stay on it, since their wiring met the aim before the patch, and so do the loads
# that the stage added within this distance of the driver.
set split_radius [expr {10 * $dbu}]

# A buffer is scored by its distance to the driver, weighted by half again so that the strong buffer rather than
# the weak driver takes the long wire, plus its distance to the farthest load that it takes. A BUFx2 and an
# inverter pair count this much more than a BUFx4.
set weaker_penalty [expr {10 * $dbu}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gap {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc microns {value} {
    global dbu
    return [format %.1f [expr {double($value) / $dbu}]]
}

# Data nets with a pin over the limit, or over the aim on a net that the stage routed, in the mode without case
# analysis. A shipped net that the stage left alone keeps its wiring and its slew between the aim and the limit.
# Returns name and the worst pin's slew, the pin, the worst slew at the driver's inputs and the database net.
proc slow_nets {aim routed} {
    global slew_limit
    set_mode slew
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew <= $aim} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [is_clock_net $net]} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {$slew <= $slew_limit && ![dict exists $routed [$db_net getName]]} {
            continue
        }
        set name [get_full_name $net]
        if {[dict exists $nets $name] && [lindex [dict get $nets $name] 0] >= $slew} {
            continue
        }
        set input 0.0
        foreach driver [get_pins -quiet -of_objects $net -filter direction==output] {
            foreach input_pin [get_pins -quiet -of_objects [get_property $driver instance] -filter direction==input] {
                set input [expr {max($input, [get_property $input_pin slew_max])}]
            }
        }
        dict set nets $name [list $slew [get_full_name $pin] $input $db_net]
    }
    set_mode func
    return [lsort -stride 2 -index {1 0} -real -decreasing $nets]
}

# Spare buffers and inverters of the block, free or not
proc spare_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [regexp {^(BUFx4|BUFx2|INVx3|INVx1)_} \
                [[$inst getMaster] getName]]} {
            lappend drivers $inst
        }
    }
    return $drivers
}

# The best free buffer, or an inverter pair of one cluster where no buffer is in reach, for a driver and the
# places of the loads it will take. A spare is in reach of the driver or of the centroid of those loads.
proc choose_buffer {driver places} {
    global reach spare_pool weaker_penalty
    set x 0
    set y 0
    foreach place $places {
        lassign $place px py
        incr x $px
        incr y $py
    }
    set middle [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
    set buffers {}
    set inverters {}
    foreach inst $spare_pool {
        if {[spare_fault $inst] ne ""} {
            continue
        }
        set place [centre $inst]
        set to_driver [gap $place $driver]
        if {$to_driver > $reach && [gap $place $middle] > $reach} {
            continue
        }
        set to_load 0
        foreach load $places {
            set to_load [expr {max($to_load, [gap $place $load])}]
        }
        set score [expr {1.5 * $to_driver + $to_load}]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend buffers [list [expr {$score + ([string match BUFx2* $master] ? $weaker_penalty : 0)}] $inst]
        } else {
            regexp {^spare_(\d+)_} [$inst getName] -> cluster
            dict lappend inverters $cluster [list $score $inst [string match INVx3* $master]]
        }
    }
    if {[llength $buffers]} {
        return [lrange [lindex [lsort -real -index 0 $buffers] 0] 1 1]
    }

    # The weaker inverter of a pair sits on the slow net and the stronger drives the loads.
    set pairs {}
    dict for {cluster items} $inverters {
        if {[llength $items] < 2} {
            continue
        }
        set items [lsort -integer -index 2 $items]
        lappend pairs [list [expr {[lindex $items end 0] + $weaker_penalty}] [lindex $items 0 1] [lindex $items end 1]]
    }
    if {[llength $pairs]} {
        return [lrange [lindex [lsort -real -index 0 $pairs] 0] 1 2]
    }
    return {}
}

proc unique_net {stem} {
    set number 1
    while {[[ord::get_db_block] findNet ${stem}_$number] ne "NULL"} {
        incr number
    }
    return ${stem}_$number
}

# Splits a slow net and returns the line for the repair report, or a fault that starts with "fault".
# Loads that the stage added to the net go to the buffer where they lie beyond the radius; a net without such
# loads gives up those beyond it. A port stays on its own net.
proc split_net {net slew round} {
    global added_pins split_radius
    set name [$net getName]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_place [centre [$iterm getInst]]
            set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            set driver_place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set driver "port [$bterm getName]"
        }
    }
    if {$driver eq ""} {
        return "fault: $name has no driver"
    }
    set added {}
    set far {}
    foreach iterm $loads {
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $added_pins $key] && [dict get $added_pins $key] eq $name} {
            lappend added $iterm
            if {[gap [centre [$iterm getInst]] $driver_place] > $split_radius} {
                lappend far $iterm
            }
        }
    }
    if {![llength $added]} {
        foreach iterm $loads {
            if {[gap [centre [$iterm getInst]] $driver_place] > $split_radius} {
                lappend far $iterm
            }
        }
    }
    if {![llength $far]} {
        set far [expr {[llength $added] ? $added : $loads}]
    }
    if {![llength $far]} {
        return "fault: $name ($driver) has no load that a buffer can take"
    }
    set places [lmap iterm $far {centre [$iterm getInst]}]
    set cells [choose_buffer $driver_place $places]
    if {![llength $cells]} {
        return "fault: $name ($driver, [format %.1f $slew] ps) has no free spare buffer within reach"
    }

    # Edit
    set input $name
    foreach cell $cells {
        set output [unique_net metal_slew]
        new_net $output
        foreach iterm [signal_iterms $cell] {
            move_pin $cell [[$iterm getMTerm] getName] [expr {[$iterm isInputSignal] ? $input : $output}]
        }
        set input $output
    }
    foreach iterm $far {
        move_pin [$iterm getInst] [[$iterm getMTerm] getName] $output
    }
    set to_load 0
    foreach place $places {
        set to_load [expr {max($to_load, [gap $place [centre [lindex $cells end]]])}]
    }
    return [format "round %d: %s (%.1f ps, driver %s) %d of %d loads to %s, %s um from the driver, %s um to the\
        farthest load" $round $name $slew $driver [llength $far] [llength $loads] \
        [join [lmap cell $cells {list [$cell getName] [[$cell getMaster] getName]}] " + "] \
        [microns [gap [centre [lindex $cells 0]] $driver_place]] [microns $to_load]]
}

# Spares that lines of the repair report name, as instance and master
proc repair_cells {lines} {
    set cells {}
    foreach line $lines {
        if {[regexp {^round \d+: .* loads to (.*), [0-9.]+ um from the driver} $line -> names]} {
            lappend cells {*}[string map {" + " " "} $names]
        }
    }
    return $cells
}

# Nets that the routed list names
proc routed_nets {report} {
    set names {}
    foreach line [report_lines $report] {
        set words [split $line " "]
        if {[llength $words] >= 2 && ![string match #* $line]} {
            dict set names [lindex $words 1] 1
        }
    }
    return $names
}

proc report_lines {report} {
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}
