# RVT VIEWS
# The compact derivative's layout holds RVT cells after its power recovery. Scripts that read a layout of any
# revision source this when the environment names RVT_VIEWS, after their own views and the layout; the variable
# flavour names the corner (SS, TT or FF). Every script already reads the RVT buffers for the ports' driver.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach group [list SIMPLE_RVT_${flavour}_nldm_211120.lib.gz AO_RVT_${flavour}_nldm_211120.lib.gz \
        OA_RVT_${flavour}_nldm_211120.lib.gz SEQ_RVT_${flavour}_nldm_220123.lib] {
    if {[info exists rvt_corner]} {
        read_liberty -corner $rvt_corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$group
    } else {
        read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$group
    }
}
