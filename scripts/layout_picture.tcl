set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
if {[info exists ::env(RVT_VIEWS)]} {
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# UNITS
# Each unit group takes one of the viewer's highlight colours (0 green, 1 yellow, 2 cyan, 3 magenta, 4 red).
# Patterns are tried in order, so the event counters inside the result formatter go with the registers.
set groups {
    4 red     "LLR input, rate recovery"
    0 green   "engine paths"
    2 cyan    "pointer table, sorter, list unit"
    1 yellow  "retry, traceback, result"
    3 magenta "registers, crossing"
}
set patterns {
    u_result_out.u_count_* 3
    u_llr_in* 4 u_rate_recovery* 4 u_frozen_set* 4
    u_sc_engine.u_path* 0
    u_sc_engine.* 2 u_engine_clock_gate* 2 u_list_unit* 2
    u_retry_ctrl* 1 u_traceback* 1 u_result_out* 1
    u_regs* 3 u_cfg_cdc* 3 u_reset_sync* 3
}
set unit [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach {pattern group} $patterns {
        if {[string match $pattern [$inst getName]]} {
            dict set unit $inst $group
            break
        }
    }
}
set named [dict size $unit]

# LOGIC BY CONNECTION
# Synthesis flattens the logic under generated names, so a cell takes the unit of the nearest named cell that it
# drives, and failing that of the nearest one that drives it. Clock, supply and wide nets carry no unit. The
# crossbar and the f/g units have no named cells of their own and show with the path registers that they feed.
proc carries_unit {net} {
    expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 64}
}
proc spread {direction} {
    set pending [dict keys $::unit]
    while {[llength $pending]} {
        set next {}
        foreach inst $pending {
            set group [dict get $::unit $inst]
            foreach iterm [$inst getITerms] {
                if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {![carries_unit $net]} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
                        continue
                    }
                    set cell [$other getInst]
                    if {![dict exists $::unit $cell] && ![[$cell getMaster] isBlock]
                        && ![regexp {^(FILLER|TAPCELL)} [[$cell getMaster] getName]]} {
                        dict set ::unit $cell $group
                        lappend next $cell
                    }
                }
            }
        }
        set pending $next
    }
}
spread back
spread forward
puts "PICTURE $named cells named by unit, [expr {[dict size $unit] - $named}] more by connection"

# PIN GROUPS
proc pin_box {pattern} {
    set box {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set pin [$bterm getBBox]
        set corners [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        if {$box eq {}} {
            set box $corners
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
        }
    }
    set dbu [$::block getDbUnitsPerMicron]
    lmap value $box { expr {double($value) / $dbu} }
}

# VIEW
# The display controls exist only in the window, so the view is drawn there without showing it. Supply nets,
# every wire and the physical cells are hidden so that the cells' colours and the macro outlines show. A strip
# below the die holds the legend.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set legend_height 16.0
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Scale bar" visible false
    dict for {inst group} $unit {
        gui::highlight_inst [$inst getName] $group
    }

    foreach {pattern text anchor side} {
        llr_* "LLR port" "left center" west  res_* "result port" "right center" east
        reg_* "register port, scan, resets" "top center" north  clk_* "clocks" "top center" north
    } {
        lassign [pin_box $pattern] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        switch $side {
            west { set x [expr {$x1 + 3}] }
            east { set x [expr {$x0 - 3}] }
            north { set y [expr {$y0 - 3}] }
        }
        add_label -position [list $x $y] -anchor $anchor -color white -size 14 $text
    }
    set column 0
    foreach {group color text} [concat $groups {-1 gray "clock tree"}] {
        set x [expr {2 + ($column % 3) * $die_width / 3}]
        set y [expr {-$legend_height * (1 + 2 * ($column / 3)) / 4}]
        add_label -position [list $x $y] -anchor "left center" -color $color -size 14 $text
        incr column
    }

    # The pin markers stand outside the die.
    set margin 4.0
    save_image -area [list -$margin [expr {-$legend_height}] [expr {$die_width + $margin}] [expr {$die_height + 2 * $margin}]] \
        -width 1200 $::env(IMAGE)
}
gui::show $view false
