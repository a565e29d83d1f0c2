source flow/setup.tcl
set stage_start [clock seconds]
read_db $::env(START_RESULTS)/final.odb
foreach {rvt_corner flavour} {ss SS ff FF} {
    source scripts/rvt_views.tcl
}
unset rvt_corner
source eco/timing.tcl
source eco/held_route.tcl
source metal/summary.tcl
source metal/edits.tcl
layout_settings
set block [ord::get_db_block]

# PATCH FILE
# Tcl has no JSON reader here, and the patch holds only objects, arrays, strings, numbers and null, so a small
# recursive reader turns it into dicts and lists.
proc json_skip {text index} {
    regexp -start $index -indices {\A\s*} $text span
    return [expr {[lindex $span 1] + 1}]
}

proc json_value {text indexName} {
    upvar 1 $indexName index
    set index [json_skip $text $index]
    set char [string index $text $index]
    if {$char eq "\{" || $char eq "\["} {
        set close [expr {$char eq "\{" ? "\}" : "\]"}]
        set items {}
        incr index
        set index [json_skip $text $index]
        if {[string index $text $index] eq $close} {
            incr index
            return $items
        }
        while {true} {
            if {$char eq "\{"} {
                set key [json_value $text index]
                set index [json_skip $text $index]
                if {[string index $text $index] ne ":"} {
                    error "patch file: ':' expected at character $index"
                }
                incr index
                lappend items $key
            }
            lappend items [json_value $text index]
            set index [json_skip $text $index]
            set next [string index $text $index]
            incr index
            if {$next eq $close} {
                return $items
            }
            if {$next ne ","} {
                error "patch file: ',' or '$close' expected at character [expr {$index - 1}]"
            }
        }
    }
    if {[regexp -start $index {\A"((?:[^"\\]|\\.)*)"} $text whole body]} {
        incr index [string length $whole]
        return [subst -nocommands -novariables $body]
    }
    if {[regexp -start $index {\A(-?[0-9][0-9.eE+-]*|true|false|null)} $text whole]} {
        incr index [string length $whole]
        return $whole
    }
    error "patch file: unexpected text at character $index"
}

set handle [open $::env(PATCH_JSON)]
set patch_text [read $handle]
close $handle
set index 0
set patch [json_value $patch_text index]
foreach key {cells rewire disconnect new_nets} {
    if {![dict exists $patch $key]} {
        dict set patch $key {}
    }
}
if {[dict exists $patch shortage] && [dict get $patch shortage] ne "null"} {
    error "the patch names a spare shortage: [dict get $patch shortage]"
}

# SPARE CHECK
# Every spare that the patch names must be free before anything changes.
set faults {}
set used {}
foreach cell [dict get $patch cells] {
    set name [dict get $cell inst]
    set inst [find_object Inst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name does not exist"
        continue
    }
    if {[dict exists $used [$inst getName]]} {
        lappend faults "$name is named twice"
        continue
    }
    dict set used [$inst getName] [[$inst getMaster] getName]
    set fault [spare_fault $inst]
    if {$fault ne ""} {
        lappend faults "$name $fault"
    }
    # The power recovery may have left a spare RVT, so the type is compared without the threshold voltage.
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_S?[LR]$} $master {}] ne [regsub {_ASAP7_75t_S?[LR]$} [dict get $cell master] {}]} {
        lappend faults "$name is $master, not [dict get $cell master]"
    }
    set pins [lsort [lmap iterm [signal_iterms $inst] {[$iterm getMTerm] getName}]]
    if {$pins ne [lsort [dict keys [dict get $cell connect]]]} {
        lappend faults "$name has pins $pins, the patch connects [lsort [dict keys [dict get $cell connect]]]"
    }
}
foreach item [dict get $patch rewire] {
    set inst [find_object Inst [dict get $item inst]]
    if {$inst eq "NULL" || [$inst findITerm [dict get $item pin]] eq "NULL"} {
        lappend faults "rewire: no pin [dict get $item inst]/[dict get $item pin]"
    } elseif {[string match spare_* [$inst getName]]} {
        lappend faults "rewire: [dict get $item inst] is a spare"
    }
}
foreach item [dict get $patch disconnect] {
    set inst [find_object Inst [dict get $item inst]]
    if {$inst eq "NULL" || [$inst findITerm [dict get $item pin]] eq "NULL"} {
        lappend faults "disconnect: no pin [dict get $item inst]/[dict get $item pin]"
    }
}
foreach name [dict get $patch new_nets] {
    if {[find_object Net $name] ne "NULL"} {
        lappend faults "new net $name exists already"
    }
}
set named_nets [lmap item [dict get $patch rewire] {dict get $item net}]
foreach cell [dict get $patch cells] {
    lappend named_nets {*}[dict values [dict get $cell connect]]
}
foreach name [lsort -unique $named_nets] {
    if {$name ni [dict get $patch new_nets] && [find_object Net $name] eq "NULL"} {
        lappend faults "net $name does not exist and is not new"
    }
}
if {[llength $faults]} {
    error "the patch can't be applied: [join $faults {; }]"
}

# START
set start_cells [cell_record]
read_parasitics $::env(START_RESULTS)/final.spef
set start_rows [timing_rows start]

# EDITS
foreach name [dict get $patch new_nets] {
    new_net $name
}
foreach cell [dict get $patch cells] {
    set inst [find_object Inst [dict get $cell inst]]
    dict for {pin net_name} [dict get $cell connect] {
        move_pin $inst $pin $net_name
    }
}
foreach item [dict get $patch rewire] {
    move_pin [find_object Inst [dict get $item inst]] [dict get $item pin] [dict get $item net]
}
foreach item [dict get $patch disconnect] {
    move_pin [find_object Inst [dict get $item inst]] [dict get $item pin] ""
}

# NET CHECK
# A changed net with loads needs exactly one driver, and must be a signal or clock net so that the router takes
# it. One left with no pin at all loses its wires and goes.
set faults {}
set removed_nets {}
foreach net [concat [dict values $touched] [dict values $fresh]] {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers == 0 && $loads == 0} {
        lappend removed_nets [$net getName]
        continue
    }
    if {$drivers != 1 && $loads > 0} {
        lappend faults "[$net getName] has $drivers drivers"
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        lappend faults "[$net getName] is a [$net getSigType] net, which the router does not take"
    }
}
if {[llength $faults]} {
    error "the patched netlist is broken: [join $faults {; }]"
}
foreach name $removed_nets {
    set net [$block findNet $name]
    set touched [dict remove $touched $name]
    set fresh [dict remove $fresh $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set lifted [lsearch -all -inline -not -exact $lifted $net]
    odb::dbNet_destroy $net
}
set changes [cell_changes $start_cells]
if {[llength $changes]} {
    error "the edits changed cells: [join [lrange $changes 0 9] {; }]"
}
puts "METAL [llength [dict get $patch cells]] spares used, [dict size $touched] nets touched,\
    [dict size $fresh] new, [llength $removed_nets] left without pins"

# HOLD ON SPARES
# A new path between registers of the two clocks is timed in the shift mode, where it can miss hold by tens of ps,
# and the shipped bits beside it carry hold buffers that it lacks. A metal-only change can add delay only through
# free spares, so an end under 0 ps takes buffers from the nearest clusters in front of its pin until the estimate,
# with the changed nets' wires estimated from their pins, keeps the aim. The aim leaves room for the routed wires:
# on the first case the extracted hold came out 12 ps under the estimate at FF in the shift mode.
set hold_aim 20.0
set reach [expr {round([expr {[info exists ::env(METAL_REACH_UM)] ? $::env(METAL_REACH_UM) : 45}] \
    * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set hold_buffers {}
set hold_ends {}
set hold_faults {}
proc end_slack {pin delay} {
    global timing_scenes
    set worst 1e9
    foreach path [find_timing_paths -path_delay $delay -to $pin -scenes $timing_scenes] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc nearest_buffer {iterm} {
    global reach used
    lassign [[$iterm getInst] getLocation] x y
    set best NULL
    set best_key {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|AND2|OR2)} $master kind] || ![string match spare_* [$inst getName]]
                || [dict exists $used [$inst getName]] || [spare_fault $inst] ne ""} {
            continue
        }
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        set key [list [expr {$distance > $reach}] [expr {$kind ne "BUF"}] $distance]
        if {$best eq "NULL" || $key < $best_key} {
            set best $inst
            set best_key $key
        }
    }
    if {$best ne "NULL" && [lindex $best_key 0]} {
        return NULL
    }
    return $best
}

set hold_misses [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
    -scenes $timing_scenes]
foreach path $hold_misses {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        lappend hold_faults "[get_full_name $pin] is a port"
        continue
    }
    set pin_name [get_full_name $pin]
    if {[dict exists $hold_ends $pin_name]} {
        continue
    }
    dict set hold_ends $pin_name 0
    set iterm [sta::sta_to_db_pin $pin]
    set setup_start [end_slack $pin max]
    while {[set slack [end_slack $pin min]] < $hold_aim} {
        set spare [nearest_buffer $iterm]
        if {$spare eq "NULL"} {
            lappend hold_faults "$pin_name at [format %.1f $slack] ps, no free buffer within reach"
            break
        }
        set number [expr {[llength $hold_buffers] + 1}]
        while {[$block findNet metal_hold_$number] ne "NULL"} {
            incr number
        }
        set name metal_hold_$number
        new_net $name
        set driven [[$iterm getNet] getName]
        foreach spare_iterm [signal_iterms $spare] {
            if {[$spare_iterm isInputSignal]} {
                move_pin $spare [[$spare_iterm getMTerm] getName] $driven
            } else {
                move_pin $spare [[$spare_iterm getMTerm] getName] $name
            }
        }
        move_pin [$iterm getInst] [[$iterm getMTerm] getName] $name
        dict set used [$spare getName] [[$spare getMaster] getName]
        lappend hold_buffers [$spare getName]
        dict incr hold_ends $pin_name
        if {[end_slack $pin max] < min(0.0, $setup_start)} {
            lappend hold_faults "$pin_name would miss setup with [dict get $hold_ends $pin_name] buffers"
            break
        }
    }
    puts [format "METAL hold end %s: %d spare buffers, estimate %.1f ps" $pin_name [dict get $hold_ends $pin_name] \
        [end_slack $pin min]]
}
if {[llength $hold_faults]} {
    error "hold can't be mended on spares: [join $hold_faults {; }]"
}

# ROUTE
set routed_list $::env(REPORTS_DIR)/metal_routed_nets.rpt
set list_file [open $routed_list w]
puts $list_file "# nets routed by the metal-only ECO: touched, new, or released with the round and reason"
close $list_file
write_connected $::env(REPORTS_DIR)/metal_connected_pins.rpt w
set released [route_edits $routed_list $start_cells]

# OUTPUTS
write_layout
file copy -force $::env(START_RESULTS)/scan_chains.txt $::env(RESULTS_DIR)

# SUMMARY
set types [dict create]
foreach master [dict values $used] {
    dict incr types [regsub {_ASAP7_75t_S?[LR]$} $master {}]
}
set summary [open $::env(REPORTS_DIR)/metal_summary.rpt w]
puts $summary "case: [dict get $patch case]"
puts $summary "spares used: [dict size $used]"
foreach type [lsort [dict keys $types]] {
    puts $summary [format "  %-16s %3d" $type [dict get $types $type]]
}
puts $summary "hold buffers on spares: [llength $hold_buffers] at [dict size $hold_ends] ends"
puts $summary "nets rerouted: [dict size $touched] touched, [dict size $fresh] new, [llength $released] released;\
    [llength $removed_nets] left without pins and removed"
puts $summary "cells added, removed, moved, resized: 0"
puts $summary [join $start_rows \n]
puts $summary "layout run time: [expr {[clock seconds] - $stage_start}] s at $::env(NUM_CORES) threads"
close $summary
