# Routing

source $::env(FLOW_DIR)/setup.tcl
read_stage cts 1

# Keep signals on M2 to M7
# M8 and M9 carry only the power mesh, and clocks stay on M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally
global_route -congestion_iterations 50 -congestion_report_file $::env(PNR_DIR)/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair hold after global routing
repair_timing -hold -hold_margin 10 -max_buffer_percent 8
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# Check antennas
# The technology LEF has no antenna rules and the kit no diode cell, so this only confirms a clean report.
check_antennas -report_file $::env(PNR_DIR)/antennas.rpt

# Route in detail
detailed_route -output_drc $::env(PNR_DIR)/route_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $::env(PNR_DIR)/antennas.rpt

write_db $::env(PNR_DIR)/route.odb
