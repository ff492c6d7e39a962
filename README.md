# evb_slice

evb_slice is the event-builder switch slice of a detector readout concentrator. It takes eight 25 Gb/s front-end
lanes on its west edge, checks their framing and CRC, stores the fragments in a 32 KB buffer striped over eight
256x128 SRAM banks, tracks which sources of each event have arrived, and sends every complete event in event-number
order on two 100 Gb/s links on its east edge. Configuration and counters sit on a register ring. The slice has five
asynchronous clocks (core 1.125 GHz, receive 390.625 MHz, transmit 781.25 MHz, ring 100 MHz, test 200 MHz) and three
modes (func, shift, capture), and is implemented flat on ASAP7.

<img src="runs/10-final.png" width="480" alt="Routed evb_slice (run 10): the bank row across the middle, the descriptor memories at the south-east, lanes on the west, links on the east">

The slice is **not signed off**. Run 10, one `make signoff` from a clean clone of commit be09eaf, placed, clock-tree
built, routed with no router violation, filled and streamed it to GDS, wrote its views, and ran `signoff run` in all
three modes at every corner and the project's checks on that layout. The core clock misses setup at the slow
corner by 197 ps on the write bus into the banks, the test modes miss hold by up to 27 ps at the fast corner, and
the IR drop at the descriptor memories, the clk_core tree's skew and insertion, and the slew on the north-port
nets are over their limits. The routing, clock and constraint checks of that sign-off run were still running when
this README was written, and their results are not part of it.

## Targets

Figures come from run 10 (runs/10-clean-signoff.rst, commit be09eaf). Timing, clock and cell figures are from the
project's checks on the routed database with parasitics extracted by the platform's rules, and the bench figures from
`signoff run` in the same run. Every figure that includes the memories rests on their typical-only Liberty views and
is an estimate.

| target | limit | measured (run 10) | state |
|---|---|---|---|
| sustained throughput | at least 199 Gb/s | 199.94 Gb/s (bench, test=workload) | met |
| latency without contention | at most 32 ns | 20.96 ns (bench, test=latency) | met |
| clk_core setup at SS | 0.8889 ns | WNS -197.3 ps, TNS -97.4 ns over 2,460 endpoints | open |
| setup at TT and FF | period | -3.8 ps at TT, +69.5 ps at FF | open at TT |
| setup of clk_rx, clk_tx, clk_ring at SS | periods | no failing endpoint | met |
| hold in func at SS, TT, FF | 0 ps | +31.0, +14.1, -1.7 ps (one endpoint at FF) | open |
| hold in shift and capture at SS, TT, FF | 0 ps | +2.4, -13.5, -27.0 ps (158 endpoints at TT, 593 at FF) | open |
| skew within each functional domain, memory pins included | 80 ps | 89.5 ps core, 39.5 ps rx, 17.1 ps tx, 10.2 ps ring at SS | open (core) |
| clock insertion | 350 ps | 390.7 ps core, 237.9 ps rx at SS | open (core) |
| test-mode insertions at FF | within 20 ps | within 59.5 ps | open |
| hold buffers and delay cells | under 10% of cell area | 5.01% (9,369 delay cells) | met |
| SLVT share | at most 32% | 5.72% of 128,019 cells | met |
| utilization | 48% at the start | 49.8% placed, 52.32% routed (cells, taps and macros) | met |
| static IR drop | 3% per rail | 8.1% on VDD, 16.0% on VSS at the descriptor memories (signoff ir) | open |
| scan chains | 24, at most 1,000 flops each | 24 (18 core, 4 rx, 1 tx, 1 ring), longest 910, all flushed intact | met |
| placed instances | about 50,000 | 128,019 cells and 9,663 taps | over plan, see below |
| signal layers | M1 to M7 | routed on M2 to M7, 0 router violations | met |

The planned size was about 50,000 placed instances. The first synthesis gave 91,800 cells at 64 slots, so `SLOTS` is
48. Run 10's RTL synthesizes to 107,332 cells with 20,470 flops, against signoff's ceiling of 150,000 synthesized
cells, and the fix of finding P2 at commit 8553501 adds 256 flops (107,583 cells). The specification states the
corrected size. The design is flat, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the RTL of every unit, the testbench (twelve runs, all passing, with signoff's gate simulation passing on
the synthesized and routed netlists), coverage (99.1% of lines and 99.3% of branches at commit 68f5e23) and mutants
(27 of 30 over all modules, 15 of 20 in control logic), the two Murphi models, the three mode SDCs, the whole flow
from synthesis to GDS with its saved stages, the scan chains, the clock trees of clk_rx, clk_tx and clk_ring,
func-mode hold at SS and TT, and the hold-cell, SLVT and utilization targets. In signoff's run on run 10's layout,
design, bench, size, structure, coverage, equiv, mutants, gatesim, grid, power, crossings (on its own items), LVS,
DRC, placement, macros, parasitics and corners pass. CI passed from a clean clone at commit 72f57c6 in 57 minutes
on 10 threads, beside other runs.

Open, and listed in signoff/pending with their figures:

- clk_core setup at SS: -197.3 ps on 2,460 endpoints (TNS -97.4 ns), and -3.8 ps at TT, all on the write bus from
  the input ports into the banks (`u_write_xbar.sram_wdata`), which spans the west half of the die in one cycle.
  The split window compares (commit be09eaf) moved the worst paths off the input ports. The write bus needs a
  register stage or a floorplan that brings the ports' data nearer the bank row.
- Hold in shift and capture: -27.0 ps at FF (335 register endpoints and 259 tx_data outputs) and -13.5 ps at TT.
  The test_hold stage repairs these paths to 15 ps at the placement estimate, and routing took more than that.
  Func hold misses by 1.7 ps at one endpoint at FF.
- clk_core tree: 89.5 ps of skew and 390.7 ps of insertion at SS, over the limits of 80 and 350 ps, and the
  test-mode insertions differ by 59.5 ps after routing against the 20 ps target.
- signoff's electrical check: slew over 0.32 ns at 91 pins at SS (worst 0.585 ns), on the reset and clock nets
  from the north ports, which no stage buffers. Its port_buffers item names clk_test, rst_rx_n and both tx_ready
  inputs.
- signoff's ir check: 8.1% of drop on VDD and 16.0% on VSS against 3%, at the descriptor memories, which draw their
  current through M1 rails. They need straps of their own in the power grid.
- signoff's rtl check: 4,880 of 20,500 registers differ, because synthesis folded equal flops under one name (the
  top bits of each FIFO pointer's Gray and binary counts, and good_fragment). Commit 6d78f56 keeps them apart,
  from the next synthesis.

Weaknesses found and not yet removed:

- The size: 128,019 routed cells against the plan's 50,000 placed instances (see above). signoff's size check,
  against its ceiling of synthesized cells, passes.
- After a core reset, and after lost events, an input port can drop an empty fragment that arrives right behind a
  slow check step, as a window drop. The specification allows it, and the errors run's random section now leaves
  room behind those fragments, so it no longer meets this case by chance.
- In the errors run's hand-over sweep, a check step that waited and then finds its fragment late is not reached,
  so the hand-over wait after a waiting check rests on the Murphi pipeline model and the RTL's assertions.
- Run 10's layout holds neither the fix of finding P2 nor the bench cases that landed after it started. The fix is
  on the synthesized netlist only (107,583 cells, no worse at the synthesis estimate), and has not been placed.
- The timing views of runs 06 to 10 were written without the extracted wires (commit aefe142 reads them back from
  a SPEF). signoff does not read these views, so no sign-off figure rests on them.
- The routed ECO stage (flow/pnr/eco.tcl, `make eco`) is not yet in the chain to the GDS. Tried on run 10's
  routed database, its setup repair by sizing and Vt swaps took the extracted clk_core slack from -194.2 to
  -137.8 ps (870 cells resized, 73 delay cells for hold), and its incremental detailed route had not finished when
  this README was written. A repair that also rebuffered made no progress in 35 minutes.

## RTL freeze

The RTL was frozen at commit 91c1d89 for the first full pass (run 06). Every later RTL change names its reason in
its commit message and in runs/. There are three: commit 9370ac6 (run 07), from run 06's timing report; commit
be09eaf (runs 09 and 10), from run 07's placed timing report; and commit 8553501, the fix of finding P2 of the Murphi
pipeline model, with a bench case that fails without it. The last is not yet placed.

## Tools

You need `signoff` (the sign-off command installed on the build machine), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
and, for `make model`, the Debian package rumur.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants, the flow through placement, the early sign-off and the floorplan check (57 minutes on 10 threads from a clean clone at commit 72f57c6, beside other runs, most of it placement) |
| `make synth` | synthesis to build/synth/ |
| `make place` | floorplan, scan swap, power grid, placement, chain stitching and the congestion map |
| `make cts test_hold grt route finish` | clock trees with slew, setup and hold repair, hold repair under the shift constraints, global routing with repair and its congestion map, detailed routing, fill, GDS and hand-off views |
| `make eco` | the routed ECO on the detailed-routing database: slew, setup and hold repair, and an incremental route (outside the chain to the GDS) |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/evb_slice.toml`, the project's checks and the floorplan check |
| `make checks` | the project's own checks on the routed database: hold per mode and corner, clock trees, cell mix, scan shift and the four-state check |
| `make model` | the Murphi models |

Each stage saves its database in build/pnr/ and reruns only when the content of its inputs changes. NUM_THREADS
(default 8) is part of those inputs, because placement and routing repeat exactly only at a fixed thread count.

The specification is in doc/specification.rst, the ports and registers in doc/interface.rst, the integration notes
in doc/integration.rst, and the design review in doc/design_review.rst. runs/runs.rst has the table of runs.
