set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set_thread_count $::env(NUM_CORES)

# VIEWS
# One corner a session, so that the fast corner never takes a slow delay.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
set flavour [dict get {ss SS ff FF} $corner]
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${flavour}_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_${flavour}_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_${flavour}_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_${flavour}_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${flavour}_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${flavour}_nldm_220122.lib.gz
read_liberty views/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_def $::env(DEF)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# PATHS
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full > $report.max
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full > $report.min
puts "WORST_PATHS $corner [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]"
