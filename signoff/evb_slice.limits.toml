# Buraidah-EVB event-builder slice: the specification's targets.
# Implementation paths, modes and SDC files belong in signoff/evb_slice.toml.
kind = "block"
kit = "asap7"

# Planned size: about 50,000 placed instances; the ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3.0

# Signals on M1 to M7; M8 and M9 carry power only.
[routing]
top_layer = "M7"

# IR-drop budgets of the memories, counted on top of what their Liberty states.
[power.macro_mw]
fakeram_256x128 = 2.0
fakeregfile_64x64 = 0.4

# Functional clocks: setup uncertainty 3% of each period, hold 10 ps.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = ["clk_tx"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.0384]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Test clock: 200 MHz in scan shift, 100 MHz in scan capture.
[[timing.clock]]
name = ["clk_test"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["clk_test"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Receive data and framing: 1,150 ps input delay (45% of 2,560 ps).
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 1.15]

# Transmit data: 512 ps output delay (40% of 1,280 ps).
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.512]

# Register ring: 5 ns input and output delay.
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained full load on all eight lanes, from the workload run.
[[goal]]
figure = "bench_throughput_gbps"
min = 199.0

# Fixed latency without contention, from the run that measures it.
[[goal]]
figure = "bench_max_latency_ns"
max = 32.0

# Outline at RTL freeze: the 48% starting utilization of the frozen netlist gives a core of about
# 346.6 x 173.6 um inside a 2.16 um margin, 350.9 x 177.9 um in all.
[[goal]]
figure = "die_area_um2"
max = 62500
