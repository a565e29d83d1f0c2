source flow/setup.tcl

read_db $::env(ECO_RESULTS)/final.odb

# SLVT VIEWS
# The SLVT cells have the LVT cells' footprints and pins, and differ only in their implant layers, so a cell
# swapped in place keeps its wires.
foreach {slvt_corner flavour} {ss SS ff FF} {
    source scripts/slvt_views.tcl
}
unset slvt_corner
source eco/timing.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# START RECORD
array set start_cell {}
foreach inst [$block getInsts] {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
read_parasitics $::env(ECO_RESULTS)/final.spef

# FROZEN CELLS
# As in the ECO: macros, flops, latches, clock gates, taps and every cell on a clock net keep their masters.
# Delay cells keep theirs too, since a faster delay cell only takes hold margin away.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
foreach cell [get_cells *] {
    if {[get_property $cell is_sequential] || [get_property $cell is_macro]
            || [regexp {^(TAPCELL|HB[0-9])} [get_property $cell ref_name]]} {
        [sta::sta_to_db_inst $cell] setDoNotTouch 1
    }
}

proc slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}

proc lvt_twin {inst} {
    regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] _ASAP7_75t_L twin
    return [[ord::get_db] findMaster $twin]
}

# FAILING PATHS
# Each path under the aim is sorted by its start and end unit and by what takes most of its time: an SRAM's
# arc, wire, a stage that drives many loads, or cell delay.
set setup_aim 25.0
set hold_keep 3.0
set high_fanout 12

proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)[.\[]} $name -> unit]} {
        return $unit
    }
    return port
}

proc path_class {path} {
    global high_fanout
    set cell 0.0
    set wire 0.0
    set sram 0.0
    set fanout 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set delay [expr {$arrival - $previous}]
            if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $delay}]
            } elseif {[get_property [get_property $pin instance] is_macro]} {
                set sram [expr {$sram + $delay}]
            } else {
                set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter direction==input]]
                if {$loads > $high_fanout} {
                    set fanout [expr {$fanout + $delay}]
                } else {
                    set cell [expr {$cell + $delay}]
                }
            }
        }
        set previous $arrival
    }
    set total [expr {max($cell + $wire + $sram + $fanout, 1e-3)}]
    if {$sram > 0.25 * $total} {
        return "SRAM arc"
    } elseif {$wire > 0.25 * $total} {
        return wire
    } elseif {$fanout > 0.25 * $total} {
        return fan-out
    }
    return "cell delay"
}

proc setup_paths {aim} {
    return [find_timing_paths -path_delay max -slack_max $aim -group_path_count 100000 -endpoint_path_count 1 \
        -scenes {ss ff}]
}

proc report_classes {title aim} {
    global report
    set paths [setup_paths $aim]
    array set count {}
    foreach path $paths {
        set key "[unit_of [get_full_name [get_property $path startpoint]]] -> [unit_of [get_full_name [get_property $path endpoint]]], [path_class $path]"
        incr count($key)
    }
    puts $report "$title: [llength $paths] ends under [format %.0f $aim] ps of setup"
    foreach key [lsort [array names count]] {
        puts $report [format "  %5d  %s" $count($key) $key]
    }
    return [llength $paths]
}

set report [open $::env(REPORTS_DIR)/grade_paths.rpt w]
report_classes "before" $setup_aim

# SWAPS
# Along each path under the aim, the LVT cells with the longest stage delay go to SLVT first, until the end
# meets the aim. A swap that leaves a hold path of either mode under the keep is undone, and the cell is barred.
array set swapped {}
array set barred {}

proc stage_cells {path} {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend cells [list [expr {$arrival - $previous}] [get_full_name [get_property $pin instance]]]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 0 $cells]
}

proc end_slack {path} {
    set end [get_property $path endpoint]
    set slack [get_property $end slack_max]
    return $slack
}

proc hold_misses {} {
    global timing_scenes hold_keep
    return [find_timing_paths -path_delay min -slack_max $hold_keep -group_path_count 100000 -endpoint_path_count 1 \
        -scenes $timing_scenes]
}

proc swap_paths {aim} {
    global swapped barred
    set count 0
    foreach path [setup_paths $aim] {
        foreach item [stage_cells $path] {
            if {[end_slack $path] >= $aim} {
                break
            }
            set name [lindex $item 1]
            set inst [[ord::get_db_block] findInst $name]
            if {[info exists barred($name)] || [set twin [slvt_twin $inst]] eq "NULL"} {
                continue
            }
            $inst swapMaster $twin
            set swapped($name) 1
            incr count
        }
    }
    return $count
}

# Hold paths under the keep give back their swapped cells, which are then barred from later rounds.
proc undo_hold {} {
    global swapped barred
    set undone 0
    foreach path [hold_misses] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set name [get_full_name [get_property $pin instance]]
            if {[info exists swapped($name)]} {
                set inst [[ord::get_db_block] findInst $name]
                $inst swapMaster [lvt_twin $inst]
                unset swapped($name)
                set barred($name) 1
                incr undone
            }
        }
    }
    return $undone
}

for {set round 1} {$round <= 6} {incr round} {
    set added [swap_paths $setup_aim]
    set undone [undo_hold]
    puts "GRADE round $round: $added swapped, $undone given back for hold, [array size swapped] SLVT"
    if {!$undone && ![llength [setup_paths $setup_aim]]} {
        break
    }
}

# RECOVERY
# A swapped cell goes back to LVT where every path through it still meets the aim. The cells with the most
# slack go back first.
set order {}
foreach name [array names swapped] {
    set output [get_pins -quiet $name/Y]
    if {![llength $output]} {
        set output [lindex [get_pins -quiet -of_objects [get_cells $name] -filter direction==output] 0]
    }
    lappend order [list [get_property $output slack_max] $name $output]
}
# The cell's own paths and those of the drivers of its inputs, whose load it changes
proc worst_near {name output} {
    set worst [get_property $output slack_max]
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter direction==input] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter direction==output] {
            set worst [expr {min($worst, [get_property $driver slack_max])}]
        }
    }
    return $worst
}

set recovered 0
foreach item [lsort -real -decreasing -index 0 $order] {
    lassign $item slack name output
    set inst [$block findInst $name]
    $inst swapMaster [lvt_twin $inst]
    if {[worst_near $name $output] < $setup_aim} {
        $inst swapMaster [slvt_twin $inst]
    } else {
        unset swapped($name)
        incr recovered
    }
}
puts "GRADE recovered $recovered cells, [array size swapped] SLVT"

# A last round mends any end that the recovery left under the aim.
for {set round 1} {$round <= 3 && [llength [setup_paths $setup_aim]]} {incr round} {
    set added [swap_paths $setup_aim]
    set undone [undo_hold]
    puts "GRADE final round $round: $added swapped, $undone given back for hold, [array size swapped] SLVT"
}
report_classes "after" $setup_aim
close $report

# OUTPUTS
# Nothing moved and no pin changed, so fill and wires are the ECO revision's.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $::env(RESULTS_DIR)/final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/final.sdc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_parasitics $::env(RESULTS_DIR)/final.spef

# SUMMARY
set counts [dict create swapped 0 resized 0 added 0 removed 0 moved 0]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $master] || [[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    incr slvt [string match *_SL $master]
    if {![info exists start_cell($name)]} {
        dict incr counts added
        continue
    }
    lassign $start_cell($name) start_master location orient
    if {$start_master ne $master} {
        if {[regsub {_ASAP7_75t_S?L$} $start_master {} ] eq [regsub {_ASAP7_75t_S?L$} $master {}]} {
            dict incr counts swapped
        } else {
            dict incr counts resized
        }
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict incr counts moved
    }
}
foreach name [array names start_cell] {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
set summary [open $::env(REPORTS_DIR)/grade_summary.rpt w]
puts $summary "cells: [dict get $counts swapped] swapped to SLVT in place, [dict get $counts resized] resized,\
    [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts moved] moved;\
    $recovered swaps given back by recovery"
puts $summary [format "SLVT: %d of %d standard cells, %.2f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
foreach scene $timing_scenes {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0] slack]
    set hold_slack [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0] slack]
    puts $summary [format "%-8s setup %9.2f ps, hold %7.2f ps" $scene $setup $hold_slack]
}
# A net that the timer cannot map back to the database counts as data.
proc is_clock_net {net} {
    if {[catch {[sta::sta_to_db_net $net] getSigType} type]} {
        return 0
    }
    return [expr {$type eq "CLOCK"}]
}

set worst 0.0
set slow 0
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] && ![is_clock_net $net]} {
        set slew [get_property $object slew_max]
        set worst [expr {max($worst, $slew)}]
        incr slow [expr {$slew > $slew_limit}]
    }
}
puts $summary [format "pins over %.0f ps: %d, worst data slew %.1f ps" $slew_limit $slow $worst]
close $summary
