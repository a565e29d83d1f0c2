source flow/setup.tcl
read_verilog $::env(RESULTS_DIR)/synth.v
link_design asity_pdec
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# MACROS BY ROLE
# Macros are found by master and instance name, so that the RTL's hierarchy may change around them.
proc find_macros {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set input_banks [find_macros fakeregfile_64x64 {u_in_bank}]
set path_banks [find_macros fakeregfile_64x64 {u_path[^.]*\.u_bank}]
set trace_ram [find_macros fakeram7_256x32 {u_trace}]
set gap_ram [find_macros fakeram7_256x32 {u_gap}]
if {[llength $input_banks] != 2 || [llength $path_banks] != 16 || [llength $trace_ram] != 1 || [llength $gap_ram] != 1} {
    error "expected 2 input banks, 16 path banks, u_trace and u_gap, found [llength $input_banks], [llength $path_banks], [llength $trace_ram], [llength $gap_ram]"
}

# CORE SIZE
# The die and core were fixed at the RTL freeze from that synthesis at 46% utilisation of cells and macros,
# 1.6 to 1 along the data flow. The flow stops if the netlist has since moved the starting utilisation off 46%.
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
set site_width 0.054
set row_height 0.270
set core_width [expr {3769 * $site_width}]             ;# 203.526 um
set core_height [expr {471 * $row_height}]             ;# 127.170 um
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN starting utilisation %.2f%%" [expr {100 * $utilisation}]]
if {abs($utilisation - 0.46) > 0.005} {
    error [format "the starting utilisation is %.2f%%, off the 46%% that fixed the outline" [expr {100 * $utilisation}]]
}

# Eight row heights of margin leave room for the pins' vias and the supply straps at the edge.
set margin [expr {8 * $row_height}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MACRO GEOMETRY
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
# Widths are rounded up to whole sites so that macros placed side by side never overlap.
lassign [macro_size [lindex $path_banks 0]] bank_width bank_height
lassign [macro_size $trace_ram] ram_width ram_height
set bank_width [snap_up $bank_width $site_width]
set pin_channel [snap_up 15.0 $site_width]
set clock_gap [snap_up 6.0 $site_width]
# Neighbouring path units stand two sites apart. Back to back, the banks' obstructions on M1 to M3 came 10 nm
# apart, under the spacing rule, and the router flagged each pair.
set unit_gap [expr {2 * $site_width}]
set unit_width [expr {2 * $bank_width + $pin_channel}]
set row_width [expr {4 * $unit_width + 2 * $unit_gap + $clock_gap}]
set side_band [expr {($core_width - $row_width) / 2}]
set middle_band [expr {$core_height - 2 * $bank_height}]
puts "FLOORPLAN cells $cell_area um2, macros $macro_area um2, core $core_width x $core_height um, side bands $side_band um, middle band $middle_band um"
if {$side_band < 15 || $middle_band < 40} {
    error "the core is too small for the macro rows: side bands $side_band um, middle band $middle_band um"
}
set row_left [snap [expr {$core_left + $side_band}] $site_width]
set middle_y [expr {$core_bottom + $core_height / 2}]

# PATH BANKS
# Paths 0 to 3 run along the north edge and 4 to 7 along the south edge. Each path's bank 0 is flipped so that
# both banks face one pin channel, and the clock pins come down the gap between the middle two path units.
foreach inst $path_banks {
    regexp {u_path\D*(\d+).*u_bank\D*(\d+)} [$inst getName] -> path bank
    set slot [expr {$path % 4}]
    set x [expr {$row_left + $slot * $unit_width + ($slot % 2) * $unit_gap + ($slot >= 2 ? $clock_gap + $unit_gap : 0)}]
    if {$bank == 1} {
        set x [expr {$x + $bank_width + $pin_channel}]
    }
    if {$path < 4} {
        set y [expr {$core_top - $bank_height}]
    } else {
        set y $core_bottom
    }
    place_macro -macro_name [$inst getName] -orientation [expr {$bank == 0 ? "MY" : "R0"}] \
        -location [list [snap $x $site_width] [snap $y $row_height]]
}

# SIDE COLUMNS
# The input banks stand against the west edge with their pins facing east, and the traceback and gap memories
# against the east edge with their pins facing west. Each column leaves a channel at mid-height for its port.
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
# The band between the path rows holds the crossbar and sorter. Its density is capped so that the hold
# buffers of a later ECO find room where those paths run.
set middle_bottom [expr {$core_bottom + $bank_height + $macro_halo}]
set middle_top [expr {$core_top - $bank_height - $macro_halo}]
create_blockage -region [list $row_left $middle_bottom [expr {$row_left + $row_width}] $middle_top] -max_density 60

# PINS
# LLR pins sit at mid-height on the west edge and result pins on the east edge, each in front of its column's
# channel. Register, scan and reset pins use the north edge over the west band, and the clocks enter over the
# clock gap. The pin placer chose their places in these stretches for the first tapeout, and every later layout
# keeps those exact shapes, so that each release drops into the same place on the chip. flow/pins.txt holds them.
set tech [ord::get_db_tech]
set pin_file [open flow/pins.txt]
foreach line [split [read $pin_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "flow/pins.txt names $name, which the netlist lacks"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
}
close $pin_file
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        error "pin [$bterm getName] has no place in flow/pins.txt"
    }
}

# REPORTS
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/floorplan_ends.rpt

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
