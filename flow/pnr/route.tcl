# Detailed routing

source $::env(FLOW_DIR)/setup.tcl
read_stage grt 1

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {![grt::have_routes]} { error "grt.odb holds no global routes" }

# Route in detail
detailed_route -output_drc $::env(PNR_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(PNR_DIR)/antennas.rpt

write_db $::env(PNR_DIR)/route.odb
