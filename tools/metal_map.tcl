# ARGUMENTS
# gatesyn tools/metal_map.tcl OUT PLATFORM TYPES LOGIC
lassign $argv out_dir platform types_file logic_file
file mkdir $out_dir
set_thread_count 1

# LIBRARIES
# Only the LVT views are read: each spare type is mapped by its LVT name and placed on either twin.
set lib_dir $platform/lib/NLDM
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}

# CELLS
# Every cell is barred but the types that free spares offer. Constants stay as literals, and the patch
# takes them from the spare clusters' tie nets.
set fp [open $types_file]
set spare_types [split [string trim [read $fp]]]
close $fp
# gatesyn maps only with a buffer at hand, so BUFx2 stays free. The search reads each buffer it leaves as a
# wire.
set_dont_use *
unset_dont_use [concat $spare_types BUFx2_ASAP7_75t_L]
set_port_buffer -none

# PATCH
# The search writes constraints beside the logic where the patch joins a net's old logic; without them the
# patch is built for area.
read_rtl -top metal_patch $logic_file
set constraints [file rootname $logic_file].sdc
if {[file exists $constraints]} {
    read_sdc $constraints
}
synthesize -goal area -effort high
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist -noattr $out_dir/mapped.v
