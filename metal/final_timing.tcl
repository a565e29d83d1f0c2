source flow/setup.tcl
read_db $::env(RESULTS_DIR)/final.odb
foreach {rvt_corner flavour} {ss SS ff FF} {
    source scripts/rvt_views.tcl
}
unset rvt_corner
source eco/timing.tcl
source eco/held_route.tcl
source metal/summary.tcl
source metal/edits.tcl
source metal/slew_repair.tcl

# TIMING OF THE ROUND
# A session of its own reads the extraction, since the shift and slew scenes keep the parasitics that a session
# read first and do not take a second file. Each round of the slew repair is therefore a session: it times the
# layout, and either splits the slow nets, routes, extracts and leaves the next round to time the result, or
# writes the final rows.
read_parasitics $::env(RESULTS_DIR)/final.spef
set round $::env(SLEW_ROUND)
set rounds $::env(SLEW_ROUNDS)
set repair_report $::env(REPORTS_DIR)/metal_slew_repair.rpt
set state_file $::env(REPORTS_DIR)/metal_slew_state.txt
if {$round == 1} {
    set handle [open $repair_report w]
    puts $handle "# nets split by the slew repair, with the spares that took their far loads"
    close $handle
}
set over [slew_misses]
set slow [slow_nets $slew_aim [routed_nets $::env(REPORTS_DIR)/metal_routed_nets.rpt]]
set repairing [expr {[dict size $slow] && $round <= $rounds}]
set summary [open $::env(REPORTS_DIR)/metal_summary.rpt a]
puts $summary [format "%s: %d data pins over %.0f ps%s, %d nets over the %.1f ps aim" \
    [expr {$repairing ? "slew round $round" : "slew after [expr {$round - 1}] rounds"}] [llength $over] $slew_limit \
    [expr {[llength $over] ? [format ", worst %.1f ps at %s" {*}[lindex $over 0]] : ""}] [dict size $slow] $slew_aim]

# SPLITS
# A net whose driver has a slow input waits a round, since mending the input may mend it too. In the last round
# every slow net is split.
if {$repairing} {
    layout_settings
    set start_cells [cell_record]
    set spare_pool [spare_drivers]
    set added_pins {}
    foreach line [report_lines $::env(REPORTS_DIR)/metal_connected_pins.rpt] {
        set words [split $line " "]
        if {[llength $words] == 3} {
            lassign $words inst pin net
            dict set added_pins $inst/$pin $net
        }
    }
    set ready [dict filter $slow script {name item} {
        expr {[lindex $item 2] <= $slew_aim || $round == $rounds}
    }]
    if {![dict size $ready]} {
        set ready $slow
    }
    set lines {}
    set faults {}
    dict for {name item} $ready {
        lassign $item slew pin input net
        set line [split_net $net $slew $round]
        if {[string match fault:* $line]} {
            lappend faults "$pin [string range $line 7 end]"
        } else {
            lappend lines $line
            puts "METAL $line"
        }
    }
    if {[llength $faults]} {
        close $summary
        error "slew can't be mended on spares: [join $faults {; }]"
    }
    set handle [open $repair_report a]
    puts $handle [join $lines \n]
    close $handle
    set types {}
    foreach {inst master} [repair_cells $lines] {
        dict incr types [regsub {_ASAP7_75t_S?[LR]$} $master {}]
    }
    puts $summary "slew round $round: [llength $lines] nets split with [join [lmap {type count} $types {list $count $type}] {, }],\
        [expr {[dict size $slow] - [dict size $ready]}] left for a slow input"
    close $summary
    route_edits $::env(REPORTS_DIR)/metal_routed_nets.rpt $start_cells
    write_connected $::env(REPORTS_DIR)/metal_connected_pins.rpt a
    write_layout
    set handle [open $state_file w]
    puts $handle repaired
    close $handle
}

# FINAL ROWS
# The stage stops on a data pin over the limit or an end under 0 ps, after the rows are written.
if {!$repairing} {
    puts $summary [join [timing_rows final] \n]
    set types {}
    set cells [repair_cells [report_lines $repair_report]]
    foreach {inst master} $cells {
        dict incr types [regsub {_ASAP7_75t_S?[LR]$} $master {}]
    }
    puts $summary "slew buffers on spares: [expr {[llength $cells] / 2}][expr {[llength $cells] ? \
        " ([join [lmap {type count} $types {list $count $type}] {, }])" : ""}] in [expr {$round - 1}] rounds"
    close $summary
    if {[regexp -line {^spares used: ([0-9]+)$} [join [report_lines $::env(REPORTS_DIR)/metal_summary.rpt] \n] -> patch_spares]} {
        set summary [open $::env(REPORTS_DIR)/metal_summary.rpt a]
        puts $summary "spares used in all: [expr {$patch_spares + [llength $cells] / 2}]"
        close $summary
    }
    set handle [open $state_file w]
    puts $handle final
    close $handle
    set faults {}
    set slow_pins [dict get $timing_faults slew]
    if {[llength $slow_pins]} {
        lappend faults "[llength $slow_pins] data pins over [format %.0f $slew_limit] ps after [expr {$round - 1}] rounds\
            ([join [lmap item [lrange $slow_pins 0 9] {format "%s %.1f ps" [lindex $item 1] [lindex $item 0]}] {, }])"
    }
    foreach kind {setup hold} {
        set ends [dict get $timing_faults $kind]
        if {[llength $ends]} {
            lappend faults "[llength $ends] $kind ends under 0 ps ([join [lrange $ends 0 9] {, }])"
        }
    }
    if {[llength $faults]} {
        error "the metal-only ECO misses: [join $faults {; }]"
    }
}
