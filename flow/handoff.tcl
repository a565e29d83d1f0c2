set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set out $::env(HANDOFF_DIR)
set name $::env(VIEW_NAME)
set block $::env(BLOCK_NAME)
set_thread_count $::env(NUM_CORES)

# ONE CORNER
# Each session loads one corner alone. With both loaded, the fast view took the slow corner's minimum period.
set corner $::env(CORNER)
set flavour [dict get {ss SS tt TT ff FF} $corner]
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${flavour}_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_${flavour}_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_${flavour}_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_${flavour}_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${flavour}_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${flavour}_nldm_220122.lib.gz
read_liberty views/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $results/final.odb
if {[info exists ::env(SLVT_VIEWS)]} {
    source scripts/slvt_views.tcl
}
if {[info exists ::env(RVT_VIEWS)]} {
    source scripts/rvt_views.tcl
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# MODE CONSTRAINTS
# A mode's session writes its constraints as the timer holds them, with the reference pins resolved, so that
# the file reads without the sign-off helper.
if {[info exists ::env(MODE)]} {
    write_sdc -no_timestamp $out/${name}_$::env(MODE).sdc
    exit
}

# TIMING VIEW
# The constraints read here have no set_driving_cell, so that no arc can count the port driver in. VIEW names the
# file, such as ss for the functional mode or shift_ss for the shift mode at SS.
# The kit's extraction rules have one model, so every corner takes the final extraction.
set view $::env(VIEW)
read_spef $results/final.spef
write_timing_model -library_name ${name}_$view -cell_name $block $out/${name}_$view.lib

# ABSTRACT AND NETLIST
if {$view eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $out/$name.v
}
