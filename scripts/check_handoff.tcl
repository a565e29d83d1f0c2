set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The block's own view stands alone, and the flat netlist takes the kit's cells of the same corner.
set corner $::env(CORNER)
if {[info exists ::env(BLOCK_LIBERTY)]} {
    read_liberty $::env(BLOCK_LIBERTY)
} else {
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

    # The SLVT and RVT views bring their LEF, and a session that holds one links every instance to a LEF master, so
    # the kit's other LEF views come first.
    if {[info exists ::env(SLVT_VIEWS)] || [info exists ::env(RVT_VIEWS)]} {
        foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef fakeregfile_64x64.lef fakeram7_256x32.lef} {
            read_lef $platform/lef/$lef
        }
    }
    if {[info exists ::env(SLVT_VIEWS)]} {
        source scripts/slvt_views.tcl
    }
    if {[info exists ::env(RVT_VIEWS)]} {
        source scripts/rvt_views.tcl
    }
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# LINKED CELLS
# A cell that no library holds is linked as an empty box, which no path crosses, so each one is reported.
foreach cell [get_cells *] {
    if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
        puts "UNLINKED [get_full_name $cell] [get_property $cell ref_name]"
    }
}

# PARASITICS
# A driver without parasitics is a fault unless its net has no load, which leaves nothing to extract.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
            puts "ANNOTATION $kind $count"
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            set loads 0
            foreach net [get_nets -quiet -of_objects $pin] {
                incr loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
            }
            puts "UNANNOTATED $name $loads"
        }
    }
}

# CONSTRAINTS
# Messages between the markers belong to reading the constraints.
puts "SDC BEGIN"
read_sdc $::env(SDC_FILE)
puts "SDC END"
if {![info exists ::env(PORT_TIMING)]} {
    exit
}

# PORT TIMING
# Every port is timed against its clock with no delay outside, so that its slack differs between the flat
# netlist and the block's view only by what the view gets wrong.
if {![info exists ::env(BLOCK_LIBERTY)]} {
    with_output_to_variable periods {report_clock_min_period}
    foreach {- clock period} [regexp -all -inline {(\S+) period_min = (\S+)} $periods] {
        puts "PERIOD $clock $period"
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    puts "PORT $name [get_property $port direction] $late $early"
}
