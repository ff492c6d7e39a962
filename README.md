# evb_slice

evb_slice is the event-builder switch slice of a detector readout concentrator. It takes eight 25 Gb/s front-end
lanes on its west edge, checks their framing and CRC, stores the fragments in a 32 KB buffer striped over eight
256x128 SRAM banks, tracks which sources of each event have arrived, and sends every complete event in event-number
order on two 100 Gb/s links on its east edge. Configuration and counters sit on a register ring. The slice has five
asynchronous clocks (core 1.125 GHz, receive 390.625 MHz, transmit 781.25 MHz, ring 100 MHz, test 200 MHz) and three
modes (func, shift, capture), and is implemented flat on ASAP7.

<img src="runs/06-final.png" width="480" alt="Routed evb_slice (run 06): the bank row across the middle, lanes on the west, links on the east">

The slice is **not signed off**. It is placed, clock-tree built, routed with no router violation, filled and streamed to
GDS (run 06), and the project's checks and most of the sign-off command's checks have run on that layout. The core clock misses
setup at the slow corner by 208 ps, and the test-mode port paths miss hold by up to 153 ps.

## Targets

Figures come from run 06 (runs/06-first-full-pass.rst): the frozen RTL of commit 91c1d89, placed on 4 threads and
taken through the later stages with the scripts of commit db0c9ac. Timing, clock and cell figures are from the
project's checks on the routed database with extracted parasitics, the bench figures from `signoff run` at commit
a31e29a. Every figure that includes the memories rests on their typical-only Liberty views and is an estimate.

| target | limit | measured | state |
|---|---|---|---|
| sustained throughput | at least 199 Gb/s | 199.94 Gb/s (bench, test=workload) | met |
| latency without contention | at most 32 ns | 20.96 ns (bench, test=latency) | met |
| clk_core setup at SS | 0.8889 ns | WNS -208.3 ps, TNS -343.9 ns over 5,335 endpoints | open |
| setup at TT and FF, and of clk_rx, clk_tx, clk_ring at SS | periods | no failing endpoint | met |
| hold in func at SS, TT, FF | 0 ps | +31.0, +14.3, +2.1 ps | met |
| hold in shift and capture at SS, TT, FF | 0 ps | -153.0, -149.0, -130.6 ps (test-mode port paths) | open |
| skew within each functional domain, memory pins included | 80 ps | 62.4 ps core, 75.9 ps rx, 20.0 ps tx, 4.5 ps ring at SS | met |
| clock insertion | 350 ps | 340.6 ps core, 274.1 ps rx at SS | met |
| test-mode insertions at FF | within 20 ps | within 58.2 ps | open |
| hold buffers and delay cells | under 10% of cell area | 4.53% (7,902 delay cells) | met |
| SLVT share | at most 32% | 4.33% of 118,322 cells | met |
| utilization | 48% at the start | 45.7% at floorplan, 52.25% routed (cells, taps and macros) | met |
| static IR drop | 3% per rail | see signoff run | open |
| scan chains | 24, at most 1,000 flops each | 24, longest 898 | met |
| placed instances | about 50,000 | 118,322 cells and 9,552 taps | over plan, see below |
| signal layers | M1 to M7 | routed on M2 to M7, 0 router violations | met |

The planned size was about 50,000 placed instances. The first synthesis gave 91,800 cells at 64 slots, so `SLOTS` is
48. The slice synthesizes to 97,809 cells with 19,392 flops at the frozen RTL (commit 91c1d89) and to 102,258 cells
with 19,934 flops at commit 9370ac6, against signoff's ceiling of 150,000 synthesized cells. The specification states
the corrected size. The design is flat, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the RTL of every unit, the testbench (twelve runs, all passing, with signoff's gate simulation passing on
the synthesized and routed netlists), coverage and mutants (27 of 30 and 14 of 20 at commit 9370ac6), the two
Murphi models, the three mode SDCs, the whole flow from synthesis to GDS with its saved stages, the scan chains,
the clock trees within their skew and insertion limits, func-mode hold at every corner, and the hold-cell, SLVT and
utilization targets. In signoff's run on run 06's layout, design, bench, size, structure, coverage, equiv, mutants,
gatesim, grid, LVS, DRC, power, placement, macros, parasitics and corners pass. Its slack check agrees with the
project's timing report, its electrical check fails (below), and its clock, constraint, routing and drop checks
were still running when this README was written. CI passed from a clean clone at commit 6cb42e9 in 61 minutes on 6 threads.

Open, and listed in signoff/pending with their figures:

- clk_core setup at SS (-208.3 ps routed). Commit 9370ac6 (run 07) brings the placed figure from -238.7 to
  -159.7 ps and TNS from -228.6 to -10.6 ns, but has not been routed. The window compares in the input ports are
  next.
- Hold in shift and capture (-153 ps), on the reset pins and scan inputs, which count from the mean clk_test arrival
  and were not repaired in func mode. The routed ECO script (flow/pnr/eco.tcl, `make eco`) repairs hold under the
  shift constraints on the routed database. Its first run added 154 delay cells, then stopped in detailed routing on
  DRT-1231 at a scan-enable pin, so it is not yet part of the chain to the GDS.
- signoff's rtl check: 6,274 of 18,935 registers differ from the RTL by its reading, and 549 RTL and 475 netlist
  registers have no partner, all in unpacked arrays (FIFO storage, page lists, read owners). equiv (synthesized
  against final) and gatesim pass. The cause has not been found.
- signoff's crossings check: chain 9 of run 06 ends on a synchronizer's first stage. The stitcher now finds those
  stages through the reset gate, which takes effect at the next placement.
- signoff's electrical check: slew over 0.32 ns at 803 pins at SS (worst 0.63 ns) and capacitance over at 20
  pins, because no design repair runs after the tree. The tree and global-route stages need repair_design.
- Test-mode insertions differ by 58.2 ps after routing against the 20 ps target, because the branches are balanced
  on placement estimates.
- No bench run yet reaches finding P2 of the Murphi pipeline model (specification), in which an input port of
  commit be09eaf starts a wrapped run of 127 missing marks above its own event when the head passes the event as it
  is queued. The RTL now takes the first write event's head from a copy a cycle older, as the model does, and
  `in_port` asserts that no run of marks starts above its event or exceeds the window.

## RTL freeze

The RTL was frozen at commit 91c1d89 for the first full pass (run 06). Every later RTL change names its reason in
its commit message, and in runs/ once it has been placed. So far there are three: commit 9370ac6 (run 07) and commit
be09eaf (run 09), each from a placed timing report, and the fix of finding P2 of the Murphi pipeline model.

## Tools

You need `signoff` (the sign-off command installed on the build machine), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
and, for `make model`, the Debian package rumur.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants, the flow through placement, the early sign-off and the floorplan check (61 minutes on 6 threads from a clean clone at commit 6cb42e9, most of it placement) |
| `make synth` | synthesis to build/synth/ |
| `make place` | floorplan, scan swap, power grid, placement, chain stitching and the congestion map |
| `make cts test_hold grt route finish` | clock trees with slew, setup and hold repair, hold repair under the shift constraints, global routing with repair and its congestion map, detailed routing, fill, GDS and hand-off views |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/evb_slice.toml`, the project's checks and the floorplan check |
| `make checks` | the project's own checks on the routed database: hold per mode and corner, clock trees, cell mix, scan shift and the four-state check |
| `make model` | the Murphi models |

Each stage saves its database in build/pnr/ and reruns only when the content of its inputs changes. NUM_THREADS
(default 8) is part of those inputs, because placement and routing repeat exactly only at a fixed thread count.

The specification is in doc/specification.rst, the ports and registers in doc/interface.rst, the integration notes
in doc/integration.rst, and the design review in doc/design_review.rst. runs/runs.rst has the table of runs.
