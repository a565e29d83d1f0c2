source flow/setup.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    estimate_parasitics -placement
}

# CLOCK GROUPS
# Every clock sink is given the group of the branch that reaches it: the register clock, the ungated decoder
# tree, the branch behind the engine's clock gate, or the SRAMs' own buffers. Its leaf is the cell that drives it.
proc is_clock_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB\d)} [[$inst getMaster] getName]
}
array set sink_group {}
array set sink_leaf {}
foreach port {clk_dec clk_reg} {
    set group [dict get {clk_dec dec clk_reg reg} $port]
    set pending [list [list [[$block findBTerm $port] getNet] $group $port]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net group leaf
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[is_clock_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            }
            if {$output ne "" && $output ne "NULL"} {
                set next $group
                if {[string match ICG* $master]} {
                    set next gated
                } elseif {[regexp {^clkbuf_(macro|sram)} [$inst getName]]} {
                    set next sram
                }
                lappend pending [list $output $next [$inst getName]]
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set sink_group($name) $group
            set sink_leaf($name) $leaf
        }
    }
}
puts "HOLD_PATHS [array size sink_group] clock sinks"

# LATENCY BY GROUP
# The late arrival is the slow corner's and the early one the fast corner's, both derated.
foreach name [array names sink_group] {
    set pin [sta::find_pin $name]
    lappend late($sink_group($name)) [get_property $pin arrival_max_rise]
    lappend early($sink_group($name)) [get_property $pin arrival_min_rise]
}
foreach group [lsort [array names late]] {
    set count [llength $late($group)]
    puts [format "CLOCK_LATENCY %-6s %5d sinks, late %6.1f %6.1f %6.1f, early %6.1f %6.1f %6.1f ps (least mean most)" \
        $group $count [tcl::mathfunc::min {*}$late($group)] [expr {[tcl::mathop::+ {*}$late($group)] / $count}] \
        [tcl::mathfunc::max {*}$late($group)] [tcl::mathfunc::min {*}$early($group)] \
        [expr {[tcl::mathop::+ {*}$early($group)] / $count}] [tcl::mathfunc::max {*}$early($group)]]
}

# HOLD CELLS
# Cells that the flow's hold repair put in, by the name it gives them or by the kit's delay cells. Their delay
# on a path is the padding that the path needed.
proc is_hold_cell {inst} {
    expr {[string match hold* [$inst getName]] || [regexp {^HB\d} [[$inst getMaster] getName]]}
}

# PATH FIGURES
# Hold slack is split as data - skew - margin - uncertainty, where skew is the capture clock's lateness over
# the launch, net of reconvergence credit, and margin is the check of the end's library.
proc ps {seconds} {
    expr {[sta::time_sta_ui $seconds]}
}

proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    set master [$inst getMaster]
    set name [get_property $pin lib_pin_name]
    regsub {\[\d+\]$} $name {} name
    if {[$master isBlock]} {
        return "sram $name"
    }
    if {[string match DLL* [$master getName]]} {
        return "latch $name"
    }
    return "flop $name"
}

proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    foreach candidate {CLK clk wclk rclk} {
        set name "[$inst getName]/$candidate"
        if {[info exists ::sink_group($name)]} {
            return $name
        }
    }
    return ""
}

proc group_of {clock_pin} {
    if {$clock_pin eq ""} {
        return port
    }
    return $::sink_group($clock_pin)
}

proc leaf_of {clock_pin} {
    if {$clock_pin eq ""} {
        return -
    }
    return $::sink_leaf($clock_pin)
}

proc path_row {path_end} {
    set slack [ps [$path_end slack]]
    set arrival [ps [$path_end data_arrival_time]]
    set required [ps [$path_end data_required_time]]
    set margin [ps [$path_end margin]]
    set capture [ps [$path_end target_clk_arrival]]
    set credit [ps [$path_end check_crpr]]
    set points [get_property $path_end points]
    set launch [expr {[ps [$path_end clk_skew]] + $required - $margin}]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property $path_end endpoint]

    # Padding by hold cells along the data path, whose points are in the user's unit already
    set padding 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        if {$previous ne "" && ![get_property $pin is_port]} {
            set inst [sta::sta_to_db_inst [get_property $pin instance]]
            if {[is_hold_cell $inst] && [get_property $pin direction] eq "output"} {
                set padding [expr {$padding + [get_property $point arrival] - $previous}]
            }
        }
        set previous [get_property $point arrival]
    }

    set skew [expr {$capture + $credit - $launch}]
    set uncertainty [expr {$required - $capture - $credit - $margin}]
    set data [expr {$arrival - $launch}]
    set start_clock [clock_pin_of $start_pin]
    set end_clock [clock_pin_of $end_pin]
    list [get_full_name $end_pin] [pin_kind $end_pin] [get_full_name $start_pin] [pin_kind $start_pin] \
        [group_of $start_clock] [group_of $end_clock] [leaf_of $start_clock] [leaf_of $end_clock] \
        [format %.2f $slack] [format %.2f $data] [format %.2f $skew] [format %.2f $margin] \
        [format %.2f $uncertainty] [format %.2f $padding]
}

# ENDS
# Every end within the window is kept, so that the routed layout's ends can be judged without their padding.
set mode $::env(MODE)
set window $::env(WINDOW_PS)
set rows [open $::env(ROWS) w]
puts $rows [join {mode corner end end_kind start start_kind launch capture launch_leaf capture_leaf slack data skew \
    margin uncertainty padding underated} \t]
foreach corner {ss ff} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $window -group_path_count 1000000 \
        -endpoint_path_count 1]
    set found($corner) {}
    foreach path_end $paths {
        set row [path_row $path_end]
        dict set found($corner) [lindex $row 0] $row
    }
    puts "HOLD_PATHS $mode $corner [llength $paths] ends within $window ps"
}

# SETUP
# The slow corner's setup ends, with the kind of their start, tell what moving the SRAM clocks costs.
if {[info exists ::env(SETUP_ROWS)]} {
    set setup [open $::env(SETUP_ROWS) w]
    puts $setup [join {mode corner end end_kind start start_kind slack} \t]
    foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max 300 -group_path_count 1000000 \
        -endpoint_path_count 1] {
        set start_pin [get_property [lindex [get_property $path_end points] 0] pin]
        set end_pin [get_property $path_end endpoint]
        puts $setup [join [list $mode ss [get_full_name $end_pin] [pin_kind $end_pin] [get_full_name $start_pin] \
            [pin_kind $start_pin] [format %.2f [ps [$path_end slack]]]] \t]
    }
    close $setup
}

# WITHOUT DERATES
# The same ends timed again with every derate at 1, which tells the ends that fail on the derate alone.
unset_timing_derate
foreach corner {ss ff} {
    set underated {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$window + 100}] \
        -group_path_count 1000000 -endpoint_path_count 1] {
        dict set underated [get_full_name [get_property $path_end endpoint]] [format %.2f [ps [$path_end slack]]]
    }
    dict for {end row} $found($corner) {
        set value [expr {[dict exists $underated $end] ? [dict get $underated $end] : "pass"}]
        puts $rows [join [list $mode $corner {*}$row $value] \t]
    }
}
close $rows

# HOLD CELLS AND THEIR ENDS
# Each hold cell is followed through the logic behind it to the flop, SRAM and port pins that it reaches.
if {[info exists ::env(CELLS)]} {
    set cells [open $::env(CELLS) w]
    puts $cells [join {cell master area ends} \t]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![is_hold_cell $inst]} {
            continue
        }
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set ends {}
        set seen {}
        set pending [list [[$inst findITerm Y] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                lappend ends [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set load_master [$load getMaster]
                if {[$load_master isBlock] || [$load_master isSequential]} {
                    lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        puts $cells [join [list [$inst getName] [$master getName] [format %.4f $area] [join $ends " "]] \t]
    }
    close $cells
}
puts "HOLD_PATHS done"
