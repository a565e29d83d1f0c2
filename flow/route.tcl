source flow/setup.tcl
read_db $::env(RESULTS_DIR)/groute.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
    -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1

# A further call goes on from the first one's wires and can close what it left.
if {[file size $::env(REPORTS_DIR)/route_drc.rpt] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
        -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
}

# ANTENNAS
check_antennas -report_file $::env(REPORTS_DIR)/route_antenna.rpt

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
