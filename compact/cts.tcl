source flow/setup.tcl
read_db $::env(RESULTS_DIR)/spares.odb
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The macros are taken off the decoder tree and get a branch of their own, which is then led ahead of the flops
# that write them.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getName] ne "clk_dec"} {
            error "macro pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not clk_dec"
        }
        dict lappend macro_pins [$inst getName] $iterm
        $iterm disconnect
    }
}
puts "CTS took [dict size $macro_pins] macros off the tree"

# CLOCK TREE
# The base's tree settings: BUFx12f and BUFx16f on M5 estimates, 65 ps aimed under the 90 ps limit, and a
# small root buffer, since the port's driver and its 10 fF load leave little slew for a large input pin.
set tree_options {-buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -sink_clustering_size 24
    -sink_clustering_max_diameter 40 -max_slew 65 -max_skew 40}
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_L {*}$tree_options

# Buffers placed by hand
proc port_load {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
    error "$port drives no cell"
}
proc insert_clock_buffer {name master source location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# ROOTS BESIDE THE PORTS
# The tree builder may set a root buffer well inside the core, and the port's driver with its 10 fF load then
# drives the whole way to it (52 um gave 140 ps at SS). Such a root gets a BUFx4 beside the pin in front of it.
set dec_root [port_load clk_dec]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach port {clk_dec clk_reg} {
    set root [port_load $port]
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
    lassign [$root getLocation] root_x root_y
    if {abs($root_x - $x) + abs($root_y - $y) <= 10 * $dbu} {
        continue
    }
    set buffer [insert_clock_buffer clkbuf_${port}_port BUFx4_ASAP7_75t_L [[$root findITerm A] getNet] [list $x $y]]
    [$root findITerm A] disconnect
    [$root findITerm A] connect [[$buffer findITerm Y] getNet]
    puts "CTS root of $port stood [expr {(abs($root_x - $x) + abs($root_y - $y)) / $dbu}] um from its pin and got a port buffer"
}

# SRAM BRANCH
# The branch starts beside the decoder tree's own root buffer, from its output, and is built by the tree builder
# on its own net, so that every macro pin comes out at about the same latency.
set sram_root [insert_clock_buffer clkbuf_sram_root BUFx12f_ASAP7_75t_L [[$dec_root findITerm Y] getNet] \
    [$dec_root getLocation]]
set sram_net [[$sram_root findITerm Y] getNet]
dict for {name pins} $macro_pins {
    foreach iterm $pins {
        $iterm connect $sram_net
    }
}
clock_tree_synthesis -clk_nets [$sram_net getName] {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM LEAD
# The macros are clocked 40 ps (FF) ahead of the flops that write them. Their shortest write-data path is 46 ps
# at FF against a 50 ps hold check, 10 ps of uncertainty and the 20 ps that global routing keeps in hand, so
# 34 ps is the least lead, and reconvergence pessimism on the longer branch takes some more. The write paths pay
# about twice the lead in setup at SS, where they had about 130 ps at zero skew. A macro's skew is the mean over
# its inputs of the worst hold path's capture minus launch, net of reconvergence credit.
set sram_lead_ps 40

proc ps {seconds} {
    expr {[sta::time_sta_ui $seconds]}
}

proc macro_skew {pins} {
    set names {}
    foreach iterm [[[lindex $pins 0] getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $pins $iterm] < 0} {
            lappend names [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set skews {}
    foreach path_end [find_timing_paths -path_delay min -corner ff -to $names -group_path_count 100000 \
        -endpoint_path_count 1] {
        set launch [expr {[ps [$path_end clk_skew]] + [ps [$path_end data_required_time]] - [ps [$path_end margin]]}]
        lappend skews [expr {[ps [$path_end target_clk_arrival]] + [ps [$path_end check_crpr]] - $launch}]
    }
    if {![llength $skews]} {
        error "no timed input on [[[lindex $pins 0] getInst] getName]"
    }
    expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}
}

proc sram_skew {} {
    set skews [lmap {name pins} $::macro_pins {macro_skew $pins}]
    expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}
}

# Too late a branch holds the rest of the tree back by a buffer on its trunk, too early a branch takes one at
# its own head. A step is kept only while it brings the mean over the macros nearer the lead.
proc sram_step {kind} {
    global sram_root trunk_net step_count
    set name clkbuf_${kind}_$step_count
    incr step_count
    set location [$sram_root getLocation]
    if {$kind eq "sram_head"} {
        set feed [[$sram_root findITerm A] getNet]
        set buffer [insert_clock_buffer $name BUFx12f_ASAP7_75t_L $feed $location]
        [$sram_root findITerm A] disconnect
        [$sram_root findITerm A] connect [[$buffer findITerm Y] getNet]
        return [list $buffer [list [$sram_root findITerm A]] $feed]
    }
    set buffer [insert_clock_buffer $name BUFx12f_ASAP7_75t_L $trunk_net $location]
    set moved {}
    foreach iterm [$trunk_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni [list $buffer $sram_root]} {
            $iterm disconnect
            $iterm connect [[$buffer findITerm Y] getNet]
            lappend moved $iterm
        }
    }
    set feed $trunk_net
    set trunk_net [[$buffer findITerm Y] getNet]
    return [list $buffer $moved $feed]
}
proc undo_step {step} {
    global trunk_net
    lassign $step buffer moved feed
    set net [[$buffer findITerm Y] getNet]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $feed
    }
    if {$net eq $trunk_net} {
        set trunk_net $feed
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

set trunk_net [[$dec_root findITerm Y] getNet]
set step_count 0
set steps {trunk_delay 0 sram_head 0}
set error [expr {[sram_skew] + $sram_lead_ps}]
while {abs($error) > 0} {
    set kind [expr {$error > 0 ? "trunk_delay" : "sram_head"}]
    set step [sram_step $kind]
    estimate_parasitics -placement
    set later [expr {[sram_skew] + $sram_lead_ps}]
    if {abs($later) >= abs($error)} {
        undo_step $step
        estimate_parasitics -placement
        break
    }
    set error $later
    dict incr steps $kind
}
set report [open $::env(REPORTS_DIR)/cts_sram_lead.rpt w]
puts $report [format "SRAM branch: %d trunk buffers, %d head buffers, mean hold skew %.1f ps at FF against a lead of %d ps" \
    [dict get $steps trunk_delay] [dict get $steps sram_head] [sram_skew] $sram_lead_ps]
dict for {name pins} $macro_pins {
    puts $report [format "%-56s %7.1f ps" $name [macro_skew $pins]]
}
close $report
puts "CTS SRAM branch: [dict get $steps trunk_delay] trunk and [dict get $steps sram_head] head buffers, mean hold skew [format %.1f [sram_skew]] ps"

# SCAN CHAINS BY LEAF
# Placement stitched the chains by location, so a third of the links ran between flops of different leaves and
# carried the skew between them into the shift mode's hold. They are stitched again here, leaf by leaf. The
# leaves are walked in a serpentine over bands of the core and cut into chains of equal length to within one
# flop. Inside a chain the leaves are taken latest first, so that a link from one leaf to the next sees the
# capture clock early, and the flops of a leaf follow a serpentine of their own. Chain order, the register
# clock's head with its lockup latch and the synchroniser rule are the placement's. Spare flops have their
# clock and scan pins on a tie net and stay off the chains.
source flow/scan.tcl
set band_height_um 10.0
set chain_count 16
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set port [clock_port $inst]
    if {$port ni {clk_dec clk_reg}} {
        error "scan flop [$inst getName] has no clock from a port"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend leaves [list $port [$clock_net getName]] $inst
}

proc serpentine {items band} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] {*}$item]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lrange $entry 2 end}
}

proc leaf_order {leaf_list band} {
    set places {}
    foreach {key flops} $leaf_list {
        set x 0.0
        set y 0.0
        set arrival 0.0
        foreach flop $flops {
            lassign [$flop getLocation] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
            set arrival [expr {$arrival + [get_property [sta::find_pin "[$flop getName]/CLK"] arrival_min_rise]}]
        }
        set count [llength $flops]
        lappend places [list [expr {$x / $count}] [expr {$y / $count}] $arrival $count $key]
    }
    serpentine $places $band
}

proc flop_order {flops band} {
    lmap entry [serpentine [lmap flop $flops {list {*}[$flop getLocation] $flop}] $band] {lindex $entry 2}
}

# Flops in serpentine order of leaves, register clock first
set band [expr {$band_height_um * $dbu}]
set order {}
set register_count 0
foreach port {clk_reg clk_dec} {
    set group [dict filter $leaves script {key flops} {expr {[lindex $key 0] eq $port}}]
    foreach leaf [leaf_order $group $band] {
        set flops [dict get $group [lindex $leaf 4]]
        foreach flop [flop_order $flops [expr {$band / 4}]] {
            lappend order [list $flop [lindex $leaf 4] [expr {[lindex $leaf 2] / [lindex $leaf 3]}]]
        }
        if {$port eq "clk_reg"} {
            incr register_count [llength $flops]
        }
    }
}
set total [llength $order]
if {$register_count > $total / $chain_count} {
    error "$register_count register-clock flops do not fit at the head of one chain"
}

# Chain cuts, then the leaves of each chain latest first
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set part [lrange $order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set head {}
    if {$chain == 0} {
        set head [lrange $part 0 [expr {$register_count - 1}]]
        set part [lrange $part $register_count end]
    }
    set runs {}
    foreach entry $part {
        lassign $entry flop leaf arrival
        if {![dict exists $runs $leaf]} {
            dict set runs $leaf [list $arrival {}]
        }
        dict set runs $leaf [list $arrival [concat [lindex [dict get $runs $leaf] 1] [list $flop]]]
    }
    set flops [lmap entry $head {lindex $entry 0}]
    set last [expr {[llength $flops] - 1}]
    if {$last > 0 && [string match *stage1* [[lindex $flops $last] getName]]} {
        set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
    }
    foreach run [lsort -real -decreasing -index 0 [dict values $runs]] {
        lappend flops {*}[lindex $run 1]
    }
    if {[string match *stage1* [[lindex $flops end] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    lappend chains $flops
}

# Old links out
# Every scan input, the lockup latch and the scan output buffers are let go. Cells that then drive nothing but
# the old links (the placement's hold buffers on them) are removed, and so are nets that only the links read.
proc port_side_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}
proc port_side_pin {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    error "scan output $port has no buffer"
}
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend heads [port_side_net "scan_in\[$chain\]"]
    lappend tails [port_side_pin "scan_out\[$chain\]"]
}
set latch [$block findInst scan_lockup]
if {$latch eq "NULL"} {
    error "no lockup latch scan_lockup"
}
set loose {}
foreach iterm [concat [lmap entry $order {[lindex $entry 0] findITerm SI}] [list [$latch findITerm D]] $tails] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set loose [$net getName] $net
        $iterm disconnect
    }
}
set kept [lmap net $heads {$net getName}]
set removed 0
while {[dict size $loose]} {
    set name [lindex [dict keys $loose] 0]
    set net [dict get $loose $name]
    set loose [dict remove $loose $name]
    if {$name in $kept || [llength [$net getBTerms]]} {
        continue
    }
    set read 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set read 1
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {$read} {
        continue
    }
    foreach driver $drivers {
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                dict set loose [$input getName] $input
            }
            odb::dbInst_destroy $inst
            incr removed
        } else {
            $driver disconnect
        }
    }
    odb::dbNet_destroy $net
}
puts "CTS scan stitching took out $removed cells of the old links"

# New links and the chain record
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set crossings 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [lindex $heads $chain]
    set names {}
    set position 0
    set last_clock ""
    foreach flop [lindex $chains $chain] {
        if {$chain == 0 && $position == $register_count && $register_count > 0} {
            [$latch findITerm D] connect $previous
            set previous [[$latch findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_lockup_q]
                [$latch findITerm Q] connect $previous
            }
            lappend names scan_lockup
        }
        set clock [[[$flop findITerm CLK] getNet] getName]
        if {$last_clock ne "" && $clock ne $last_clock} {
            incr crossings
        }
        set last_clock $clock
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getName]_qn"]
            [$flop findITerm QN] connect $previous
        }
        lappend names [$flop getName]
        incr position
    }
    [lindex $tails $chain] connect $previous
    puts $record "chain $chain length [llength [lindex $chains $chain]] [join $names]"
}
close $record
puts "CTS stitched $total flops into $chain_count chains by leaf, $crossings links between leaves"
global_connect
detailed_placement

# SPARE FLOPS
# The tree builder stops on a dont_touch flop, so the spare flops are held only now that the tree is built.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "CTS set dont_touch on $spare_flops spare flops"

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/cts_skew.rpt

# REPAIR
# Hold is repaired at both corners with 10 ps in hand for what the routed wires take.
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/cts_hold_before.rpt
repair_clock_nets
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
