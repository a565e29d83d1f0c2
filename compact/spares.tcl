source flow/setup.tcl
read_db $::env(RESULTS_DIR)/place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER CONTENTS
# Drives are the smallest that synthesis and repair may use here, since the fractional-drive cells are barred
# for routing and a patch synthesised with the same script never asks for them.
set cluster_cells {
    INVx1_ASAP7_75t_L   2
    INVx3_ASAP7_75t_L   1
    BUFx2_ASAP7_75t_L   1
    BUFx4_ASAP7_75t_L   1
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L  2
    NAND3x1_ASAP7_75t_L 1
    NOR3x1_ASAP7_75t_L  1
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1
    AO21x1_ASAP7_75t_L  1
    OA21x2_ASAP7_75t_L  1
    AO22x1_ASAP7_75t_L  1
    XOR2x2_ASAP7_75t_L  1
    XNOR2x2_ASAP7_75t_L 1
    AND2x2_ASAP7_75t_L  1
    OR2x2_ASAP7_75t_L   1
    SDFHx1_ASAP7_75t_L  2
}
set tie_master TIELOx1_ASAP7_75t_L
set cluster_count $::env(SPARE_CLUSTERS)
set control_share $::env(SPARE_CONTROL_SHARE)

# Registers of the control, CRC, sorter-select and register-port logic
set control_units {u_regs. u_cfg_cdc. u_retry_ctrl. u_sc_engine.u_schedule u_list_unit. u_result_out. u_llr_in.
    u_frozen_set.}

proc um {value} {
    expr {double($value) / $::dbu}
}

# MACROS AND CHANNELS
# The rows stop at each macro's halo. Two macros that face each other across a gap of up to 17 um bound a
# channel that the floorplan keeps for wires: the pin channels between a path's banks (15 um), the clock gap
# (6 um), the port channels of the side columns (16 um) and the unit gaps. A channel runs the length that both
# macros share, plus the halo at its open ends. The middle band and the side bands are wider, and hold logic.
set halo 2.0
set channel_max 17.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
    }
}
set keep_out {}
foreach macro $macros {
    lassign $macro left bottom right top
    lappend keep_out [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}] macro]
}
set channels 0
foreach first $macros {
    lassign $first left1 bottom1 right1 top1
    foreach second $macros {
        lassign $second left2 bottom2 right2 top2
        set low [expr {max($bottom1, $bottom2)}]
        set high [expr {min($top1, $top2)}]
        if {$high > $low && $left2 >= $right1 && $left2 - $right1 <= $channel_max} {
            lappend keep_out [list $right1 [expr {$low - $halo}] $left2 [expr {$high + $halo}] channel]
            incr channels
        }
        set low [expr {max($left1, $left2)}]
        set high [expr {min($right1, $right2)}]
        if {$high > $low && $bottom2 >= $top1 && $bottom2 - $top1 <= $channel_max} {
            lappend keep_out [list [expr {$low - $halo}] $top1 [expr {$high + $halo}] $bottom2 channel]
            incr channels
        }
    }
}
set blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    lappend keep_out [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] blockage]
    incr blockages
}
puts "SPARES [llength $macros] macros, $channels channels and $blockages blockages kept free"

proc kept_free {x y margin} {
    kept_free_box $x $y $x $y $margin
}
proc kept_free_box {x0 y0 x1 y1 margin} {
    foreach box $::keep_out {
        lassign $box left bottom right top
        if {$x1 > $left - $margin && $x0 < $right + $margin && $y1 > $bottom - $margin && $y0 < $top + $margin} {
            return 1
        }
    }
    return 0
}

# ROWS
# Row segments by their height, for the free area below.
set row_height 0.27
set core [$block getCoreArea]
set core_bottom [um [$core yMin]]
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [expr {round(([um [$box yMin]] - $core_bottom) / $row_height)}] \
        [list [um [$box xMin]] [um [$box xMax]]]
}
proc in_row {x y} {
    set line [expr {int(floor(($y - $::core_bottom) / $::row_height))}]
    if {![dict exists $::segments $line]} {
        return 0
    }
    foreach segment [dict get $::segments $line] {
        if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} {
            return 1
        }
    }
    return 0
}

# DEMAND
# The rows are sampled on a 2 um grid. Every free sample carries an equal part of the clusters that spread over
# the rows, so that every part of the logic has spares in reach, and the control registers carry the rest, so
# that clusters gather where the control and register-port logic sits. A sample at least 3 um clear of every
# kept-free box may take a cluster.
set step 2.0
set margin 3.0
set control_bins [dict create]
set channel_cells [dict create]
set control_total 0
set logic_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr logic_cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lassign [$inst getLocation] x y
    set index 0
    foreach box $keep_out {
        lassign $box left bottom right top kind
        if {$kind eq "channel" && [um $x] > $left && [um $x] < $right && [um $y] > $bottom && [um $y] < $top} {
            dict incr channel_cells $index
        }
        incr index
    }
    set name [$inst getName]
    set control 0
    foreach unit $control_units {
        if {[string first $unit $name] == 0} {
            set control 1
        }
    }
    if {!$control} {
        continue
    }
    dict incr control_bins [expr {int([um $x] / $step)}],[expr {int([um $y] / $step)}]
    incr control_total
}

set samples {}
set free_count 0
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
for {set y [expr {$core_bottom + $step / 2}]} {$y < $core_top} {set y [expr {$y + $step}]} {
    for {set x [expr {$core_left + $step / 2}]} {$x < $core_right} {set x [expr {$x + $step}]} {
        if {![in_row $x $y] || [kept_free $x $y 0]} {
            continue
        }
        set key [expr {int($x / $step)}],[expr {int($y / $step)}]
        set control [expr {[dict exists $control_bins $key] ? [dict get $control_bins $key] : 0}]
        lappend samples [list $x $y $control [expr {![kept_free $x $y $margin]}]]
        incr free_count
    }
}
set weighted {}
foreach sample $samples {
    lassign $sample x y control open
    set weight [expr {(1 - $control_share) / $free_count + $control_share * $control / double($control_total)}]
    lappend weighted [list $x $y $weight $open]
}
puts [format "SPARES %d free samples of %.0f um2, %d control registers, %d cells in channels" $free_count \
    [expr {$free_count * $step * $step}] $control_total [tcl::mathop::+ 0 {*}[dict values $channel_cells]]]

# REGIONS
# The samples are cut across the longer side of their extent into parts of equal demand, in proportion to the
# clusters that each part takes, down to one cluster a part.
proc split_demand {points count} {
    if {$count == 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set total [tcl::mathop::+ {*}[lmap point $sorted {lindex $point 2}]]
    set first_count [expr {$count / 2}]
    set aim [expr {$total * $first_count / $count}]
    set sum 0.0
    set cut 0
    foreach point $sorted {
        set sum [expr {$sum + [lindex $point 2]}]
        incr cut
        if {$sum >= $aim} {
            break
        }
    }
    set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
    concat [split_demand [lrange $sorted 0 $cut-1] $first_count] \
        [split_demand [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

# A cluster goes to the open sample nearest a point.
proc nearest_open {points cx cy} {
    set best ""
    foreach point $points {
        lassign $point x y weight open
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$open && ($best eq "" || $distance < [lindex $best 2])} {
            set best [list $x $y $distance]
        }
    }
    return $best
}

# CHANNEL MOUTHS
# Placement fills the pin channels with the paths' logic and hold buffers, and no spare may stand among them. A
# channel with more than 20 cells gets a cluster of its own at the open sample nearest its centre, which lies at
# its mouth, and the demand shares out the rest.
set targets {}
dict for {index count} $channel_cells {
    if {$count <= 20} {
        continue
    }
    lassign [lindex $keep_out $index] left bottom right top
    lappend targets [lrange [nearest_open $weighted [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]] 0 1]
}
set mouths [llength $targets]

# A region's cluster goes to its centre of demand. A narrow region beside a channel may have no open sample, and
# then takes the nearest one outside it.
foreach region [split_demand $weighted [expr {$cluster_count - $mouths}]] {
    set total [tcl::mathop::+ {*}[lmap point $region {lindex $point 2}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $region {expr {[lindex $point 0] * [lindex $point 2]}}]] / $total}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $region {expr {[lindex $point 1] * [lindex $point 2]}}]] / $total}]
    set best [nearest_open $region $cx $cy]
    if {$best eq ""} {
        set best [nearest_open $weighted $cx $cy]
    }
    lappend targets [lrange $best 0 1]
}

# Numbered by bands of 20 um from the south edge, west to east
set targets [lsort -integer -index 2 [lsort -real -index 0 [lmap target $targets {
    list {*}$target [expr {int(([lindex $target 1] - $core_bottom) / 20.0)}]}]]]

# CLUSTERS
# Every input of a cluster is on its tie cell's net and every output is left open. Spare gates, tie cells and
# tie nets are dont_touch, so that repair neither buffers a tie net nor sizes or removes a spare. The spare
# flops stay free until the clock stage, because the tree builder stops on a dont_touch flop.
set spares {}
set cluster 0
foreach target $targets {
    lassign $target x y
    set prefix [format spare_%03d $cluster]
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    lappend spares $tie
    set index 0
    foreach {master_name count} $cluster_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set spare [odb::dbInst_create $block $master [format %s_%02d $prefix $index]]
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            $spare setLocation {*}$location
            $spare setPlacementStatus PLACED
            if {![string match SDFH* $master_name]} {
                $spare setDoNotTouch 1
            }
            lappend spares $spare
            incr index
        }
    }
    $low setDoNotTouch 1
    incr cluster
}
global_connect

# LEGAL PLACES
# Every cell of the placement is locked while the legaliser finds sites for the spares, so that only they move.
# They are then fixed, so that no later legalisation pushes one into a channel.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach spare $spares {
    $spare setPlacementStatus FIRM
}
check_placement

# CHECKS
# No spare may reach into a kept-free box or stand off its cluster's target by more than 10 um.
set worst_move 0.0
set misplaced {}
foreach spare $spares {
    set box [$spare getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    regexp {^spare_(\d+)_} [$spare getName] -> cluster
    lassign [lindex $targets [scan $cluster %d]] tx ty
    set worst_move [expr {max($worst_move, abs($x - $tx) + abs($y - $ty))}]
    if {[kept_free_box [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] -0.001]} {
        lappend misplaced [$spare getName]
    }
}
if {[llength $misplaced]} {
    error "[llength $misplaced] spares stand in a kept-free channel or halo, first [lindex $misplaced 0]"
}
if {$worst_move > 10} {
    error [format "a spare stands %.1f um from its cluster's target" $worst_move]
}

# REPORT
set counts [dict create]
set spare_area 0.0
foreach spare $spares {
    set master [$spare getMaster]
    dict incr counts [$master getName]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report [format "%d clusters, %d spare cells and %d tie cells, %.1f um2" $cluster_count \
    [expr {[llength $spares] - $cluster_count}] $cluster_count $spare_area]
puts $report [format "share of standard-cell area at placement %.2f%%, of cells %.2f%%" \
    [expr {100 * $spare_area / ($cell_area + $spare_area)}] \
    [expr {100.0 * [llength $spares] / ($logic_cells + [llength $spares])}]]
puts $report [format "%d clusters at channel mouths, largest move from a cluster's target %.1f um" $mouths $worst_move]
puts $report ""
foreach master [lsort [dict keys $counts]] {
    puts $report [format "%-24s %5d" $master [dict get $counts $master]]
}
puts $report ""
set cluster 0
foreach target $targets {
    puts $report [format "spare_%03d %8.2f %8.2f" $cluster {*}[lrange $target 0 1]]
    incr cluster
}
close $report
puts [format "SPARES %d clusters of %d cells, %.1f um2, %.2f%% of standard-cell area, largest move %.1f um" \
    $cluster_count [expr {[llength $spares] / $cluster_count}] $spare_area \
    [expr {100 * $spare_area / ($cell_area + $spare_area)}] $worst_move]

write_db $::env(RESULTS_DIR)/spares.odb
write_def $::env(RESULTS_DIR)/spares.def
