set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set_thread_count $::env(NUM_CORES)

# ONE CORNER
# Each timing view is written in a session with its own corner alone, so that the fast view never takes the
# slow corner's clock-to-output.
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
read_db $::env(RESULTS_DIR)/final.odb

# CONSTRAINTS
# The copy read here has no set_driving_cell, which would count the port driver into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/final.spef

# VIEWS
write_timing_model -library_name asity_pdec_$corner $out/asity_pdec_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/asity_pdec.lef
    write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $out/asity_pdec.v
}
