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
# hold keeps 20 ps in hand here.
repair_timing -hold -hold_margin 20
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
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min > $::env(REPORTS_DIR)/groute_shift_hold.rpt
repair_timing -hold -hold_margin 20
# The hold buffers crowd the scan enable's loads, so its tree is repaired once more after them. Repair still
# left an INVx1 of an earlier rebuffering at 320 ps after extraction, so every buffer and inverter of the tree
# but the port buffer is also made to drive 4 at least.
repair_design -case_ports
set pending [list [[ord::get_db_block] findNet scan_en]]
set seen {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_L$} [[$inst getMaster] getName] -> kind drive]} {
            continue
        }
        if {$drive < 4 && ![$inst isDoNotTouch]} {
            $inst swapMaster [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_L]
        }
        lappend pending [[$inst findITerm Y] getNet]
    }
}
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -min >> $::env(REPORTS_DIR)/groute_shift_hold.rpt
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORTS_DIR)/groute_drv.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/groute_shift_hold.rpt

write_db $::env(RESULTS_DIR)/groute.odb
write_guides $::env(RESULTS_DIR)/groute.guide
write_def $::env(RESULTS_DIR)/groute.def
