set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set design $::env(DESIGN)
set_thread_count $::env(NUM_CORES)

# VIEWS
# One corner a session, so that the fast corner never takes a slow delay.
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

# CONSTRAINTS WITH BOTH DOMAINS PULSING
# The session starts from a copy of the capture constraints without the two hold exceptions between the
# domains' registers, and reads those lines back once the crossings' hold has been measured. Nothing else in
# the constraints reads these exceptions, so every other figure is that of the constraints as written.
set report_root [file rootname $::env(REPORT)]
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set kept {}
set exceptions {}
foreach line $lines {
    if {[regexp {^\s*set_false_path\s+-hold\s+-from\s+\$(reg|dec)_registers\s} $line]} {
        lappend exceptions $line
    } else {
        lappend kept $line
    }
}
if {[llength $exceptions] != 2} {
    puts "TEST_MODE_TIMING $design $corner FAIL: [file tail $::env(SDC_FILE)] holds [llength $exceptions] hold\
        exceptions between the domains' registers, not 2"
    exit 1
}
set both_pulsing_sdc ${report_root}_both_pulsing.sdc
set exceptions_sdc ${report_root}_hold_exceptions.sdc
set out [open $both_pulsing_sdc w]
puts -nonewline $out [join $kept \n]
close $out
set out [open $exceptions_sdc w]
puts $out [join $exceptions \n]
close $out

set ::clock_tree_built 1
read_sdc $both_pulsing_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The kit's extraction rules hold one RC model, so the one SPEF serves every corner.
read_spef $::env(SPEF)

# PATH ENDS
# The worst path into each end as {end {slack start start_clock end_clock}}, one end per pin.
proc worst_by_end {delay args} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {[dict exists $found $end] && [lindex [dict get $found $end] 0] <= $slack} {
            continue
        }
        dict set found $end [list $slack [get_full_name [get_property $path_end startpoint]] \
            [get_name [get_property $path_end startpoint_clock]] [get_name [get_property $path_end endpoint_clock]]]
    }
    return $found
}

# The worst of a set from worst_by_end as {slack end start start_clock end_clock negative}, where negative
# counts the ends below zero.
proc worst_of {found} {
    set worst {}
    set negative 0
    dict for {end row} $found {
        if {[lindex $row 0] < 0} {
            incr negative
        }
        if {![llength $worst] || [lindex $row 0] < [lindex $worst 0]} {
            set worst [list [lindex $row 0] $end {*}[lrange $row 1 end]]
        }
    }
    lappend worst $negative
}

proc ps {value} {
    format %.1f $value
}

proc append_path {delay args} {
    report_checks -path_delay $delay {*}$args -format full_clock_expanded >> $::env(REPORT)
}

set failures {}
set figures {}
set report [open $::env(REPORT) w]
puts $report "$design $corner, [file tail $::env(SDC_FILE)]"
close $report

# CROSSING HOLD
# An empty list would leave find_timing_paths unrestricted, so a domain without registers stops here.
foreach clock {clk_reg clk_dec} {
    set registers($clock) [all_registers -clock $clock]
    if {![llength $registers($clock)]} {
        puts "TEST_MODE_TIMING $design $corner FAIL: no registers on $clock"
        exit 1
    }
}
set short_name {clk_reg reg clk_dec dec}
foreach {from to} {clk_reg clk_dec clk_dec clk_reg} {
    set found [worst_by_end min -from $registers($from) -to $registers($to)]
    if {![dict size $found]} {
        lappend failures "no hold path from $from to $to registers"
        continue
    }
    lassign [worst_of $found] slack end start start_clock end_clock negative
    puts [format "TEST_MODE crossing %s to %s, both pulsing: %d ends, worst hold %s ps at %s from %s, %d negative" \
        $from $to [dict size $found] [ps $slack] $end $start $negative]
    lappend figures "[dict get $short_name $from]>[dict get $short_name $to] hold [ps $slack] both pulsing\
        ($negative of [dict size $found] negative)"
    append_path min -from $start -to $end
}

# CAPTURE CONSTRAINTS AS WRITTEN
read_sdc $exceptions_sdc
foreach {from to} {clk_reg clk_dec clk_dec clk_reg} {
    set left [find_timing_paths -path_delay min -from $registers($from) -to $registers($to) -group_path_count 10]
    if {[llength $left]} {
        lappend failures "the hold exceptions leave [llength $left] hold paths from $from to $to registers"
    }
}

# SCAN ENABLE PINS
# Every scan flop's enable must have a setup and a hold path from scan_en. Spare flops have theirs on their
# cluster's tie net and are only counted.
set scan_enable [get_ports scan_en]
set flop_pins {}
set spare_pins 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[string match spare_* [get_full_name $pin]] && [llength $net] && [regexp {^spare_\d+_low$} [get_full_name $net]]} {
        incr spare_pins
    } else {
        lappend flop_pins $pin
    }
}
puts "TEST_MODE scan enable: $spare_pins spare flop enable pins on tie nets left out"
set flop_names [lmap pin $flop_pins {get_full_name $pin}]
set known_ends [dict create {*}[concat {*}[lmap name $flop_names {list $name flop}]]]
set setup {}
set hold {}
if {![llength $flop_pins]} {
    lappend failures "no scan flop enable pins"
} else {
    set setup [worst_by_end max -from $scan_enable -to $flop_pins]
    set hold [worst_by_end min -from $scan_enable -to $flop_pins]
}
set untimed [lmap name $flop_names {
    expr {[dict exists $setup $name] && [dict exists $hold $name] ? [continue] : $name}
}]
if {[llength $untimed]} {
    lappend failures "[llength $untimed] of [llength $flop_pins] scan flop enable pins have no setup or hold path\
        from scan_en, first [lindex $untimed 0]"
}
if {[dict size $setup] && [dict size $hold]} {
    set timed [expr {[llength $flop_pins] - [llength $untimed]}]
    lassign [worst_of $setup] setup_slack setup_end setup_start setup_from setup_to setup_negative
    lassign [worst_of $hold] hold_slack hold_end hold_start hold_from hold_to hold_negative
    puts [format "TEST_MODE scan enable: %d of %d flop pins timed, worst setup %s ps at %s (%s to %s), %d negative" \
        $timed [llength $flop_pins] [ps $setup_slack] $setup_end $setup_from $setup_to $setup_negative]
    puts [format "TEST_MODE scan enable: worst hold %s ps at %s (%s to %s), %d negative" \
        [ps $hold_slack] $hold_end $hold_from $hold_to $hold_negative]
    lappend figures "scan_en $timed/[llength $flop_pins] pins setup [ps $setup_slack] hold [ps $hold_slack]"
    append_path max -from $scan_enable -to $setup_end
    append_path min -from $scan_enable -to $hold_end
}

# The port's delay may be given against either clock's mean arrival, so each reference is read apart.
foreach launch {clk_dec clk_reg} {
    foreach capture {clk_dec clk_reg} {
        set by_setup [worst_by_end max -from [get_clocks $launch] -through $scan_enable -to [get_clocks $capture]]
        set by_hold [worst_by_end min -from [get_clocks $launch] -through $scan_enable -to [get_clocks $capture]]
        set by_setup [dict filter $by_setup script {end row} {dict exists $known_ends $end}]
        set by_hold [dict filter $by_hold script {end row} {dict exists $known_ends $end}]
        if {[dict size $by_setup] && [dict size $by_hold]} {
            puts [format "TEST_MODE scan enable from the %s reference into %s flops: %d pins, worst setup %s ps,\
                worst hold %s ps" $launch $capture [dict size $by_hold] [ps [lindex [worst_of $by_setup] 0]] \
                [ps [lindex [worst_of $by_hold] 0]]]
        }
    }
}

# CLOCK GATE
# The decoder's clock gates are the clock gating cells whose output carries clk_dec, and their test enable is
# the kit's SE pin. Each must have a setup and a hold path from scan_en.
set gate_pins {}
foreach lib_cell [get_lib_cells */*] {
    if {![get_property $lib_cell is_clock_gate]} {
        continue
    }
    foreach cell [get_cells -hierarchical -filter "ref_name == [get_name $lib_cell]"] {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set clocks [concat {*}[lmap pin $outputs {get_property $pin clocks}]]
        if {"clk_dec" ni [lmap clock $clocks {get_name $clock}]} {
            continue
        }
        set test_enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
        if {![llength $test_enable]} {
            lappend failures "clock gate [get_full_name $cell] has no SE pin"
            continue
        }
        lappend gate_pins $test_enable
        dict set known_ends [get_full_name $test_enable] gate
    }
}
if {![llength $gate_pins]} {
    lappend failures "no clock gate on clk_dec with a test enable"
}
foreach pin $gate_pins {
    set name [get_full_name $pin]
    set gate_setup [worst_by_end max -from $scan_enable -to $pin]
    set gate_hold [worst_by_end min -from $scan_enable -to $pin]
    if {![dict exists $gate_setup $name] || ![dict exists $gate_hold $name]} {
        lappend failures "clock gate test enable $name has no setup or hold path from scan_en"
        continue
    }
    lassign [dict get $gate_setup $name] setup_slack setup_start setup_from
    lassign [dict get $gate_hold $name] hold_slack hold_start hold_from
    puts [format "TEST_MODE clock gate %s: setup %s ps (from %s), hold %s ps (from %s)" $name [ps $setup_slack] \
        $setup_from [ps $hold_slack] $hold_from]
    lappend figures "gate setup [ps $setup_slack] hold [ps $hold_slack]"
    append_path max -from $scan_enable -to $pin
    append_path min -from $scan_enable -to $pin
}

# OTHER ENDS
set other [lmap pin [get_fanout -from $scan_enable -endpoints_only] {
    expr {[dict exists $known_ends [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
}]
if {[llength $other]} {
    puts "TEST_MODE scan enable: [llength $other] other ends, first [lindex $other 0]"
}

# CROSSING SETUP
# The bound is the constraints' own set_max_delay between the domains' registers.
foreach {from to} {clk_reg clk_dec clk_dec clk_reg} {
    set found [worst_by_end max -from $registers($from) -to $registers($to)]
    if {![dict size $found]} {
        lappend failures "no setup path from $from to $to registers"
        continue
    }
    lassign [worst_of $found] slack end start start_clock end_clock negative
    puts [format "TEST_MODE crossing %s to %s, max delay: %d ends, worst setup %s ps at %s from %s, %d negative" \
        $from $to [dict size $found] [ps $slack] $end $start $negative]
    lappend figures "[dict get $short_name $from]>[dict get $short_name $to] setup [ps $slack]"
    append_path max -from $start -to $end
}

# SUMMARY
set verdict [expr {[llength $failures] ? "FAIL" : "done"}]
puts "TEST_MODE_TIMING $design $corner $verdict: [join $figures {, }]"
foreach failure $failures {
    puts "TEST_MODE_TIMING $design $corner FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
