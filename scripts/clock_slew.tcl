set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set limit $::env(LIMIT_PS)
set_thread_count $::env(NUM_CORES)

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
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
if {[info exists ::env(SLVT_VIEWS)]} {
    source scripts/slvt_views.tcl
}
if {[info exists ::env(RVT_VIEWS)]} {
    source scripts/rvt_views.tcl
}
read_def $::env(DEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# The layout is extracted with the final stage's layer values, and the timer sees the wires only once the
# extraction is read back from its SPEF. A layout with swapped cells has wires that miss the new pins, so its
# failing case brings options that keep such an extraction.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
set extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
set spef [file rootname $::env(REPORT)].spef
write_spef $spef
read_spef $spef
file delete $spef

# CLOCK NETWORK
# The network is followed from each clock port through buffers, inverters and clock gates down to the
# register and macro pins, so every pin that carries a clock edge is listed once.
set block [ord::get_db_block]
set pins {}
set pending {}
foreach port {clk_dec clk_reg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "clock port $port not found"
    }
    lappend pins $port
    lappend pending [$bterm getNet]
}
set seen {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                lappend pending [$output getNet]
            }
        }
    }
}
set pins [lsort -unique $pins]

# SLEW
set report [open $::env(REPORT) w]
set worst 0.0
set worst_pin ""
set over 0
set unknown 0
foreach name $pins {
    if {[string first / $name] < 0} {
        set object [get_ports $name]
    } else {
        set object [get_pins $name]
    }
    set slew [get_property $object slew_max]
    if {$slew eq "" || $slew <= 0.0} {
        incr unknown
        puts $report [format "%-90s unknown" $name]
        continue
    }
    puts $report [format "%-90s %8.2f" $name $slew]
    if {$slew > $limit} {
        incr over
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
}
close $report
puts [format "CLOCK_SLEW %s %s: %d pins, worst %.2f ps at %s, %d over %s ps, %d unknown" \
    $::env(MODE) $corner [llength $pins] $worst $worst_pin $over $limit $unknown]
if {$over || $unknown || [llength $pins] < 100} {
    exit 1
}
