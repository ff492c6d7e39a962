# evb_slice functional mode

# Clocks
create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_clock -name clk_rx -period 2560 [get_ports clk_rx]
create_clock -name clk_tx -period 1280 [get_ports clk_tx]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
create_clock -name clk_test -period 5000 [get_ports clk_test]

set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -setup 76.8 [get_clocks clk_rx]
set_clock_uncertainty -setup 38.4 [get_clocks clk_tx]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -setup 150 [get_clocks clk_test]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Static test controls
# Every clock mux selects its functional clock and every reset synchronizer is in use.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data.
set_case_analysis 0 [get_ports scan_enable]
# The tester is not attached in functional use, and the unconditional SI check of SDFH would otherwise time
# scan_in against a functional clock.
set_case_analysis 0 [get_ports {scan_in[*]}]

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
# The hand-off views are written without drivers, because write_timing_model folds a clock port's driver into
# every arc of the view.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Receive lanes
set outside [at_mean_arrival clk_rx]
set_input_delay {*}$outside -max 1150 [get_ports {rx_data[*] rx_sync[*] rx_valid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_data[*] rx_sync[*] rx_valid[*]}]

# Transmit links
# The link's ready is given the same share of the period as the outputs.
set outside [at_mean_arrival clk_tx]
set_output_delay {*}$outside -max 512 [get_ports {tx_data[*] tx_valid[*] tx_first[*] tx_last[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tx_data[*] tx_valid[*] tx_first[*] tx_last[*]}]
set_input_delay {*}$outside -max 512 [get_ports {tx_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tx_ready[*]}]

# Register ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$outside -max 5000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan outputs
set outside [at_mean_arrival clk_test]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Each chain ends on a flop of a functional domain, so scan_out is reached from a functional clock. Bound it like a
# crossing, because the tester reads it only in shift mode.
set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Same paths: no hold relation exists between a functional clock and the tester's.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_rx 0 [get_ports rst_rx_n]
set_input_delay -clock clk_tx 0 [get_ports rst_tx_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]

# Each reset is asserted asynchronously and released through a two-flop synchronizer, which can sit in any domain
# because the FIFO resets combine two pins. Bound its path to the synchronizers by the fastest clock period.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n rst_tx_n rst_ring_n}]
# Same paths: the synchronizers make removal at the first stage harmless.
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n rst_tx_n rst_ring_n}]

# Lane FIFOs (clk_rx to clk_core)
# Gray write pointers go through sync_cell and the words are held until the pointer moves. Bound the skew between
# bits by the faster period.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Same crossing: the two clocks have no phase relation to check hold against.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
# A word is read only after its write pointer has passed both synchronizer flops, so it has been stable for two
# core periods when the reading register samples it. Bound the word paths by 90% of that.
set_max_delay 1600 -ignore_clock_latency -from [get_cells {g_lane*u_lane_fifo.storage*}] -to [get_clocks clk_core]

# Lane FIFOs (clk_core to clk_rx)
# Gray read pointers go back through sync_cell.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# Same crossing: the two clocks have no phase relation to check hold against.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# Link FIFOs (clk_core to clk_tx)
# Gray write pointers go through sync_cell and the beats are held until the pointer moves.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
# Same crossing: the two clocks have no phase relation to check hold against.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
# A beat is read only after its write pointer has passed both synchronizer flops, so it has been stable for two
# transmit periods when the output register samples it. Bound the beat paths by 90% of that.
set_max_delay 2300 -ignore_clock_latency -from [get_cells {g_link*u_link_fifo.storage*}] -to [get_clocks clk_tx]

# Link FIFOs (clk_tx to clk_core)
# Gray read pointers go back through sync_cell.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
# Same crossing: the two clocks have no phase relation to check hold against.
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# Register handshake (clk_ring to clk_core)
# The request toggle goes through sync_cell and the address and write data are held until it is acknowledged.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Same crossing: the two clocks have no phase relation to check hold against.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Register handshake (clk_core to clk_ring)
# The acknowledge toggle goes through sync_cell and the read data is held until the next request.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same crossing: the two clocks have no phase relation to check hold against.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
