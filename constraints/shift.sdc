# evb_slice scan shift mode

# Test clock
create_clock -name clk_test -period 5000 [get_ports clk_test]
set_clock_uncertainty -setup 150 [get_clocks clk_test]
set_clock_uncertainty -hold 10 [get_clocks clk_test]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Static test controls
# Every clock mux selects clk_test and every reset synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]
# Scan flops take their scan input.
set_case_analysis 1 [get_ports scan_enable]
# The tester holds the functional clock pins low while test_mode is set.
set_case_analysis 0 [get_ports {clk_core clk_rx clk_tx clk_ring}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories twice as much, because their Liberty has a typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_test]

# Scan ports
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester drives and strobes them on clk_test with the same budget as the scan ports.
set_input_delay {*}$outside -max 2000 [get_ports {rx_data[*] rx_sync[*] rx_valid[*] tx_ready[*] ring_in_data[*] ring_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {rx_data[*] rx_sync[*] rx_valid[*] tx_ready[*] ring_in_data[*] ring_in_valid}]
set_output_delay {*}$outside -max 2000 [get_ports {tx_data[*] tx_valid[*] tx_first[*] tx_last[*] ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {tx_data[*] tx_valid[*] tx_first[*] tx_last[*] ring_out_data[*] ring_out_valid}]

# Resets
# With the synchronizers bypassed, each reset pin is data for the tester.
set_input_delay {*}$outside -max 2000 [get_ports {rst_core_n rst_rx_n rst_tx_n rst_ring_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_core_n rst_rx_n rst_tx_n rst_ring_n}]
