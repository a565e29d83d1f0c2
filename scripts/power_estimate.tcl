set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out $::env(REPORT_DIR)
set_thread_count $::env(NUM_CORES)

# VIEWS
# The 256x32's view is the one without its power groups, as the sign-off reads it, and each macro's power is
# added after this session from the specification's figures.
set flavour [dict get {ss SS tt TT ff FF} $corner]
set lib_dir $platform/lib/NLDM
foreach group [list INVBUF_LVT_${flavour}_nldm_220122.lib.gz SIMPLE_LVT_${flavour}_nldm_211120.lib.gz \
        AO_LVT_${flavour}_nldm_211120.lib.gz OA_LVT_${flavour}_nldm_211120.lib.gz SEQ_LVT_${flavour}_nldm_220123.lib \
        INVBUF_RVT_${flavour}_nldm_220122.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty views/fakeregfile_64x64.lib
read_liberty $::env(RAM_LIB)
read_db $::env(DB)
if {[info exists ::env(RVT_VIEWS)]} {
    source scripts/rvt_views.tcl
}

# Every cell but fill and taps needs a timing view, or its power would be left out without a word.
set unlinked {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $master] && ![dict exists $unlinked $master]
            && [llength [get_lib_cells -quiet */$master]] == 0} {
        dict set unlinked $master [$inst getName]
    }
}
if {[dict size $unlinked]} {
    error "no timing view for [dict size $unlinked] cells: [dict keys $unlinked]"
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ACTIVITY
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation -report_unannotated > $out/annotation.rpt
set counts {}
set stream [open $out/annotation.rpt]
while {[gets $stream line] >= 0} {
    if {[regexp {^(\w+)\s+(\d+)$} $line -> source count]} {
        dict set counts $source $count
    }
}
close $stream
if {![dict exists $counts unannotated]} {
    error "no count of unannotated pins in $out/annotation.rpt"
}
set pins 0
foreach source [dict keys $counts] {
    incr pins [dict get $counts $source]
}
set unannotated [dict get $counts unannotated]
set share [expr {100.0 * $unannotated / max($pins, 1)}]
puts [format "POWER_ESTIMATE %s pins %d, unannotated %d (%.2f%%)" $corner $pins $unannotated $share]
if {$share > $::env(MAX_UNANNOTATED_PCT)} {
    error [format "%.2f%% of the pins have no activity of their own, more than %s%%" $share $::env(MAX_UNANNOTATED_PCT)]
}

# INSTANCE TABLE
# The report names instances as the timer escapes them, and the table names them plainly, as the sign-off does.
proc write_table {cells report table} {
    report_power -instances $cells -digits 6 > $report
    set masters {}
    foreach cell $cells {
        dict set masters [get_full_name $cell] [get_property $cell ref_name]
    }
    set input [open $report]
    set output [open $table w]
    puts $output [join {instance cell internal_w switching_w leakage_w total_w} \t]
    set rows 0
    while {[gets $input line] >= 0} {
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]
                || ![string is double -strict $internal]} {
            continue
        }
        set name [string map {\\ ""} $name]
        if {![dict exists $masters $name]} {
            error "$report names $name, which is no instance of the list"
        }
        puts $output [join [list $name [dict get $masters $name] $internal $switching $leakage $total] \t]
        incr rows
    }
    close $input
    close $output
    if {$rows != [dict size $masters]} {
        error "$report has $rows rows for [dict size $masters] instances"
    }
    return $rows
}

report_power -digits 6 > $out/power.rpt
set rows [write_table [get_cells *] $out/instances.rpt $out/instances.tsv]
puts "POWER_ESTIMATE $corner instances $rows"

# REGISTER CLOCK PINS
# With every register pin but the clock at rest and at its own level, a register draws only its clock pin's
# internal power and its leakage.
set registers {}
foreach cell [all_registers -cells] {
    if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC)} [get_property $cell ref_name]]} {
        lappend registers $cell
    }
}
read_saif -scope $::env(SAIF_SCOPE) $::env(RESTING_SAIF)
report_power -digits 6 > $out/power_resting.rpt
set rows [write_table $registers $out/clock_pins.rpt $out/clock_pins.tsv]
puts "POWER_ESTIMATE $corner registers $rows"
