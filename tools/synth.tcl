# ARGUMENTS
# gatesyn tools/synth.tcl OUT P THREADS PLATFORM SDC FILES..
lassign $argv out_dir parameter_p threads platform sdc_file
set sources [lrange $argv 5 end]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# Timing is set at the slow corner. LVT is the base flavour, and the RVT buffer library is read only for the
# ports' driving cell.
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty views/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# CELLS
# Flops without a scan twin are barred so that placement can swap every flop for a scan flop, and scan
# flops are left to that step.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Registers keep their names and polarity, so that equivalence and the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top asity_pdec -parameter P=$parameter_p $sources
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 40 -format end > $out_dir/ends.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_memories > $out_dir/memories.rpt
write_register_record -flat $out_dir/registers.tsv

write_netlist $out_dir/synth.v
