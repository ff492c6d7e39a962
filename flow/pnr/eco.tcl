# Routed ECO, func mode

# Reads the test-mode ECO's database (eco_test.tcl), repairs slew, setup and func hold on the extracted wires,
# and routes globally the nets that either ECO stage changed.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
eco_read eco_test $::env(PNR_SDC)
set block [ord::get_db_block]

# Free the scan enable, as every stage does, so that hold repair sees the shift paths
unset_case_analysis [get_ports scan_enable]

# Time the routed wires
# The test-mode stage extracted the routed database before its own changes. Every net that it left untouched is
# timed on those wires, and repair estimates only the nets that either stage changes.
read_spef $::env(PNR_DIR)/eco_test_routed.spef
eco_report "func mode before repair"
report_check_types -max_slew -max_capacitance -violators

# Repair slew, setup and hold
# Setup is repaired by sizing and Vt swaps alone, on the worst endpoint, to a 10 ps margin for the wires that the
# detailed route lays again. On the extracted wires, rebuffering fails on every net (RSZ-0075), and a repair of all
# 2,387 failing endpoints made no progress in 35 minutes. The slew margin of 15 ps covers the 0.324 ns that run 16
# read at SS after a margin of 10.
eco_begin
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_iterations 150 -skip_buffer_removal -skip_buffering \
    -skip_gate_cloning
repair_hold_with_delay_cells 10
eco_end
eco_report "func mode after repair, new nets estimated"

report_check_types -max_slew -max_capacitance -violators
hold_cell_share

# The detailed route runs in a session of its own (eco_route.tcl)
# With the timer, three corners and the extracted wires loaded, routing in this session took 34.5 GB and was
# stopped by the kernel.
write_db $::env(PNR_DIR)/eco.odb
