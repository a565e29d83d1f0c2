source flow/setup.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP GRID
# The chip's bumps stand 50 um apart on each rail, the two rails 25 um apart along a row, and each 16 um pad must
# land on an M9 strap of its rail. M9 straps of one rail every 10 um, with the other rail 5 um beside them, put a
# strap under every bump of both rails. As many bumps and rows as keep their pads inside the die (four bumps of
# each rail in three rows here) are centred on it.
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set bump_pitch 50.0
set rail_offset 25.0
set pad 16.0
set bumps_per_rail [expr {int(floor(($die_width - $pad - $rail_offset) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $pad) / $bump_pitch)) + 1}]
set first_x [expr {round(($die_width - ($bumps_per_rail - 1) * $bump_pitch - $rail_offset) / 2 * 1000) / 1000.0}]
set first_y [expr {round(($die_height - ($bump_rows - 1) * $bump_pitch) / 2 * 1000) / 1000.0}]
set strap_pitch 10.0
set strap_width 2.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# CORE GRID
# Rails on M1 and M2 feed the rows. M5 and M6 straps spread the supply over the logic and across the bank rows,
# M7 reaches down from M8, and M8 and M9 carry the bumps' current along and across the core.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Signals route on M7, so its straps keep the base's 21.6 um, at which the base read 1.23% of drop.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$first_y - $core_bottom}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$first_x - $core_left}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break cut spacing on V6 and V8, so their pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAMs have their supply rails on M4, so denser M5 straps over each macro pick them up.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_256x32} \
    -orient {R0 MY} -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

# BUMPS
# Each bump goes on the centre of the nearest M9 strap of its rail, which must lie within a micron of the grid
# position and keep the pad inside the die.
proc strap_centres {net_name} {
    set centres {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            }
        }
    }
    return [lsort -real -unique $centres]
}
set rows {}
for {set row 0} {$row < $bump_rows} {incr row} {
    lappend rows [format %.2f [expr {$first_y + $row * $bump_pitch}]]
}
set misses 0
foreach rail {VSS VDD} start [list $first_x [expr {$first_x + $rail_offset}]] {
    set centres [strap_centres $rail]
    set columns {}
    for {set bump 0} {$bump < $bumps_per_rail} {incr bump} {
        set x [expr {$start + $bump * $bump_pitch}]
        set strap ""
        foreach centre $centres {
            if {$strap eq "" || abs($centre - $x) < abs($strap - $x)} {
                set strap $centre
            }
        }
        if {$strap eq "" || abs($strap - $x) > 1.0 || $strap - $pad / 2 < 0 || $strap + $pad / 2 > $die_width} {
            puts "BUMP $rail at x $x um has no strap of its rail within a micron, or its pad leaves the die"
            incr misses
            continue
        }
        lappend columns [format %.2f $strap]
    }
    puts "BUMP $rail x [join $columns {, }] um, y [join $rows {, }] um"
}
if {$misses} {
    error "$misses bumps miss the M9 straps of their rail"
}

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
