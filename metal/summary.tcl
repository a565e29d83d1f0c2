# TIMING ROWS
# Setup and hold of both modes at both corners, and the data pins over the slew limit in the mode without case
# analysis, as the sign-off's electrical check reads them.
proc is_clock_net {net} {
    if {[catch {[sta::sta_to_db_net $net] getSigType} type]} {
        return 0
    }
    return [expr {$type eq "CLOCK"}]
}

proc slew_misses {{limit ""}} {
    global slew_limit
    if {$limit eq ""} {
        set limit $slew_limit
    }
    set_mode slew
    set misses {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && ![is_clock_net $net]} {
                lappend misses [list $slew [get_full_name $pin]]
            }
        }
    }
    set_mode func
    return [lsort -real -decreasing -index 0 $misses]
}

# The ends and pins that miss are kept in timing_faults for a caller that stops on them.
proc timing_rows {label} {
    global timing_scenes scene_name slew_limit timing_faults
    set rows {}
    set timing_faults {}
    foreach scene $timing_scenes {
        set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0] slack]
        lappend rows [format "%-6s %-9s setup %9.2f ps  hold %7.2f ps" $label $scene_name($scene) $setup $hold]
    }
    foreach {delay kind} {max setup min hold} {
        set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
            -scenes $timing_scenes]
        set names [lsort -unique [lmap path $ends {get_full_name [get_property $path endpoint]}]]
        dict set timing_faults $kind $names
        lappend rows "$label $kind ends under 0 ps: [llength $names][expr {[llength $names] ? \
            " ([join [lrange $names 0 4] {, }])" : ""}]"
    }
    set slew [slew_misses]
    dict set timing_faults slew $slew
    lappend rows [format "%s data pins over %.0f ps: %d%s" $label $slew_limit [llength $slew] \
        [expr {[llength $slew] ? [format ", worst %.1f ps at %s" {*}[lindex $slew 0]] : ""}]]
    return $rows
}
