# HELD WIRING
# The router moves wires of nets that it was not asked to route: it cleans up pin stubs and patches across the
# whole die and pushes neighbours aside. Dont-touch does not stop it, fixed wiring does, so every other net's
# wiring is fixed while the router works and takes its own type again afterwards.
proc hold_wiring {nets} {
    set held {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        lappend held [list $net [$net getWireType]]
        $net setWireType FIXED
    }
    return $held
}

proc release_wiring {held} {
    foreach item $held {
        lassign $item net type
        $net setWireType $type
    }
}

# Nets that the router's report names, and the boxes of its violations in database units
proc read_violations {report} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set names {}
    set boxes {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {whole name} [regexp -all -inline {net:(\S+)} $sources] {
                dict set names $name 1
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line \
                -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        }
    }
    close $handle
    return [list [dict keys $names] $boxes]
}

# Signal and clock nets outside the routed set
proc other_nets {free} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $free [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Nets with a wire or via within the margin of a box
proc nets_near {nets boxes margin} {
    set shape_iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    set near {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set bounds [$wire getBBox]
        set hits {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[$bounds xMin] <= $x2 + $margin && [$bounds xMax] >= $x1 - $margin
                    && [$bounds yMin] <= $y2 + $margin && [$bounds yMax] >= $y1 - $margin} {
                lappend hits $box
            }
        }
        if {![llength $hits]} {
            continue
        }
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            foreach box $hits {
                lassign $box x1 y1 x2 y2
                if {[$shape xMin] <= $x2 + $margin && [$shape xMax] >= $x1 - $margin
                        && [$shape yMin] <= $y2 + $margin && [$shape yMax] >= $y1 - $margin} {
                    lappend near $net
                    break
                }
            }
            if {[lindex $near end] eq $net} {
                break
            }
        }
    }
    odb::delete_dbWireShapeItr $shape_iterator
    odb::delete_dbShape $shape
    return $near
}

# RULED NEIGHBOURS
# Rectangles of a net's wiring as layer, box and the layer rule that a wire follows ("" for taper wires, vias
# and patches). Wires take the rule's width and half of it as extension unless the point gives its own.
proc wire_rects {net} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $rects
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set rule ""
    set last {}
    while {true} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set rule ""
            set last {}
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            set layer [$decoder getLayer]
            if {[llength $last] && [lrange $last 0 1] ne [lrange $point 0 1]} {
                set width [expr {$rule ne "" ? [$rule getWidth] : [$layer getWidth]}]
                lappend rects [list [$layer getName] {*}[wire_box $last $point [expr {$width / 2}]] $rule]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign $last x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] ""]
                }
            }
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lassign $last x y
            lassign [$decoder getRect] x1 y1 x2 y2
            lappend rects [list [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] \
                [expr {$x + $x2}] [expr {$y + $y2}] ""]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $rects
}

proc wire_box {start end half} {
    lassign $start x1 y1 extension1
    lassign $end x2 y2 extension2
    if {$extension1 eq ""} {
        set extension1 $half
    }
    if {$extension2 eq ""} {
        set extension2 $half
    }
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
    }
    if {$y1 == $y2} {
        return [list [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y2 + $half}]]
    }
    return [list [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x2 + $half}] [expr {$y2 + $extension2}]]
}

# Wires of held nets that follow a rule with a spacing of its own, as net, layer, box and that spacing
proc ruled_wires {nets} {
    set wires {}
    foreach net $nets {
        if {[$net getNonDefaultRule] eq "NULL"} {
            continue
        }
        foreach rect [wire_rects $net] {
            lassign $rect layer x1 y1 x2 y2 rule
            if {$rule ne "" && [$rule getSpacing] > 0} {
                lappend wires [list $net $layer $x1 $y1 $x2 $y2 [$rule getSpacing]]
            }
        }
    }
    return $wires
}

# Places where a wire or via of a routed net runs alongside a ruled wire closer than its rule's spacing, as
# ruled net, routed net, layer, gap and run in database units. The ruled wires go into a grid of 2 um cells.
proc ruled_places {wires routed} {
    set cell [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set grid {}
    foreach wire $wires {
        lassign $wire net layer x1 y1 x2 y2 spacing
        for {set gx [expr {($x1 - $spacing) / $cell}]} {$gx <= ($x2 + $spacing) / $cell} {incr gx} {
            for {set gy [expr {($y1 - $spacing) / $cell}]} {$gy <= ($y2 + $spacing) / $cell} {incr gy} {
                dict lappend grid "$layer $gx $gy" $wire
            }
        }
    }
    set places {}
    foreach net $routed {
        foreach rect [wire_rects $net] {
            lassign $rect layer x1 y1 x2 y2
            for {set gx [expr {$x1 / $cell}]} {$gx <= $x2 / $cell} {incr gx} {
                for {set gy [expr {$y1 / $cell}]} {$gy <= $y2 / $cell} {incr gy} {
                    if {![dict exists $grid "$layer $gx $gy"]} {
                        continue
                    }
                    foreach wire [dict get $grid "$layer $gx $gy"] {
                        lassign $wire ruled_net - wx1 wy1 wx2 wy2 spacing
                        if {$ruled_net eq $net} {
                            continue
                        }
                        set overlap_x [expr {min($x2, $wx2) - max($x1, $wx1)}]
                        set overlap_y [expr {min($y2, $wy2) - max($y1, $wy1)}]
                        if {$overlap_x > 0 && $overlap_y > 0} {
                            set gap 0
                            set run [expr {max($overlap_x, $overlap_y)}]
                        } elseif {$overlap_x > 0} {
                            set gap [expr {-$overlap_y}]
                            set run $overlap_x
                        } elseif {$overlap_y > 0} {
                            set gap [expr {-$overlap_x}]
                            set run $overlap_y
                        } else {
                            continue
                        }
                        set place [list [$ruled_net getName] [$net getName] $layer]
                        if {$gap < $spacing && (![dict exists $places $place] || $gap < [lindex [dict get $places $place] 0])} {
                            dict set places $place [list $gap $run]
                        }
                    }
                }
            }
        }
    }
    return $places
}

# The router keeps the layer's spacing to fixed wiring but not a held net's own rule. A strip of obstruction
# on each side of a ruled wire, from the layer's minimum spacing out to the rule's, takes the tracks that the
# rule keeps free and is itself at legal spacing from the wire. The strips live only while the router works.
proc add_keepouts {wires} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set keepouts {}
    foreach wire $wires {
        lassign $wire net layer_name x1 y1 x2 y2 spacing
        set layer [$tech findLayer $layer_name]
        set minimum [$layer getSpacing]
        if {$spacing <= $minimum} {
            continue
        }
        if {$x2 - $x1 >= $y2 - $y1} {
            set strips [list [list $x1 [expr {$y2 + $minimum}] $x2 [expr {$y2 + $spacing}]] \
                [list $x1 [expr {$y1 - $spacing}] $x2 [expr {$y1 - $minimum}]]]
        } else {
            set strips [list [list [expr {$x2 + $minimum}] $y1 [expr {$x2 + $spacing}] $y2] \
                [list [expr {$x1 - $spacing}] $y1 [expr {$x1 - $minimum}] $y2]]
        }
        foreach strip $strips {
            lassign $strip sx1 sy1 sx2 sy2
            set sx1 [expr {max($sx1, [$die xMin])}]
            set sy1 [expr {max($sy1, [$die yMin])}]
            set sx2 [expr {min($sx2, [$die xMax])}]
            set sy2 [expr {min($sy2, [$die yMax])}]
            if {$sx2 > $sx1 && $sy2 > $sy1} {
                lappend keepouts [odb::dbObstruction_create $block $layer $sx1 $sy1 $sx2 $sy2]
            }
        }
    }
    return $keepouts
}

proc remove_keepouts {keepouts} {
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
}

# ROUTING OF CHANGED NETS
# Held wiring is fixed to the router, which neither counts nor mends a fault against it. Each round is therefore
# checked with every net released, and the held nets that a violation names join the routed set with their wires
# as a start, from the second round also those within a growing margin of it. A changed net that a violation
# names is routed anew. The first round stops after three iterations, because later ones are spent on pins that
# held wiring hems in and that the next round frees. Nets with a rule of their own are released only when a
# violation names them. With keepouts, the held nets' ruled wires get their strips in every round. Returns the
# released nets with their reasons, and the router's message if it stopped.
proc route_rounds {changed drc_report bottom_layer keepouts label} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set check_report [file rootname $drc_report]_check[file extension $drc_report]
    set free $changed
    set released {}
    set iterations {3 64 64 64}
    set margins {0.0 0.5 1.0 2.0}
    set stopped 0
    set message ""
    for {set round 1} {true} {incr round} {
        drt::check_drc -output_file $check_report
        set reports [list $check_report]
        if {$round > 1} {
            if {!$stopped && [file size $drc_report] == 0 && [file size $check_report] == 0} {
                break
            }
            lappend reports $drc_report
        }
        if {$round > [llength $iterations]} {
            break
        }

        # Violations to routed set
        set names {}
        set boxes {}
        foreach report $reports {
            lassign [read_violations $report] report_names report_boxes
            lappend names {*}$report_names
            lappend boxes {*}$report_boxes
        }
        foreach name [lsort -unique $names] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {![dict exists $free $name]} {
                dict set free $name $net
                dict set released $name "named round $round$label"
            } elseif {$round > 1 && [dict exists $changed $name] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set margin_um [lindex $margins [expr {$round - 1}]]
        set margin [expr {round($margin_um * $dbu)}]
        if {$margin > 0} {
            foreach net [nets_near [other_nets $free] $boxes $margin] {
                if {[$net getNonDefaultRule] ne "NULL"} {
                    continue
                }
                dict set free [$net getName] $net
                dict set released [$net getName] "near $margin_um um round $round$label"
            }
        }

        # Route
        set held_nets [other_nets $free]
        set strips {}
        if {$keepouts} {
            set strips [add_keepouts [ruled_wires $held_nets]]
        }
        set held [hold_wiring $held_nets]
        puts "Route round $round$label: [dict size $changed] changed and [dict size $released] released nets routed,\
            [llength $held] held, [llength $strips] keepouts"
        global_route -allow_congestion
        # The error that stops the router carries only its code, so the router's own lines are kept to read.
        set stopped [catch {tee -variable router_log [list detailed_route -output_drc $drc_report \
            -bottom_routing_layer $bottom_layer -top_routing_layer M7 -verbose 1 \
            -droute_end_iter [lindex $iterations [expr {$round - 1}]]]} message]
        if {$stopped && [info exists router_log]} {
            set message [join [concat [list $message] [lsearch -all -inline [split $router_log \n] {*ERROR*}]] \n]
        }
        unset -nocomplain router_log
        release_wiring $held
        remove_keepouts $strips
        if {$keepouts} {
            # The router marks line ends near a strip, which has no meaning once the strips are gone. The
            # check of the next round is the verdict.
            close [open $drc_report w]
        }

        # A pin without access stops the router. The nets that its message names lose their wires and join the
        # routed set. Where it names a cell pin that held wiring shuts in, so do the pin's net and every net with
        # wiring within 0.5 um of the cell.
        if {$stopped} {
            set stop_nets {}
            foreach {whole name} [regexp -all -inline {net ([^ ,;:]+)} $message] {
                lappend stop_nets [$block findNet $name]
            }
            foreach {whole inst_name pin_name} [regexp -all -inline {No access point for ([^ /]+)/(\S+) } $message] {
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    continue
                }
                set iterm [$inst findITerm $pin_name]
                if {$iterm ne "NULL"} {
                    lappend stop_nets [$iterm getNet]
                }
                set bounds [$inst getBBox]
                set cell_box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
                foreach net [nets_near [other_nets $free] [list $cell_box] [expr {round(0.5 * $dbu)}]] {
                    if {[$net getNonDefaultRule] eq "NULL"} {
                        lappend stop_nets $net
                    }
                }
            }
            set named 0
            foreach net $stop_nets {
                if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
                    set name [$net getName]
                    if {![dict exists $free $name]} {
                        dict set released $name "stop round $round$label"
                    }
                    dict set free $name $net
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                    incr named
                }
            }
            if {!$named} {
                error $message
            }
        }
    }
    return [list $released [expr {$stopped ? $message : ""}]]
}

proc routed_places {changed released} {
    set routed $changed
    foreach name [dict keys $released] {
        dict set routed $name [[ord::get_db_block] findNet $name]
    }
    return [ruled_places [ruled_wires [other_nets $routed]] [dict values $routed]]
}

# Changes are given as pairs of net name and class, and every routed net goes to the list with its class, or as
# released with the round and the reason that freed it. The ECO routes from M1, the pin repair from M2.
# A routed wire that runs beside a held net's ruled wire closer than the rule is routed anew in a spacing pass,
# with every other net held and strips beside the ruled wires. Places that are left go to the report.
proc route_changed_nets {changes drc_report net_list {bottom_layer M1}} {
    set block [ord::get_db_block]
    set changed {}
    set class {}
    foreach {name kind} $changes {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed $name $net
            dict set class $name $kind
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    lassign [route_rounds $changed $drc_report $bottom_layer 0 ""] released stop_message

    # Spacing passes
    set places {}
    for {set pass 1} {$stop_message eq "" && $pass <= 2} {incr pass} {
        set places [routed_places $changed $released]
        puts "Ruled spacing pass $pass: [dict size $places] places beside held ruled wires"
        if {![dict size $places]} {
            break
        }
        set crowding {}
        dict for {place figures} $places {
            lassign $place ruled_name name layer
            dict set crowding $name [$block findNet $name]
        }
        dict for {name net} $crowding {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        lassign [route_rounds $crowding $drc_report $bottom_layer 1 " of spacing pass $pass"] more stop_message
        dict for {name reason} $more {
            if {![dict exists $changed $name] && ![dict exists $released $name]} {
                dict set released $name $reason
            }
        }
        set places {}
    }
    if {$stop_message eq "" && $pass > 2} {
        set places [routed_places $changed $released]
    }

    # Routed nets
    set list_file [open $net_list a]
    dict for {name kind} $class {
        puts $list_file "$kind $name"
    }
    dict for {name reason} $released {
        puts $list_file "released $name $reason"
    }
    close $list_file

    # What is left, for the caller
    set check_report [file rootname $drc_report]_check[file extension $drc_report]
    set target [open $drc_report a]
    if {[file size $check_report] > 0} {
        set source [open $check_report]
        puts -nonewline $target [read $source]
        close $source
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    dict for {place figures} $places {
        lassign $place ruled_name name layer
        lassign $figures gap run
        puts $target [format "ruled spacing: %s beside held %s on %s, gap %.3f um, run %.3f um" $name $ruled_name \
            $layer [expr {double($gap) / $dbu}] [expr {double($run) / $dbu}]]
    }
    close $target
    if {$stop_message ne ""} {
        error "the router stopped in every round: $stop_message"
    }
    puts "Routed [dict size $changed] changed nets and [dict size $released] released neighbours"
    return [dict keys $released]
}
