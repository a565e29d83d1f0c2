# SLVT VIEWS
# The speed grade's layout holds SLVT cells. Scripts that read a layout of any revision source this when the
# environment names SLVT_VIEWS, after their own views and before the layout; the variable flavour names the
# corner (SS or FF). A database read afterwards drops the LEF again, so read_db comes first there.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach group [list INVBUF_SLVT_${flavour}_nldm_220122.lib.gz SIMPLE_SLVT_${flavour}_nldm_211120.lib.gz \
        AO_SLVT_${flavour}_nldm_211120.lib.gz OA_SLVT_${flavour}_nldm_211120.lib.gz] {
    if {[info exists slvt_corner]} {
        read_liberty -corner $slvt_corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$group
    } else {
        read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$group
    }
}
