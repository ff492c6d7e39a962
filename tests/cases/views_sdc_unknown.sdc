# Func constraints naming a register that the netlist lacks

create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_clock -name clk_rx -period 2560 [get_ports clk_rx]

# Lane FIFO words
# A word is read two core periods after it is written. The register named here is not in the netlist.
set_max_delay 1600 -ignore_clock_latency -from [get_cells {g_lane[0].u_lane_fifo.storage[9999]$_DFF_P_}] -to [get_clocks clk_core]
