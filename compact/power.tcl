source flow/setup.tcl

read_db $::env(START_RESULTS)/final.odb

# RVT VIEWS
# The RVT cells have the LVT cells' footprints and pins and differ only in their implant layers, so a cell
# swapped in place keeps its place and its wires.
foreach {rvt_corner flavour} {ss SS ff FF} {
    source scripts/rvt_views.tcl
}
unset rvt_corner
source eco/timing.tcl
set block [ord::get_db_block]

# START RECORD
array set start_master {}
foreach inst [$block getInsts] {
    set start_master([$inst getName]) [[$inst getMaster] getName]
}
read_parasitics $::env(START_RESULTS)/final.spef

proc worst_slack {scene delay} {
    return [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack]
}

proc worst_data_slew {} {
    set worst 0.0
    foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
        set net [get_nets -quiet -of_objects $object]
        if {[llength $net] && ![is_clock_net $net]} {
            set worst [expr {max($worst, [get_property $object slew_max])}]
        }
    }
    return $worst
}

# A net that the timer cannot map back to the database counts as data.
proc is_clock_net {net} {
    if {[catch {[sta::sta_to_db_net $net] getSigType} type]} {
        return 0
    }
    return [expr {$type eq "CLOCK"}]
}

set figures [dict create]
proc record {stage} {
    global figures timing_scenes
    foreach scene $timing_scenes {
        dict set figures $stage $scene [list [worst_slack $scene max] [worst_slack $scene min]]
    }
    dict set figures $stage slew [worst_data_slew]
}
record before
array set start_hold {}
foreach scene $timing_scenes {
    set start_hold($scene) [lindex [dict get $figures before $scene] 1]
}

# AIMS
# Setup keeps a guard band over the constraints' uncertainty and OCV, and hold and data slew keep margins of
# their own. The plan derives all three.
set setup_aim $::env(SETUP_GUARD_PS)
set hold_keep $::env(HOLD_KEEP_PS)
set slew_aim [expr {$slew_limit - $::env(SLEW_GUARD_PS)}]

# CANDIDATES
# Every standard cell with an RVT twin but the clock tree's buffers and gates, which keep their delays so that
# the tree's balance and the SRAM branch's lead stay as built, and the cells held by dont_touch (the scan enable
# tree and the spare cells). The registers are candidates, since their clock pins draw the largest share of the
# power. Spares stay LVT because a metal-only fix cannot change their implant and may land on a path that needs
# the speed.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc twin {inst from to} {
    set name [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_${from}\$" $name _ASAP7_75t_$to twin_name]} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin_name]
}

array set swapped {}
set kept_clock 0
set kept_fixed 0
set kept_spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        continue
    }
    if {[$inst isDoNotTouch] && [string match spare_* [$inst getName]]} {
        incr kept_spares
        continue
    }
    if {[$inst isDoNotTouch]} {
        incr kept_fixed
        continue
    }
    if {[drives_clock $inst]} {
        incr kept_clock
        continue
    }
    set rvt [twin $inst L R]
    if {$rvt eq "NULL"} {
        continue
    }
    $inst swapMaster $rvt
    set swapped([$inst getName]) 1
}
puts "POWER swapped [array size swapped] cells to RVT, kept $kept_clock clock tree cells, $kept_fixed dont_touch cells\
    and $kept_spares spare and tie cells"
record swapped

# GIVE-BACK
# Cells are kept by their database names, which keep the escapes of bus indices that the timer's names drop.
proc db_name {cell} {
    return [[sta::sta_to_db_inst $cell] getName]
}

proc give_back {name reason} {
    global swapped given
    if {![info exists swapped($name)]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [twin $inst R L]
    unset swapped($name)
    dict incr given $reason
    return 1
}
set given [dict create setup 0 hold 0 slew 0]

# SETUP
# Along each path under the aim the swapped cells with the longest stage delay go back to LVT first, then the
# capturing register, until the end meets the aim. Registers go back only in rounds after those in which no
# other cell could, because their clock pins draw power in every cycle.
proc setup_misses {} {
    global setup_aim timing_scenes
    return [find_timing_paths -path_delay max -slack_max $setup_aim -group_path_count 100000 -endpoint_path_count 1 \
        -scenes $timing_scenes]
}

proc stage_cells {path} {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell [get_property $pin instance]
            lappend cells [list [expr {$arrival - $previous}] [db_name $cell] [get_property $cell is_sequential]]
        }
        set previous $arrival
    }
    set cells [lsort -real -decreasing -index 0 $cells]
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
        lappend cells [list 0.0 [db_name [get_property $end instance]] 1]
    }
    return $cells
}

proc end_slack {path} {
    return [get_property [get_property $path endpoint] slack_max]
}

set setup_registers 0
proc mend_setup {} {
    global setup_aim setup_registers
    set count 0
    foreach path [setup_misses] {
        foreach item [stage_cells $path] {
            if {[end_slack $path] >= $setup_aim} {
                break
            }
            if {[lindex $item 2] && !$setup_registers} {
                continue
            }
            incr count [give_back [lindex $item 1] setup]
        }
    }
    return $count
}

# HOLD
# A slower launch only adds hold margin, so a hold path under the keep gives back its capturing register, whose
# RVT hold time is longer. Paths that started under the keep may not lose more.
proc mend_hold {} {
    global hold_keep timing_scenes start_hold
    set count 0
    foreach scene $timing_scenes {
        set keep [expr {min($hold_keep, $start_hold($scene))}]
        foreach path [find_timing_paths -path_delay min -slack_max $keep -group_path_count 100000 -endpoint_path_count 1 \
                -scenes $scene] {
            set end [get_property $path endpoint]
            if {![get_property $end is_port]} {
                incr count [give_back [db_name [get_property $end instance]] hold]
            }
        }
    }
    return $count
}

# SLEW
# A data pin over the aim gives back its net's driver.
proc mend_slew {} {
    global slew_aim
    set count 0
    foreach pin [get_pins -hierarchical *] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [is_clock_net $net] || [get_property $pin slew_max] <= $slew_aim} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter direction==output] {
            incr count [give_back [db_name [get_property $driver instance]] slew]
        }
    }
    return $count
}

for {set round 1} {$round <= 30} {incr round} {
    set setup_count [mend_setup]
    set hold_count [mend_hold]
    set slew_count [mend_slew]
    puts "POWER round $round: $setup_count given back for setup, $hold_count for hold, $slew_count for slew,\
        [array size swapped] RVT"
    if {!$setup_count && !$hold_count && !$slew_count} {
        if {$setup_registers || ![llength [setup_misses]]} {
            break
        }
        set setup_registers 1
        puts "POWER round $round: registers may go back for setup from the next round"
    }
}
record final

# CHECKS
# The stage fails rather than write a layout that misses an aim.
set misses {}
if {[llength [setup_misses]]} {
    lappend misses "[llength [setup_misses]] setup ends under $setup_aim ps"
}
foreach scene $timing_scenes {
    set hold_slack [lindex [dict get $figures final $scene] 1]
    if {$hold_slack < min($hold_keep, $start_hold($scene))} {
        lappend misses "$scene hold at $hold_slack ps"
    }
}
if {[dict get $figures final slew] > $slew_aim} {
    lappend misses "data slew at [dict get $figures final slew] ps"
}

# OUTPUTS
# Nothing moved and no pin changed, so fill, wires and the extraction are those of the start.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $::env(RESULTS_DIR)/final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/final.sdc
file copy -force $::env(START_RESULTS)/final.spef $::env(START_RESULTS)/scan_chains.txt $::env(RESULTS_DIR)

# SUMMARY
set classes [dict create]
set vt [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $master] || [[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    regexp {_ASAP7_75t_(S?L|R)$} $master -> flavour
    dict incr vt $flavour
    set start $start_master([$inst getName])
    if {$start ne $master && [regsub {_ASAP7_75t_L$} $start _ASAP7_75t_R] ne $master} {
        lappend misses "[$inst getName] changed from $start to $master"
    }
    if {$flavour eq "R"} {
        if {[get_property [get_cells [$inst getName]] is_sequential]} {
            set class registers
        } elseif {[regexp {^HB[0-9]} $master] || [string match hold* [$inst getName]]} {
            set class "hold buffers"
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set class "buffers and inverters"
        } else {
            set class logic
        }
        dict incr classes $class
    }
}
set summary [open $::env(REPORTS_DIR)/power_summary.rpt w]
puts $summary "aims: setup $setup_aim ps, hold $hold_keep ps, data slew $slew_aim ps"
puts $summary "given back to LVT: [dict get $given setup] for setup, [dict get $given hold] for hold,\
    [dict get $given slew] for slew"
puts $summary "kept LVT: $kept_clock clock tree cells, $kept_fixed dont_touch cells, $kept_spares spare and tie cells"
foreach class [lsort [dict keys $classes]] {
    puts $summary [format "RVT %-22s %6d" $class [dict get $classes $class]]
}
foreach {flavour label} {R RVT L LVT SL SLVT} {
    puts $summary [format "%-4s %6d of %d standard cells, %.2f%%" $label [dict get $vt $flavour] $cells \
        [expr {100.0 * [dict get $vt $flavour] / $cells}]]
}
foreach stage {before swapped final} {
    foreach scene $timing_scenes {
        lassign [dict get $figures $stage $scene] setup_slack hold_slack
        puts $summary [format "%-8s %-9s setup %9.2f ps, hold %7.2f ps" $stage $scene $setup_slack $hold_slack]
    }
    puts $summary [format "%-8s worst data slew %.1f ps" $stage [dict get $figures $stage slew]]
}
close $summary
if {[llength $misses]} {
    error "power recovery missed: [join $misses {; }]"
}
