# Global routing

source $::env(FLOW_DIR)/setup.tcl
read_stage test_hold 1
set block [ord::get_db_block]

# Keep signals on M2 to M7
# M8 and M9 carry only the power mesh, and clocks stay on M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally
# The worst 10% of nets by slack are critical, and the router weighs each layer's resistance for them. With the
# router's default layer assignment, run 14's tree database read clk_core -382.4 ps on the global route before
# repair, its worst paths through buffer-to-buffer wires of over 120 um routed in jogs on M2 to M4. On the same
# database, critical and resistance-aware routing read -35.8 ps, with no overflow and less wire on M2 to M5. The
# flag holds only for the call that gives it, so the incremental calls repeat it.
set timing_route_args {-critical_nets_percentage 10 -resistance_aware}
global_route -congestion_iterations 50 -congestion_report_file $::env(PNR_DIR)/grt_congestion.rpt -verbose \
    {*}$timing_route_args
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold on the routed wires
# Setup gets a second pass of at most 150 moves on the worst endpoint, because the routed wires read slower than
# the placement estimate. Its 20 ps margin covers what detailed routing lost in run 16 (13 to 22 ps at SS).
global_route -start_incremental {*}$timing_route_args
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 20 -repair_tns 0 -max_iterations 150 -skip_buffer_removal
# Repair hold to 10 ps. The tree stage leaves most endpoints at 15 ps, so a margin of 20 ps here put 7,799
# endpoints under repair, which ran for more than an hour on the global-route parasitics.
repair_hold_with_delay_cells 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/grt_congestion_repair.rpt {*}$timing_route_args

# Report timing at global route
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
hold_cell_share

# Check antennas
# The technology LEF has no antenna rules and the kit no diode cell, so this only confirms a clean report.
check_antennas -report_file $::env(PNR_DIR)/antennas_global.rpt

write_db $::env(PNR_DIR)/grt.odb
grt::write_segments $::env(PNR_DIR)/grt_segments.txt
