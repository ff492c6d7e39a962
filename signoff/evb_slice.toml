include = "signoff/evb_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/evb_slice.synth.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/evb_slice.gds"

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

# Scan
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplanning, and the chains are stitched after global placement"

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
from = ["g_lane[*].u_lane_fifo.write_gray", "g_lane[*].u_lane_fifo.read_gray", "g_lane[*].u_lane_fifo.read_binary",
        "g_link[*].u_link_fifo.write_gray", "g_link[*].u_link_fifo.read_gray",
        "u_ring_node.request_toggle", "u_reg_block.acknowledge_toggle"]
reason = "Gray pointers of the lane and link FIFOs and the toggles of the register handshake, each bit through a two-flop sync_cell (the top bit of a Gray pointer equals that of its binary count, and synthesis keeps the one flop under either name)"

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

[routing]
top_supply_layer = "M9"
