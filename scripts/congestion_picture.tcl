set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(DEF)

# GLOBAL ROUTE
# The router's own database cannot be read here, so the placement is routed again with the flow's layers.
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose

# BUSIEST GCELLS
# The map counts the tracks under macro obstructions as used, so every gcell that touches a macro is left out.
proc report_busiest {path} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
        }
    }
    set stream [open $path]
    gets $stream
    set cells 0
    set busy 0
    set worst {0 0 0}
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] x0 y0 x1 y1 usage
        set covered 0
        foreach macro $macros {
            lassign $macro left bottom right top
            if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
                set covered 1
                break
            }
        }
        if {$covered} {
            continue
        }
        incr cells
        if {$usage >= 80} {
            incr busy
        }
        if {$usage > [lindex $worst 0]} {
            set worst [list $usage [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    close $stream
    puts [format "CONGESTION busiest gcell %.1f%% at (%.1f, %.1f) um, %d of %d gcells outside the macros at 80%% or more" \
        {*}$worst $busy $cells]
}

# VIEW
set view {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    gui::set_heatmap Routing ShowLegend 1
    gui::fit
    save_image -width 1200 $::env(IMAGE)
    gui::dump_heatmap Routing $::env(HEATMAP)
    report_busiest $::env(HEATMAP)
}
gui::show $view false
