source flow/setup.tcl
source flow/scan.tcl
read_db $::env(RESULTS_DIR)/pdn.odb

# CONSTRAINTS
# A constraint that names nothing stops the flow, since the reader only warns.
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
if {[regexp {not found} $sdc_messages]} {
    error "the constraints name objects that the netlist lacks"
}
set_routing_layers -signal M2-M7 -clock M4-M7

# RESET MUXES
# Synthesis builds each reset synchroniser's scan bypass as OA222 with a consensus term, (!scan | !rst) &
# (scan | q) & (!rst | q). The last term is redundant, but it leads the raw reset past the synchroniser in the
# functional mode, where the crossing check then finds it. The gate becomes OA22 without that term.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set rebuilt 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^OA222x\d+_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
        continue
    }
    set nets {}
    foreach pin {A1 A2 B1 B2 C1 C2 Y} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {"NULL" in [dict values $nets]} {
        continue
    }
    # The synchroniser's output may come through one inverter or buffer.
    set q [net_driver [dict get $nets B2]]
    if {$q ne "" && [regexp {^(INV|BUF)} [[[$q getInst] getMaster] getName]]} {
        set q [net_driver [[[$q getInst] findITerm A] getNet]]
    }
    set inverter [net_driver [dict get $nets A1]]
    if {$q eq "" || $inverter eq "" || ![string match *reset_sync*stage2* [[$q getInst] getName]]
        || ![string match INV* [[[$inverter getInst] getMaster] getName]]
        || [[[$inverter getInst] findITerm A] getNet] ne [dict get $nets B1]
        || [lsort [list [dict get $nets C1] [dict get $nets C2]]] ne [lsort [list [dict get $nets A2] [dict get $nets B2]]]} {
        continue
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set mux [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster OA22x2_ASAP7_75t_L] $name]
    foreach pin {A1 A2 B1 B2 Y} {
        [$mux findITerm $pin] connect [dict get $nets $pin]
    }
    incr rebuilt
}
puts "RESET rebuilt $rebuilt synchroniser bypass gates without the consensus term"

# SCAN FLOPS
swap_scan_flops

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# Chains are stitched by location once the flops have places, then the placement is refined around them.
stitch_scan_chains 16 10.0

# PORT BUFFERS
# Every port that switches gets a buffer. The scan controls are held by case analysis in the functional mode,
# which the port buffering skips, so theirs are put in by hand.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
    set_dont_touch [insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_port -net_name ${port}_buffered]
}
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# DENSITY CAP
# The legaliser takes a partial blockage for a hard one, so the middle band's density cap ends with global
# placement and leaves its room behind.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# REPAIR
estimate_parasitics -placement
# The scan enable is held by case analysis in both modes. Its first tree only holds room for the one that
# global routing builds last.
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement

# CHECKS
# The flow stops on an untimed end, a clock pin without a clock, a loop or a cell without supply.
tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[regexp {[1-9]} $setup_report]} {
    error "check_setup found gaps in the constraints"
}
global_connect
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]
        }
    }
}
if {[llength $unpowered]} {
    error "[llength $unpowered] instances have a supply pin without a net, first [lindex $unpowered 0]"
}

# REPORTS
estimate_parasitics -placement
report_design_area > $::env(REPORTS_DIR)/place_area.rpt
report_worst_slack -max > $::env(REPORTS_DIR)/place_slack.rpt
report_tns >> $::env(REPORTS_DIR)/place_slack.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/place_slack.rpt
report_checks -path_delay max -group_path_count 50 -format end > $::env(REPORTS_DIR)/place_ends.rpt
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -fields {slew cap fanout} > $::env(REPORTS_DIR)/place_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/place_drv.rpt

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v
