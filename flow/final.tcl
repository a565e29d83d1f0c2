source flow/setup.tcl
set platform $::env(PLATFORM_DIR)
read_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $::env(RESULTS_DIR)/final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/final.sdc

# EXTRACTED TIMING
# M8 and M9 carry no resistance in the platform, which only the supply uses.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
# Each corner reads the file for itself, since one extraction in a session of two corners leaves the fast
# corner's hold a few ps off.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
report_design_area > $::env(REPORTS_DIR)/final_area.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/final_slack.rpt
report_tns >> $::env(REPORTS_DIR)/final_slack.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/final_slack.rpt
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $::env(REPORTS_DIR)/final_ends_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $::env(REPORTS_DIR)/final_ends_$corner.rpt
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/final_drv.rpt
