set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# CORNERS
# Setup is closed at the slow corner and hold at both. The SRAM macros have typical views only, which serve
# at both corners under the derates of the constraints. The RVT buffers are read for the ports' driving cell.
define_corners ss ff
set lib_dir $platform/lib/NLDM
foreach {corner flavour} {ss SS ff FF} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_LVT_${flavour}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_LVT_${flavour}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_LVT_${flavour}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_LVT_${flavour}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${flavour}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${flavour}_nldm_220122.lib.gz
    read_liberty -corner $corner views/fakeregfile_64x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}

# CELLS
# Repair uses LVT only. The smallest fractional-drive cells are left out to ease routing.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}
# Only hold repair may use the kit's delay cells, which give about three times a small buffer's delay for each
# um2. Left free, they also became port and repair buffers. HB4xp67 stays barred: three times the router left a
# corner spacing fault on M1 at its input pin, which lies 18 nm from the cell's edge.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
proc repair_hold_delay_cells {args} {
    unset_dont_use $::delay_cells
    repair_timing -hold {*}$args
    set_dont_use $::delay_cells
}

# PARASITICS
# The platform's clock wire figure is far above M5, on which the tree is routed.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
