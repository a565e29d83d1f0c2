source flow/setup.tcl
read_db $::env(RESULTS_DIR)/groute.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# A layout may keep the router's wires off M1 by a variable of its own. Its M1 jogs across a cell's M1 pin can
# leave a V0 without the enclosure that the kit's deck asks for.
set bottom_layer [expr {[info exists ::env(ROUTE_BOTTOM_LAYER)] ? $::env(ROUTE_BOTTOM_LAYER) : "M1"}]
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer M7 -verbose 1

# A further call goes on from the first one's wires and can close what it left.
if {[file size $::env(REPORTS_DIR)/route_drc.rpt] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer M7 -verbose 1
}

# ANTENNAS
check_antennas -report_file $::env(REPORTS_DIR)/route_antenna.rpt

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
