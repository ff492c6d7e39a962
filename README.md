# evb_slice

evb_slice is the event-builder switch slice of a detector readout concentrator. It takes eight 25 Gb/s front-end
lanes on its west edge, checks their framing and CRC, stores the fragments in a 32 KB buffer striped over eight
256x128 SRAM banks, tracks which sources of each event have arrived, and sends every complete event in event-number
order on two 100 Gb/s links on its east edge. Configuration and counters sit on a register ring. The slice has five
asynchronous clocks (core 1.125 GHz, receive 390.625 MHz, transmit 781.25 MHz, ring 100 MHz, test 200 MHz) and three
modes (func, shift, capture), and is implemented flat on ASAP7.

<img src="runs/03-place.png" width="480" alt="Placed evb_slice (run 03): the bank row across the middle, lanes on the west, links on the east">

The slice is **not signed off**. It is placed on its floorplan with scan chains stitched, and the core clock misses
timing at placement. No clock tree, routing or sign-off run exists yet.

## Targets

Figures come from commit 94d950e: the bench, and run 04 in runs/ (its placement). The picture is run 03's (commit
e0c5959). Hold and SLVT figures come from run 02, the placement of the same floorplan at commit 2221920. Placement slack
uses parasitics estimated from placement and ideal clocks, so it is an estimate. Every figure that includes the
memories rests on their typical-only Liberty views and is an estimate too.

| target | limit | measured | state |
|---|---|---|---|
| sustained throughput | at least 199 Gb/s | 199.94 Gb/s (bench, test=workload) | met |
| latency without contention | at most 32 ns | 19.68 ns (bench, test=latency) | met |
| clk_core setup at SS | 0.8889 ns | WNS -347.8 ps at placement (run 04) | open |
| clk_rx, clk_tx, clk_ring setup at SS | 2.56, 1.28, 10 ns | +961.2, +392.7, +4,548.5 ps at placement (run 04) | met at placement |
| hold at SS, TT, FF in every mode | 0 ps | -9.0 ps at TT before hold repair | open |
| clock skew, insertion | 80 ps, 350 ps | no tree yet | open |
| hold buffers and delay cells | under 10% of cell area | no hold repair yet | open |
| SLVT share | at most 32% | 4.0% at placement | met at placement |
| utilization at the start | 48% | 45.7% at floorplan, 51.2% placed (run 04) | met |
| static IR drop | 3% per rail | not analyzed | open |
| scan chains | 24, at most 1,000 flops each | 24, longest 783 | met |
| placed instances | about 50,000 | 107,431 (run 02) | over plan, see below |
| signal layers | M1 to M7 | set in the flow, not yet routed | open |

The planned size was about 50,000 placed instances. The first synthesis gave 91,800 cells at 64 slots, so `SLOTS` is
48, and the slice synthesizes to 97,284 cells (commit 94d950e). runs/01-first-synthesis.rst gives the breakdown. The design is flat,
so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the RTL of every unit, the testbench (twelve runs, all passing), RTL coverage (signoff's coverage check
passes), the two Murphi models of the slot, page and dispatch protocol, the three mode SDCs, the flow through
placement, and the scan chains. Open: every failing core path is inside the input ports (up to 348 ps at placement in run
04), which next need a register on the lane FIFO entry and on the window check; 13 of 20 control mutants are caught, against 14 needed
(signoff/pending); clock trees, routing, the GDS and a whole `signoff` run are the next work.

## Tools

You need `signoff` (the sign-off command installed on the build machine), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
and, for `make model`, the Debian package rumur.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants, the flow through placement, the early sign-off and the floorplan check (about 48 minutes on 8 threads from a clean clone at commit e0c5959, most of it placement) |
| `make synth` | synthesis to build/synth/ |
| `make place` | floorplan, scan swap, power grid, placement and chain stitching |
| `make cts route finish` | clock trees, routing, GDS and hand-off views (the scripts exist, but no run has finished the clock-tree stage's timing repair, and routing has never run) |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/evb_slice.toml` |
| `make checks` | the project's own checks on the routed database (run so far on run 02's placed database only) |
| `make model` | the Murphi models |

The specification is in doc/specification.rst, the ports and registers in doc/interface.rst, the integration notes
in doc/integration.rst, and the design review in doc/design_review.rst.
