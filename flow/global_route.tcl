source flow/setup.tcl
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# Overflow is allowed so that a crowded run still writes its congestion map and can be judged.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -allow_congestion -verbose

# ANTENNAS
repair_antennas
check_antennas

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max > $::env(REPORTS_DIR)/groute_slack_before.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/groute_slack_before.rpt
repair_design -case_ports
repair_timing -setup
# The SRAM data pins lost up to 17 ps of hold at the fast corner between global routes and extraction, so
# hold keeps 20 ps in hand here. A layout that clocks its SRAMs ahead of their write registers passes a smaller
# margin of its own.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN_PS)] ? $::env(HOLD_MARGIN_PS) : 20}]
repair_hold_delay_cells -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion

# REPORTS
estimate_parasitics -global_routing
report_design_area > $::env(REPORTS_DIR)/groute_area.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/groute_slack.rpt
report_tns >> $::env(REPORTS_DIR)/groute_slack.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/groute_slack.rpt
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $::env(REPORTS_DIR)/groute_ends_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $::env(REPORTS_DIR)/groute_ends_$corner.rpt
}
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -fields {slew cap fanout} > $::env(REPORTS_DIR)/groute_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/groute_drv.rpt

# SHIFT MODE HOLD
# In shift both clocks are in phase, so the configuration bundle into clk_dec and the reset pins are timed for
# hold there, and nowhere in the functional mode. They are repaired last, in the shift mode, which replaces the
# functional constraints of this session. The delay added there only helps the functional mode's hold.
set_mode shift
# A derivative may pass its own copy of the shift constraints.
if {[info exists ::env(SHIFT_SDC)]} {
    read_sdc $::env(SHIFT_SDC)
} else {
    read_sdc constraints/shift.sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min > $::env(REPORTS_DIR)/groute_shift_hold.rpt
repair_hold_delay_cells -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -min >> $::env(REPORTS_DIR)/groute_shift_hold.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/groute_shift_hold.rpt

# SCAN ENABLE TREE
# The tree from placement only held room. It is built again here from the final places of its loads, after
# the last hold repair, and is set dont_touch, so that only the legaliser and the router see it from now on.
source flow/scan_enable.tcl
set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set scan_enable_root [[$port_buffer findITerm Y] getNet]
global_route -start_incremental
set scan_enable_sinks [remove_scan_enable_tree $scan_enable_root]
set scan_enable_buffers [build_scan_enable_tree $scan_enable_root $scan_enable_sinks {
    leaf   BUFx12_ASAP7_75t_L   32  16
    branch BUFx12_ASAP7_75t_L   12  50
    region BUFx16f_ASAP7_75t_L   8 100
} BUFx16f_ASAP7_75t_L 50]
global_connect
detailed_placement
check_placement
global_route -end_incremental -allow_congestion

# TREE SIZING
# The timer gives the cells on a net held by case analysis no output slew, so the tree is sized and timed with
# the case taken off scan_en, which then gets the budget of the other shift inputs. It is sized to 75 ps on
# global routes to keep its pins under 100 ps after extraction.
unset_case_analysis [get_ports scan_en]
set dec_clock [at_mean_arrival clk_dec]
set_input_delay {*}$dec_clock -max 2000 [get_ports scan_en]
set_input_delay {*}$dec_clock -min 0 [get_ports scan_en]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set resized [size_scan_enable_tree $scan_enable_buffers 75 {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
    detailed_placement
    global_route -end_incremental -allow_congestion
    puts "SCAN_ENABLE sizing round $round: $resized buffers up a size"
    if {!$resized} {
        break
    }
}
check_placement
set_dont_touch [get_cells scan_en_*]
set_dont_touch [get_nets scan_en_*]

# SCAN ENABLE TIMING
# The tester moves scan_en between shift and capture, so its paths to the scan enable pins are timed here at
# both corners.
estimate_parasitics -global_routing
report_scan_enable_tree $scan_enable_buffers $::env(REPORTS_DIR)/groute_scan_enable.rpt
foreach corner {ss ff} {
    foreach delay {min max} {
        set report [open $::env(REPORTS_DIR)/groute_scan_enable.rpt a]
        puts $report "\nscan_en, [dict get {min hold max setup} $delay] at $corner"
        close $report
        report_checks -from [get_ports scan_en] -path_delay $delay -corner $corner -group_path_count 5 -format end \
            >> $::env(REPORTS_DIR)/groute_scan_enable.rpt
    }
}
set_case_analysis 1 [get_ports scan_en]

# SLEW AFTER HOLD
# A derivative built to the 120 ps data limit repairs slew once more after the last hold repair, with a margin
# for what extraction adds. There a delay cell of hold repair on a 34 um input wire read 96 ps on the global
# routes and 134 ps extracted, which found 43% more wire capacitance. The scan enable tree is held by then.
if {[info exists ::env(SLEW_MARGIN_PERCENT)]} {
    estimate_parasitics -global_routing
    repair_design -case_ports -slew_margin $::env(SLEW_MARGIN_PERCENT)
    detailed_placement
    check_placement
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
}

# REPORTS
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORTS_DIR)/groute_drv.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/groute_shift_hold.rpt

write_db $::env(RESULTS_DIR)/groute.odb
write_guides $::env(RESULTS_DIR)/groute.guide
write_def $::env(RESULTS_DIR)/groute.def
