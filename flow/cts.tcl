source flow/setup.tcl
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well before the flops around them, and
# hold repair would pay for the gap. Their clock pins are taken off the tree now and given a buffer of their own later.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend macro_clock_pins $iterm [$net getName]
                $iterm disconnect
            }
        }
    }
}
puts "CTS took [expr {[llength $macro_clock_pins] / 2}] macro clock pins off the tree"

# CLOCK TREE
# BUFx12 buffers on M5 estimates, aiming under the 90 ps limit so that routed wires still leave room. The
# root is a small buffer because the port's driver and its 10 fF load leave little slew for a large input pin.
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_slew 65 -max_skew 40

# MACRO CLOCK BUFFERS
# Each macro gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest leaf buffer
# of the ungated tree. The macro then sits at the depth of the flops around it, never behind the clock gate.
proc ungated_from {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set flops 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    set input [[$inst findITerm A] getNet]
    if {$flops && [ungated_from $input clk_dec]} {
        lappend leaves [list {*}[$inst getLocation] $input]
    }
}
if {![llength $leaves]} {
    error "the decoder clock has no ungated leaf for the macros"
}

set macro_pins {}
foreach {iterm net_name} $macro_clock_pins {
    if {$net_name ne "clk_dec"} {
        error "macro pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was on $net_name, not clk_dec"
    }
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
dict for {name pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf lx ly net
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_x $lx
            set best_y $ly
        }
    }
    # The ungated leaves lie up to 90 um from the south path banks. One wire of that length, on either side of
    # the macro's buffer, gave 105 to 138 ps of slew, so relays split it into spans of at most 40 um. The
    # macro's own buffer starts just outside its pin wall, and all are legalised with the rest.
    set macro [[lindex $pins 0] getInst]
    lassign [$macro getLocation] mx my
    set offset [expr {$x < $mx + [[$macro getMaster] getWidth] / 2 ? -3 * $dbu : 3 * $dbu}]
    set end_x [expr {$x + $offset}]
    set spans [expr {max(1, int(ceil(double(abs($end_x - $best_x) + abs($y - $best_y)) / (40 * $dbu))))}]
    set source $best
    for {set relay 1} {$relay < $spans} {incr relay} {
        set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_${index}_relay_$relay]
        $buffer setLocation [expr {int($best_x + ($end_x - $best_x) * $relay / $spans)}] \
            [expr {int($best_y + ($y - $best_y) * $relay / $spans)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        set source [odb::dbNet_create $block clknet_macro_${index}_relay_$relay]
        $source setSigType CLOCK
        [$buffer findITerm Y] connect $source
    }
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_$index]
    $buffer setLocation [expr {int($end_x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    incr index
}

# CLOCK ROOTS
# Each clock's root buffer stands below its pin on the north edge, so that the port's weak driver sees only a
# short wire and the root drives the trunk. Left to the tree builder, the decoder clock's root once stood in
# the middle of the die, and the port's wire then gave 139 ps of slew at SS.
set core [$block getCoreArea]
foreach port {clk_dec clk_reg} {
    set bterm [$block findBTerm $port]
    set port_iterms [[$bterm getNet] getITerms]
    if {[llength $port_iterms] != 1} {
        error "clock port $port drives [llength $port_iterms] pins, not one root buffer"
    }
    set root [[lindex $port_iterms 0] getInst]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    $root setLocation [expr {$pin_x - [[$root getMaster] getWidth] / 2}] \
        [expr {[$core yMax] - [[$root getMaster] getHeight]}]
    $root setPlacementStatus PLACED
}

global_connect
detailed_placement
puts "CTS gave $index macros a clock buffer of their own"

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/cts_skew.rpt

# REPAIR
# Hold is repaired at both corners with a small margin, since the SRAM inputs and the port paths are the first
# to lose it once routed.
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/cts_hold_before.rpt
repair_clock_nets
# The scan enable's first tree is kept up, so that it goes on holding room for the last one.
repair_design -case_ports
repair_timing -setup
repair_hold_delay_cells -hold_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area > $::env(REPORTS_DIR)/cts_area.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/cts_slack.rpt
report_tns >> $::env(REPORTS_DIR)/cts_slack.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/cts_slack.rpt
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $::env(REPORTS_DIR)/cts_ends_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $::env(REPORTS_DIR)/cts_ends_$corner.rpt
}
report_clock_skew >> $::env(REPORTS_DIR)/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/cts_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $::env(REPORTS_DIR)/cts_ends.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/cts_drv.rpt

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
