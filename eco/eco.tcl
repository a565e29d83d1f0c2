source flow/setup.tcl
set platform $::env(PLATFORM_DIR)
read_db $::env(BASE_RESULTS)/final.odb
source eco/timing.tcl
source eco/held_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# BASE RECORD
# Master, place and orientation of every cell but fill, to tell the ECO's changes from the rest.
remove_fillers
array set base_cell {}
foreach inst [$block getInsts] {
    set base_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set base_net {}
foreach net [$block getNets] {
    set base_net([$net getName]) 1
}
set list_file [open $::env(REPORTS_DIR)/eco_routed_nets.rpt w]
puts $list_file "# nets routed by the ECO: touched, new, or released with the round and reason"
close $list_file
read_parasitics $::env(BASE_RESULTS)/final.spef
create_ndr -name eco_spaced -spacing {M2:M7 *2}
set spaced_nets {}
set coupling_rows {}

# FROZEN CELLS
# Macros, flops, latches, clock gates, taps and every cell on a clock net keep their masters and places, so
# the clock tree and the registers stay the base's.
set frozen 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
}
foreach cell [get_cells *] {
    if {[get_property $cell is_sequential] || [get_property $cell is_macro]
            || [string match TAPCELL* [get_property $cell ref_name]]} {
        [sta::sta_to_db_inst $cell] setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    incr frozen [$inst isDoNotTouch]
}
puts "ECO froze $frozen cells"

# SIZES
# Each cell's family is its function at every drive, smallest area first. Cells barred by the setup stay out.
array set family {}
foreach library [get_libs *] {
    foreach lib_cell [get_lib_cells -quiet [get_name $library]/*_ASAP7_75t_L] {
        set name [get_name $lib_cell]
        if {[get_property $lib_cell dont_use] || ![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_L$} $name -> function]} {
            continue
        }
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            lappend family($function) [list [get_property $lib_cell area] $name]
        }
    }
}
foreach function [array names family] {
    set family($function) [lmap item [lsort -real -index 0 [lsort -unique -index 1 $family($function)]] {lindex $item 1}]
}

proc family_of {master_name} {
    global family
    if {[regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_L$} $master_name -> function] && [info exists family($function)]} {
        return $family($function)
    }
    return {}
}

proc worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    foreach port [get_ports -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $port slew_max])}]
    }
    return $worst
}

# Nets that a cell drives and those that drive it
proc cell_nets {inst direction} {
    set nets {}
    foreach pin [get_pins -quiet -of_objects $inst -filter direction==$direction] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            lappend nets $net
        }
    }
    return $nets
}

# ROOM IN THE ROWS
# Cells and row segments by the y of each row, to tell whether a larger cell fits where the smaller one stands.
proc row_index {} {
    global row_cells row_segments
    array unset row_cells
    array unset row_segments
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
    }
}

proc has_room {inst width} {
    global row_cells row_segments
    set box [$inst getBBox]
    if {![info exists row_segments([$box yMin])]} {
        # A new buffer stands where it was put in, off the rows, and is legalised later anyway.
        return 1
    }
    set left ""
    set right ""
    foreach segment $row_segments([$box yMin]) {
        if {[lindex $segment 0] <= [$box xMin] && [lindex $segment 1] >= [$box xMax]} {
            lassign $segment left right
        }
    }
    if {$left eq ""} {
        return 0
    }
    foreach item $row_cells([$box yMin]) {
        lassign $item x0 x1 name
        if {$name eq [$inst getName]} {
            continue
        }
        if {$x1 <= [$box xMin]} {
            set left [expr {max($left, $x1)}]
        } elseif {$x0 >= [$box xMax]} {
            set right [expr {min($right, $x0)}]
        }
    }
    return [expr {$right - $left >= $width}]
}

# SLEW REPAIR
# A stronger driver in place first, a buffer where the driver is frozen, the row has no room or no size is
# enough. The aim is 8% under the limit (110 ps), for the wires that routing will change.
set slew_aim [expr {0.92 * $slew_limit}]
set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
array set fresh {}
array set touched {}

# A net that the timer cannot map back to the database (a port's net read through a pin) counts as data.
proc is_clock_net {net} {
    if {[catch {[sta::sta_to_db_net $net] getSigType} type]} {
        return 0
    }
    return [expr {$type eq "CLOCK"}]
}

proc slow_nets {aim} {
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin slew_max] > $aim} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && ![is_clock_net $net]} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    foreach port [get_ports *] {
        if {[get_property $port slew_max] > $aim} {
            set net [get_nets -quiet -of_objects $port]
            if {[llength $net] && ![is_clock_net $net]} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    return [dict keys $nets]
}

# The smallest larger size that brings the cell's outputs under the aim and keeps its inputs under the aim or
# no slower than before
proc upsize {inst aim} {
    global fresh
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch]} {
        return 0
    }
    set original [[$db_inst getMaster] getName]
    set sizes [family_of $original]
    set start [lsearch -exact $sizes $original]
    if {$start < 0} {
        return 0
    }
    set inputs [cell_nets $inst input]
    set input_limit {}
    foreach net $inputs {
        lappend input_limit [expr {max($aim, [worst_slew $net])}]
    }
    foreach size [lrange $sizes [expr {$start + 1}] end] {
        set master [[ord::get_db] findMaster $size]
        if {![has_room $db_inst [$master getWidth]]} {
            break
        }
        $db_inst swapMaster $master
        set fits 1
        foreach net [cell_nets $inst output] {
            if {[worst_slew $net] > $aim} {
                set fits 0
            }
        }
        foreach net $inputs limit $input_limit {
            if {[worst_slew $net] > $limit} {
                set fits 0
            }
        }
        if {$fits} {
            set fresh([$db_inst getName]) resized
            return 1
        }
    }
    $db_inst swapMaster [[ord::get_db] findMaster $original]
    return 0
}

# Frozen cells refuse new drivers on their pins, so they are freed for the moment a buffer goes in front of them.
proc insert_before {loads cell name location} {
    global dbu
    set held {}
    foreach load $loads {
        set inst [[sta::sta_to_db_pin $load] getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name \
        -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]]
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    return $buffer
}

# A buffer beside the driver, or beside the far loads, sized like any other driver
proc buffer_loads {net loads location aim} {
    global fresh dbu
    set buffer [insert_before $loads BUFx2_ASAP7_75t_L load_slew $location]
    set fresh([get_full_name $buffer]) added
    set db_buffer [sta::sta_to_db_inst $buffer]
    foreach size $::buffer_sizes {
        $db_buffer swapMaster [[ord::get_db] findMaster $size]
        if {[worst_slew [lindex [cell_nets $buffer output] 0]] <= $aim && [worst_slew $net] <= $aim} {
            break
        }
    }
    return $buffer
}

proc pin_xy {pin} {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc repair_slew {aim} {
    global class_count
    row_index
    foreach net_name [slow_nets $aim] {
        set net [get_nets $net_name]
        if {[worst_slew $net] <= $aim} {
            continue
        }
        set class [lindex [slew_class $net] 0]
        incr class_count($class)
        set driver [get_pins -quiet -of_objects $net -filter direction==output]
        if {![llength $driver]} {
            set driver [get_ports -of_objects $net -filter direction==input]
        }
        # Output ports stay on the driver's side, beside their own port buffers.
        set loads [get_pins -quiet -of_objects $net -filter direction==input]
        switch $class {
            "weak driver" - "long net" {
                if {![upsize [get_property $driver instance] $aim]} {
                    buffer_loads $net $loads [pin_xy $driver] $aim
                }
            }
            "fixed driver" {
                buffer_loads $net $loads [pin_xy $driver] $aim
            }
            "high fanout" {
                # The far half of the loads, by distance from the driver, moves behind a buffer at its centre.
                lassign [pin_xy $driver] x y
                set by_distance [lsort -integer -index 0 [lmap load $loads {
                    lassign [pin_xy $load] lx ly
                    list [expr {abs($lx - $x) + abs($ly - $y)}] $load $lx $ly
                }]]
                set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
                set sum_x 0
                set sum_y 0
                foreach item $far {
                    incr sum_x [lindex $item 2]
                    incr sum_y [lindex $item 3]
                }
                set centre [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
                buffer_loads $net [lmap item $far {lindex $item 1}] $centre $aim
                if {[worst_slew $net] > $aim} {
                    upsize [get_property $driver instance] $aim
                }
            }
        }
    }
}

# HOLD BUFFER SHARE
# Hold buffers are the cells named by hold repair and the kit's delay cells, the base's and the ECO's. Their
# share is taken of every standard cell but fill and taps.
proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc hold_share {} {
    set hold 0.0
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set area [cell_area $inst]
        set total [expr {$total + $area}]
        if {[string match hold* [$inst getName]] || [regexp {^HB[0-9]} [$master getName]]} {
            set hold [expr {$hold + $area}]
        }
    }
    return [list $hold $total]
}

# A hold buffer goes where every path through it keeps the margin without its delay, at its slow corner delay,
# which is more than it adds anywhere. The largest cells go first, each size by falling slack, and the removal
# stops where the share meets its aim. Buffers that drive a port stay, and so do those that the tool refuses.
proc recover_hold_buffers {share_aim keep aim} {
    global fresh touched removed_count restored_count
    lassign [hold_share] hold total
    set candidates {}
    foreach cell [get_cells -quiet hold*] {
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
            continue
        }
        set name [get_full_name $cell]
        set output [get_pins -quiet $name/Y]
        if {![llength $output]} {
            continue
        }
        lappend candidates [list [cell_area [sta::sta_to_db_inst $cell]] [get_property $output slack_min] $name]
    }
    set candidates [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $candidates]]
    foreach candidate $candidates {
        if {$hold <= $share_aim / 100.0 * $total} {
            break
        }
        set name [lindex $candidate 2]
        set output [get_pins $name/Y]
        set input [get_pins $name/A]
        set delay [expr {[get_property $output arrival_max] - [get_property $input arrival_max]}]
        if {[get_property $output slack_min] - $delay < $keep} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter direction==output]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter direction==input]
        if {![llength $driver] || ![llength $loads]
                || [llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set master [[$inst getMaster] getName]
        set location [$inst getLocation]
        set area [cell_area $inst]
        remove_buffers $name
        if {[[ord::get_db_block] findInst $name] ne "NULL"} {
            continue
        }
        set merged [get_nets -of_objects $driver]
        if {[worst_slew $merged] > $aim} {
            # The driver cannot take the buffer's wire, so the buffer goes back where it stood.
            set buffer [insert_before $loads $master hold $location]
            set fresh([get_full_name $buffer]) added
            incr restored_count
            continue
        }
        set touched([get_full_name $merged]) 1
        set hold [expr {$hold - $area}]
        set total [expr {$total - $area}]
        incr removed_count
    }
}

# HOLD REPAIR
# Delay cells go in front of each end under the margin, one at a time, while the end keeps its setup margin.
proc repair_hold {keep setup_keep} {
    global fresh timing_scenes dbu held_count
    for {set pass 0} {$pass < 6} {incr pass} {
        set paths [find_timing_paths -path_delay min -slack_max $keep -group_path_count 100000 -endpoint_path_count 1 \
            -scenes $timing_scenes]
        set repaired 0
        foreach path $paths {
            set end [get_property $path endpoint]
            if {[get_property $end is_port] || [get_property $end slack_max] < $setup_keep} {
                continue
            }
            set buffer [insert_before $end BUFx2_ASAP7_75t_L hold [pin_xy $end]]
            set fresh([get_full_name $buffer]) added
            incr held_count
            incr repaired
        }
        if {!$repaired} {
            break
        }
    }
}

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells move to legal sites.
proc place_changes {} {
    global fresh base_cell
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![info exists fresh([$inst getName])]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists base_cell($name)] && ![info exists fresh($name)]
                && [lrange $base_cell($name) 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
            set fresh($name) moved
        }
    }
}

# ROUTING
# Only nets whose pins changed or moved are routed, touched nets of the base and the ECO's new nets, and every
# other net keeps its wiring (eco/held_route.tcl). Neighbours join only where a violation of the new wires names
# them or lies near them. A violation left after the route step's rounds stops the stage.
proc route_changes {round} {
    global fresh touched base_net routed_now
    set block [ord::get_db_block]
    foreach name [array names fresh] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                set touched([$net getName]) 1
            }
        }
    }
    set changes {}
    set counts [dict create touched 0 new 0]
    foreach name [lsort [array names touched]] {
        set kind [expr {[info exists base_net($name)] ? "touched" : "new"}]
        lappend changes $name $kind
        dict incr counts $kind
    }
    puts "ECO round $round routes [dict get $counts touched] touched and [dict get $counts new] new nets"
    set list_file [open $::env(REPORTS_DIR)/eco_routed_nets.rpt a]
    puts $list_file "# round $round"
    close $list_file
    set released [route_changed_nets $changes $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(REPORTS_DIR)/eco_routed_nets.rpt]
    if {[file size $::env(REPORTS_DIR)/eco_route_drc.rpt] > 0} {
        error "the router left violations in $::env(REPORTS_DIR)/eco_route_drc.rpt"
    }
    puts "ECO round $round released [llength $released] held nets"
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt
    set routed_now [concat [array names touched] $released]
    return [dict merge $counts [dict create released [llength $released]]]
}

# COUPLING TO HELD NETS
# A held net keeps its wires, but a new wire on the next track adds coupling to its load. Held nets that the
# route took over the slew aim, and above their slew in the base, are the victims. The routed wires that run
# beside them on an adjacent track get a rule of double spacing and are routed again, while the victims and
# every other net stay held. The router does not keep the rule against fixed wiring everywhere, so the victims
# are looked at again after each pass. Held clock nets are left out: respacing the few hundred new wires beside
# them released thousands of neighbours.
proc net_slews {floor} {
    set slews {}
    foreach net_name [slow_nets $floor] {
        dict set slews $net_name [worst_slew [get_nets $net_name]]
    }
    return $slews
}

proc wire_shapes {net} {
    set shape_iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    set shapes {}
    $shape_iterator begin [$net getWire]
    while {[$shape_iterator next $shape]} {
        if {![$shape isVia]} {
            lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::delete_dbWireShapeItr $shape_iterator
    odb::delete_dbShape $shape
    return $shapes
}

# Pairs of routed net and victim with wires on the same layer, alongside each other, less than the layer's
# pitch apart. The victims' wires go into a grid of 2 um cells, which the routed wires look up.
proc adjacent_pairs {victims routed} {
    set block [ord::get_db_block]
    set cell [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set grid {}
    foreach victim $victims {
        set net [$block findNet $victim]
        foreach shape [wire_shapes $net] {
            lassign $shape layer x1 y1 x2 y2
            for {set gx [expr {$x1 / $cell}]} {$gx <= $x2 / $cell} {incr gx} {
                for {set gy [expr {$y1 / $cell}]} {$gy <= $y2 / $cell} {incr gy} {
                    dict lappend grid "[$layer getName] $gx $gy" [list $victim $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    set pairs {}
    foreach name $routed {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        foreach shape [wire_shapes $net] {
            lassign $shape layer x1 y1 x2 y2
            set pitch [$layer getPitch]
            for {set gx [expr {($x1 - $pitch) / $cell}]} {$gx <= ($x2 + $pitch) / $cell} {incr gx} {
                for {set gy [expr {($y1 - $pitch) / $cell}]} {$gy <= ($y2 + $pitch) / $cell} {incr gy} {
                    if {![dict exists $grid "[$layer getName] $gx $gy"]} {
                        continue
                    }
                    foreach item [dict get $grid "[$layer getName] $gx $gy"] {
                        lassign $item victim vx1 vy1 vx2 vy2
                        set overlap_x [expr {min($x2, $vx2) - max($x1, $vx1)}]
                        set overlap_y [expr {min($y2, $vy2) - max($y1, $vy1)}]
                        if {($overlap_x > 0 && $overlap_y <= 0 && -$overlap_y < $pitch)
                                || ($overlap_y > 0 && $overlap_x <= 0 && -$overlap_x < $pitch)} {
                            dict set pairs "$name $victim" 1
                        }
                    }
                }
            }
        }
    }
    return [dict keys $pairs]
}

proc coupling_victims {base_slews aim} {
    global routed_now
    set routed {}
    foreach name $routed_now {
        dict set routed $name 1
    }
    set victims {}
    foreach net_name [slow_nets $aim] {
        if {[catch {sta::sta_to_db_net [get_nets $net_name]} db_net] || [dict exists $routed [$db_net getName]]} {
            continue
        }
        set slew [worst_slew [get_nets $net_name]]
        if {![dict exists $base_slews $net_name] || $slew > [dict get $base_slews $net_name]} {
            lappend victims [$db_net getName]
        }
    }
    return $victims
}

proc space_coupled_nets {round base_slews aim} {
    global routed_now spaced_nets
    set victims [coupling_victims $base_slews $aim]
    set victims_beside {}
    set beside {}
    set aggressors {}
    foreach pair [adjacent_pairs $victims $routed_now] {
        lassign $pair name victim
        dict set victims_beside $victim 1
        dict set beside $name 1
        if {![dict exists $spaced_nets $name]} {
            dict set aggressors $name 1
        }
    }
    set row "round $round: [llength $victims] held nets over [format %.1f $aim] ps, [dict size $victims_beside] of\
        them beside [dict size $beside] routed nets, [dict size $aggressors] of which given double spacing"
    puts "ECO $row"
    lappend ::coupling_rows $row
    if {![dict size $aggressors]} {
        return 0
    }
    remove_fillers
    set changes {}
    foreach name [dict keys $aggressors] {
        assign_ndr -ndr eco_spaced -net $name
        dict set spaced_nets $name $round
        lappend changes $name spaced
    }
    set released [route_changed_nets $changes $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(REPORTS_DIR)/eco_routed_nets.rpt]
    if {[file size $::env(REPORTS_DIR)/eco_route_drc.rpt] > 0} {
        error "the router left violations in $::env(REPORTS_DIR)/eco_route_drc.rpt"
    }
    lappend routed_now {*}$released
    return [dict size $aggressors]
}

# FILL, OUTPUTS AND EXTRACTION
# As in the base's final stage, the database and DEF are written before extraction.
proc finish {spef} {
    global fillers platform
    filler_placement $fillers
    global_connect
    check_placement
    write_db $::env(RESULTS_DIR)/final.odb
    write_def $::env(RESULTS_DIR)/final.def
    write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $::env(RESULTS_DIR)/final.v
    write_sdc -no_timestamp $::env(RESULTS_DIR)/final.sdc
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_parasitics $spef
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X

# Ends under 0 ps of hold and nets within 4% of the slew limit, after extraction. The sign-off's extraction
# read a pin's slew up to 4.4 ps above the flow's, so a net that close to the limit takes another round.
proc misses {} {
    global timing_scenes
    set slew [llength [slow_nets [expr {0.96 * $::slew_limit}]]]
    set hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
        -scenes $timing_scenes]]
    return [list $slew $hold]
}

# ROUNDS
# The first round repairs slew, recovers surplus hold buffers and repairs hold. A later round runs only while the
# extracted layout still misses, and repairs on that extraction.
set hold_keep 5.0
set setup_keep 10.0
set share_aim 9.5
set removed_count 0
set restored_count 0
set held_count 0
array set class_count {}
set base_slews [net_slews [expr {0.85 * $slew_limit}]]
set last_round 5
for {set round 1} {$round <= $last_round} {incr round} {
    for {set pass 0} {$pass < 4 && [llength [slow_nets $slew_aim]]} {incr pass} {
        repair_slew $slew_aim
    }
    if {$round == 1} {
        recover_hold_buffers $share_aim $hold_keep $slew_aim
    }
    repair_hold $hold_keep $setup_keep
    place_changes
    set route_counts($round) [route_changes $round]
    finish $::env(RESULTS_DIR)/final.spef
    for {set pass 1} {$pass <= 2 && [space_coupled_nets $round $base_slews $slew_aim]} {incr pass} {
        finish $::env(RESULTS_DIR)/final.spef
    }
    lassign [misses] slew_misses hold_misses
    puts "ECO round $round: $slew_misses nets within 4% of the slew limit, $hold_misses ends under 0 ps of hold"
    if {!$slew_misses && !$hold_misses} {
        break
    }
    remove_fillers
    array unset touched
    array unset fresh
}

# SUMMARY
set counts [dict create added 0 removed 0 resized 0 moved 0]
set hold_added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    if {![info exists base_cell($name)]} {
        dict incr counts added
        incr hold_added [string match hold* $name]
        continue
    }
    lassign $base_cell($name) master location orient
    if {$master ne [[$inst getMaster] getName]} {
        dict incr counts resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict incr counts moved
    }
}
foreach name [array names base_cell] {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
lassign [hold_share] hold total
set summary [open $::env(REPORTS_DIR)/eco_summary.rpt w]
puts $summary "ECO rounds: [expr {min($round, $last_round)}]"
puts $summary "slew nets repaired by class: [array get class_count]"
foreach routed_round [lsort -integer [array names route_counts]] {
    puts $summary "round $routed_round routed: [dict get $route_counts($routed_round) touched] touched,\
        [dict get $route_counts($routed_round) new] new, [dict get $route_counts($routed_round) released] released nets"
}
foreach row $coupling_rows {
    puts $summary "coupling $row"
}
puts $summary "cells: [dict get $counts added] added ($hold_added hold), [dict get $counts removed] removed,\
    [dict get $counts resized] resized, [dict get $counts moved] moved; $removed_count hold buffers recovered,\
    $restored_count put back"
puts $summary [format "hold buffers: %.1f of %.1f um2, %.2f%%" [expr {$hold / $dbu / $dbu}] [expr {$total / $dbu / $dbu}] \
    [expr {100.0 * $hold / $total}]]
foreach scene $timing_scenes {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0] slack]
    set hold_slack [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0] slack]
    puts $summary [format "%-8s setup %9.2f ps, hold %7.2f ps" $scene $setup $hold_slack]
}
set worst 0.0
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] && ![is_clock_net $net]} {
        set worst [expr {max($worst, [get_property $object slew_max])}]
    }
}
puts $summary [format "nets over %.0f ps: %d, worst data slew %.1f ps" $slew_limit [llength [slow_nets $slew_limit]] $worst]
close $summary
