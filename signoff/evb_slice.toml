include = "signoff/evb_slice.limits.toml"
design = "design.json"
patience = 4

# The physical build's folder, so that a trial build can be judged with -D pnr=FOLDER
[vars]
synth = "build/synth"
pnr = "build/pnr"

[files]
synth = "$synth/evb_slice.synth.v"
odb = "$pnr/final.odb"
gds = "$pnr/evb_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Port budgets the specification leaves to the implementation
# The link's ready gets the share of the transmit period that the outputs have.
[[timing.port]]
name = ["tx_ready"]
modes = ["func"]
input_ns = [0.0, 0.512]

# The tester drives and strobes every port at 40% of its clock period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Memories with simulation models that match their Liberty views
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Lane stop at the reset TIMEOUT
# design.json already lists the twelve bench runs that signoff allows, so this case runs as an extra bench of the
# same testbench. Coverage and mutants run it, the bench check does not. The outcome depends on where the stop
# falls, and seeds 1 to 24 pass at the reset value 0x20. Seed 2 stays listed beside the default seed because at the
# former reset value 0x40 it truncated a live fragment and the default seed did not, so it still catches a reset
# value that is too large.
[[extra_bench]]
top = "evb_slice_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeregfile_64x64.sv", "tb/evb_bench_pkg.sv", "tb/lane_driver.sv",
         "tb/link_monitor.sv", "tb/ring_master.sv", "tb/evb_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=dead_lane", "+test=dead_lane +seed=2"]

# Window drops behind a check step that waits
# In both seeds an input port drops an empty fragment that comes right behind two others as a window drop. At seed 14
# of the order case the older one waits for the bank grant of its last beat, and at seed 4 of the config case it is
# the port's first fragment after the core reset and waits for the head. The scoreboard takes such a drop only where
# the window-drop rule allows it, and the port's window_drop counter must match. Both pass.
[[extra_bench]]
top = "evb_slice_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeregfile_64x64.sv", "tb/evb_bench_pkg.sv", "tb/lane_driver.sv",
         "tb/link_monitor.sv", "tb/ring_master.sv", "tb/evb_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=order +seed=14", "+test=config +seed=4"]

# The lane state's in-fragment decode, kept in a register of its own
# Synthesis recodes each lane's state machine one-hot and keeps, beside it, a register that holds whether the state is
# PAYLOAD or TRAILER (_179766_ to _179773_ in run 21's netlist), which feeds only that lane's dropping register. Its D
# input equals the OR of the PAYLOAD and TRAILER next-state bits: this was read from the synthesized netlist by
# evaluating lane 0's cone over 4,000 random states and inputs, not proved. Without this entry the rtl check finds
# no partner for those registers and fails on dropping; with it, what the state register feeds rests on the check's
# random cycles.
[[retimed]]
registers = ["g_lane*.u_rx_lane.state"]
reason = "synthesis keeps the lane state's PAYLOAD-or-TRAILER decode in a register of its own beside the one-hot state register, and that register feeds only the lane's dropping register"

# Scan
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplanning, and the chains are stitched after global placement"

# Scan outputs in func mode
# Each scan output is driven by the last flop of its chain, which belongs to a functional domain, and the func
# constraints bound it against the test clock. The tester reads scan outputs only in the scan modes, so in func
# mode their value is unused. This entry comes first so that it takes these crossings before the schemes below.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan outputs are read by the tester only in the scan modes, and in func mode they carry the last flop of each chain unused"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n", "rst_tx_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through reset_sync in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx_n", "rst_tx_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses every reset_sync, so the tester drives the resets as data on clk_test"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_fifo.write_gray", "g_lane[*].u_lane_fifo.read_gray",
        "g_link[*].u_link_fifo.write_gray", "g_link[*].u_link_fifo.read_gray",
        "u_ring_node.request_toggle", "u_reg_block.acknowledge_toggle"]
reason = "Gray pointers of the lane and link FIFOs and the toggles of the register handshake, each bit through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_fifo.storage", "g_link[*].u_link_fifo.storage"]
reason = "FIFO words, read only from entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write", "u_reg_block.acknowledge_data"]
reason = "handshake data, held from its toggle until the other side acknowledges it"

[power]
workload = "test=workload"

# Bumps
# Each rail has a bump every 50 um. The rows stand 50 um apart, 14 um in from the north and south edges, and
# each row alternates VDD and VSS every 25 um from 12.5 um in, starting with the other rail on the next row.
# A bump then moves to the nearest crossing of its own rail's M8 and M9 straps, at most 5.4 um away and with its
# 16 um body inside the die. Both layers carry 1.6 um straps at a 10.8 um pitch, with VSS centred 4.16 um and
# VDD 7.36 um from the die's west and south edges.
[power.sources]
VDD = [
    ["M9", 18.16, 18.16], ["M9", 61.36, 18.16], ["M9", 115.36, 18.16], ["M9", 158.56, 18.16],
    ["M9", 212.56, 18.16], ["M9", 266.56, 18.16], ["M9", 309.76, 18.16], ["M9", 39.76, 61.36],
    ["M9", 82.96, 61.36], ["M9", 136.96, 61.36], ["M9", 190.96, 61.36], ["M9", 234.16, 61.36],
    ["M9", 288.16, 61.36], ["M9", 342.16, 61.36], ["M9", 18.16, 115.36], ["M9", 61.36, 115.36],
    ["M9", 115.36, 115.36], ["M9", 158.56, 115.36], ["M9", 212.56, 115.36], ["M9", 266.56, 115.36],
    ["M9", 309.76, 115.36], ["M9", 39.76, 169.36], ["M9", 82.96, 169.36], ["M9", 136.96, 169.36],
    ["M9", 190.96, 169.36], ["M9", 234.16, 169.36], ["M9", 288.16, 169.36], ["M9", 342.16, 169.36],
]
VSS = [
    ["M9", 36.56, 14.96], ["M9", 90.56, 14.96], ["M9", 133.76, 14.96], ["M9", 187.76, 14.96],
    ["M9", 241.76, 14.96], ["M9", 284.96, 14.96], ["M9", 338.96, 14.96], ["M9", 14.96, 68.96],
    ["M9", 58.16, 68.96], ["M9", 112.16, 68.96], ["M9", 166.16, 68.96], ["M9", 209.36, 68.96],
    ["M9", 263.36, 68.96], ["M9", 317.36, 68.96], ["M9", 36.56, 112.16], ["M9", 90.56, 112.16],
    ["M9", 133.76, 112.16], ["M9", 187.76, 112.16], ["M9", 241.76, 112.16], ["M9", 284.96, 112.16],
    ["M9", 338.96, 112.16], ["M9", 14.96, 166.16], ["M9", 58.16, 166.16], ["M9", 112.16, 166.16],
    ["M9", 166.16, 166.16], ["M9", 209.36, 166.16], ["M9", 263.36, 166.16], ["M9", 317.36, 166.16],
]

[routing]
top_supply_layer = "M9"
