source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design asity_pdec
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# MACROS BY ROLE
proc macros_named {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set input_banks [macros_named fakeregfile_64x64 {u_in_bank}]
set path_banks [macros_named fakeregfile_64x64 {u_path[^.]*\.u_bank}]
set trace_ram [macros_named fakeram7_256x32 {u_trace}]
set gap_ram [macros_named fakeram7_256x32 {u_gap}]
if {[llength $input_banks] != 2 || [llength $path_banks] != 16 || [llength $trace_ram] != 1 || [llength $gap_ram] != 1} {
    error "expected 2 input banks, 16 path banks, u_trace and u_gap, found [llength $input_banks], [llength $path_banks], [llength $trace_ram], [llength $gap_ram]"
}

# OUTLINE
# The die takes the area goal at the given width over height, in whole rows and sites, and never more.
set site_width 0.054
set row_height 0.270
set area_goal $::env(DIE_AREA_UM2)
set aspect $::env(DIE_ASPECT)
# Four rows of margin hold the pins and their first vias. The grid has no ring, and its straps stop at the core.
set margin [expr {4 * $row_height}]
set core_rows [expr {int(floor((sqrt($area_goal / $aspect) - 2 * $margin) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_sites [expr {int(floor(($area_goal / $die_height - 2 * $margin) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "FLOORPLAN die %.3f x %.3f um = %.1f um2, width over height %.3f, core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $core_width $core_height]

# STARTING UTILISATION
# Placement, the trees and hold repair grow the cells by 1.3 to 1.4 times from synthesis. The flow stops where
# the netlist fills over 55% of the core, since the grown cells and the macros would then pass two thirds of it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN starting utilisation %.2f%%, cells %.1f um2, macros %.1f um2" \
    [expr {100 * $utilisation}] $cell_area $macro_area]
if {$utilisation > 0.55} {
    error [format "the netlist fills %.2f%% of the core, over the 55%% that the outline allows" [expr {100 * $utilisation}]]
}

# MACRO ROWS
proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
lassign [macro_size [lindex $path_banks 0]] bank_width bank_height
lassign [macro_size $trace_ram] ram_width ram_height
set bank_width [snap_up $bank_width $site_width]
# A path's two banks face each other with 208 signal pins each. Half of the vertical tracks on M3, M5 and M7
# (64 a micron) take their 416 wires out in 13 um, and the rest leaves room for the write data's hold buffers.
set pin_channel [snap_up 15.0 $site_width]
set clock_gap [snap_up 6.0 $site_width]
# Back to back, two banks must stand two sites apart, or their obstructions on M1 to M3 break the spacing rule.
set unit_gap [expr {2 * $site_width}]
set unit_width [expr {2 * $bank_width + $pin_channel}]
set row_width [expr {4 * $unit_width + 2 * $unit_gap + $clock_gap}]
set side_band [expr {($core_width - $row_width) / 2}]
set middle_band [expr {$core_height - 2 * $bank_height}]
puts [format "FLOORPLAN macro rows %.3f um, side bands %.3f um, middle band %.3f um" $row_width $side_band $middle_band]
if {$side_band < 20 || $middle_band < 50} {
    error "the core is too small for the macro rows: side bands $side_band um, middle band $middle_band um"
}
set row_left [snap [expr {$core_left + $side_band}] $site_width]
set middle_y [expr {$core_bottom + $core_height / 2}]

# PATH BANKS
# Paths 0 to 3 along the north edge, 4 to 7 along the south edge, each unit as bank 0 flipped, pin channel,
# bank 1. The clock gap lies between the second and third units.
foreach inst $path_banks {
    regexp {u_path\D*(\d+).*u_bank\D*(\d+)} [$inst getName] -> path bank
    set slot [expr {$path % 4}]
    set x [expr {$row_left + $slot * $unit_width + ($slot % 2) * $unit_gap + ($slot >= 2 ? $clock_gap + $unit_gap : 0)}]
    if {$bank == 1} {
        set x [expr {$x + $bank_width + $pin_channel}]
    }
    set y [expr {$path < 4 ? $core_top - $bank_height : $core_bottom}]
    place_macro -macro_name [$inst getName] -orientation [expr {$bank == 0 ? "MY" : "R0"}] \
        -location [list [snap $x $site_width] [snap $y $row_height]]
}

# SIDE COLUMNS
# Input banks on the west core edge face east, the traceback and gap memories on the east edge face west. Each
# column is split at mid-height by a channel for its port's wires.
set port_channel 16.0
set column_x [snap $core_left $site_width]
place_macro -macro_name [[lindex $input_banks 0] getName] -orientation MY \
    -location [list $column_x [snap [expr {$middle_y + $port_channel / 2}] $row_height]]
place_macro -macro_name [[lindex $input_banks 1] getName] -orientation MY \
    -location [list $column_x [snap [expr {$middle_y - $port_channel / 2 - $bank_height}] $row_height]]

set column_x [snap [expr {$core_right - $ram_width}] $site_width]
place_macro -macro_name [[lindex $trace_ram 0] getName] -orientation R0 \
    -location [list $column_x [snap [expr {$middle_y + $port_channel / 2}] $row_height]]
place_macro -macro_name [[lindex $gap_ram 0] getName] -orientation R0 \
    -location [list $column_x [snap [expr {$middle_y - $port_channel / 2 - $ram_height}] $row_height]]

# ROWS AND TAPS
set macro_halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# MIDDLE BAND
# The crossbar's wires between the bank rows are the block's tightest routing. Global placement fills this band
# to the density cap times the placement density, and the side bands, which route easily, take the rest.
set middle_cap $::env(MIDDLE_DENSITY)
set middle_bottom [expr {$core_bottom + $bank_height + $macro_halo}]
set middle_top [expr {$core_top - $bank_height - $macro_halo}]
create_blockage -region [list $row_left $middle_bottom [expr {$row_left + $row_width}] $middle_top] -max_density $middle_cap

# PINS
# Every port keeps the edge, the order along it and the layer that it has in the released floorplan, whose DEF
# is read here. Pins move only by whole multiples of 0.192 um, where the tracks of M4, M5 (0.048 um) and M6, M7
# (0.064 um) meet again, so that each lands on a track and keeps its spacing. A group that is longer than its
# stretch of edge keeps its clusters as they are and closes the gaps between them.
proc read_reference_pins {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]
        || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]
        || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "$path has no units, die area or pins"
    }
    set pins {}
    foreach entry [split $section ";"] {
        if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} {
            continue
        }
        if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer lx ly ux uy]
            || ![regexp {PLACED \( (-?\d+) (-?\d+) \)} $entry -> px py]} {
            error "reference pin $name has no shape or place"
        }
        set x [expr {double($px) / $units}]
        set y [expr {double($py) / $units}]
        set near 1.0
        if {$x <= $x0 / $units + $near} {
            set edge left
        } elseif {$x >= $x1 / $units - $near} {
            set edge right
        } elseif {$y >= $y1 / $units - $near} {
            set edge top
        } else {
            set edge bottom
        }
        set along [expr {$edge in {left right} ? $y : $x}]
        lappend pins [list $edge $along $name $layer [expr {double($ux - $lx) / $units}] [expr {double($uy - $ly) / $units}]]
    }
    return $pins
}

# Places one group of pins on an edge within from-to, in the reference's order.
proc place_pin_group {pins edge from to} {
    set step 0.192
    set cluster_gap 1.0
    set pins [lsort -real -index 1 [lsort -index 2 $pins]]
    set first [lindex $pins 0 1]
    set last [lindex $pins end 1]
    set excess [expr {($last - $first) - ($to - $from)}]
    set shrinkable 0.0
    set previous $first
    foreach pin $pins {
        set gap [expr {[lindex $pin 1] - $previous}]
        if {$gap > $cluster_gap} {
            set shrinkable [expr {$shrinkable + $gap - $cluster_gap}]
        }
        set previous [lindex $pin 1]
    }
    if {$excess > $shrinkable} {
        error [format "the $edge pins need %.1f um more than the %.1f um from %.1f um" $excess [expr {$to - $from}] $from]
    }
    set fraction [expr {$excess > 0 ? $excess / $shrinkable : 0.0}]
    set offset [expr {$excess > 0 ? $from - $first : ($from + $to - $first - $last) / 2}]
    set previous $first
    foreach pin $pins {
        lassign $pin pin_edge along name layer width height
        # The pin is drawn an even number of nanometres long about its centre, so the centre is set from that
        # length. From the reference's 69 nm the pin would reach 1 nm past the north and east edges.
        set width [expr {2 * ceil($width * 500 - 1e-6) / 1000.0}]
        set height [expr {2 * ceil($height * 500 - 1e-6) / 1000.0}]
        set gap [expr {$along - $previous}]
        if {$gap > $cluster_gap} {
            set offset [expr {$offset - $fraction * ($gap - $cluster_gap)}]
        }
        set previous $along
        set position [expr {$along + round($offset / $step) * $step}]
        if {$position < $from - $step || $position > $to + $step} {
            error "pin $name at $position um leaves $from to $to um on the $edge edge"
        }
        switch $edge {
            left { set location [list [expr {$width / 2}] $position] }
            right { set location [list [expr {$::die_width - $width / 2}] $position] }
            top { set location [list $position [expr {$::die_height - $height / 2}]] }
            bottom { set location [list $position [expr {$height / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    }
}

set reference [read_reference_pins $::env(REFERENCE_DEF)]
set groups [dict create]
foreach pin $reference {
    set edge [lindex $pin 0]
    set name [lindex $pin 2]
    set group [expr {$edge eq "top" && [string match clk_* $name] ? "clocks" : $edge}]
    dict lappend groups $group $pin
}
set pin_span [expr {$port_channel / 2 - 1}]
set gap_left [expr {$row_left + 2 * $unit_width + $unit_gap}]
dict for {group pins} $groups {
    switch $group {
        left - right { place_pin_group $pins $group [expr {$middle_y - $pin_span}] [expr {$middle_y + $pin_span}] }
        top { place_pin_group $pins top [expr {$core_left + 2}] [expr {$row_left - 2}] }
        clocks { place_pin_group $pins top [expr {$gap_left + 1}] [expr {$gap_left + $clock_gap - 1}] }
        default { error "no stretch of edge for the reference's $group pins" }
    }
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin, first [lindex $unplaced 0]"
}
puts "FLOORPLAN placed [llength $reference] pins in the reference's order"

# REPORTS
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/floorplan_ends.rpt

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
