# evb_slice

evb_slice is the event-builder switch slice of a detector readout concentrator. It takes eight 25 Gb/s front-end
lanes on its west edge, checks their framing and CRC, stores the fragments in a 32 KB buffer striped over eight
256x128 SRAM banks, tracks which sources of each event have arrived, and sends every complete event in event-number
order on two 100 Gb/s links on its east edge. Configuration and counters sit on a register ring. The slice has five
asynchronous clocks (core 1.125 GHz, receive 390.625 MHz, transmit 781.25 MHz, ring 100 MHz, test 200 MHz) and three
modes (func, shift, capture), and is implemented flat on ASAP7.

<img src="runs/11-final.png" width="480" alt="evb_slice routed in run 11: the bank row across the middle, the write crossbar above it, the descriptor memories at the south-east, lanes on the west, links on the east">

The slice is **not signed off**. The last sign-off run is run 10 (commit be09eaf): one `make signoff` from a clean
clone that routed the slice with no router violation, streamed the GDS, wrote the views and ran `signoff run` in
all three modes at every corner. It missed clk_core setup at SS by 197 ps on the write bus into the banks, hold in
the test modes by up to 27 ps at FF, the static IR drop at the descriptor memories, the clk_core tree's skew and
insertion, the slew on the test_mode net and four port buffers. Run 11 (synthesis at commit e6075b8, flow at commit
6b29dde) carries the fixes of those misses except the tree's and the test-mode hold. It is the picture above: routed
with no router violation and streamed to GDS, without its views or a full sign-off run.

## Targets

The run 10 column is from that run's routed database with parasitics extracted by the platform's rules (project
checks) and from its `signoff run` (runs/10-clean-signoff.rst). The run 11 column is from the stage named, on the
flow's own estimate, or from a sign-off run of four groups on its routed layout that had timed five of the nine
modes and corners when this README was written, its power and IR groups not yet started
(runs/11-staged-write-bus.rst). Every figure that includes the memories rests on their
typical-only Liberty views and is an estimate.

| target | limit | run 10, routed (be09eaf) | run 11, latest stage | state |
|---|---|---|---|---|
| sustained throughput | at least 199 Gb/s | 199.94 Gb/s (bench, test=workload) | 199.94 Gb/s (bench at commit 07cdd4a) | met |
| latency without contention | at most 32 ns | 20.96 ns (bench, test=latency) | 20.96 ns (bench at commit 07cdd4a) | met |
| clk_core setup at SS | 0.8889 ns | WNS -197.3 ps, TNS -97.4 ns, 2,460 endpoints | WNS -144.6 ps, TNS -32.1 ns, 1,098 endpoints (partial sign-off) | open |
| setup at TT and FF | period | -3.8 ps at TT, +69.5 ps at FF | -10.2 ps at TT (2 endpoints), +15.6 ps at FF (partial sign-off) | open at TT |
| setup of clk_rx, clk_tx, clk_ring at SS | periods | no failing endpoint | not yet measured | met in run 10 |
| hold in func at SS, TT, FF | 0 ps | +31.0, +14.1, -1.7 ps (one endpoint at FF) | TT +11.3 ps, FF -2.1 ps (9 endpoints) (partial sign-off) | open |
| hold in shift and capture | 0 ps | +2.4, -13.5, -27.0 ps at SS, TT, FF | -50.2 ps at SS (capture), -69.6 ps at FF (partial sign-off) | open |
| skew within each functional domain | 80 ps | 89.5 ps core, 39.5 rx, 17.1 tx, 10.2 ring at SS | not yet measured | open (core) |
| clock insertion | 350 ps | 390.7 ps core at SS | not yet measured | open (core) |
| test-mode insertions at FF | within 20 ps | within 59.5 ps | balanced to 10 ps at the tree stage | open |
| hold buffers and delay cells | under 10% of cell area | 5.01% | 5.1% after test_hold | met in run 10 |
| SLVT share | at most 32% | 5.72% of 128,019 cells | 3.2% of 130,432 cells at global route | met |
| utilization | 48% at the start | 52.32% routed | 52.8% placed | met |
| static IR drop | 3% per rail | 8.1% VDD, 16.0% VSS (signoff ir) | grid of run 11 on run 10's layout: 2.27% VDD, 2.50% VSS (estimate) | open |
| scan chains | 24, at most 1,000 flops each | 24, longest 910, all flushed intact | 24 chains stitched | met in run 10 |
| placed instances | about 50,000 | 128,019 cells and 9,663 taps | 125,483 instances placed | over plan, see below |
| signal layers | M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations | met |

The planned size was about 50,000 placed instances. The first synthesis gave 91,800 cells at 64 slots, so `SLOTS` is
48. Run 11's RTL synthesizes to 108,678 cells with 21,902 flops, against signoff's ceiling of 150,000 synthesized
cells. The specification states the corrected size. The design is flat, so flat timing across a hierarchy does not
apply.

## What is closed and what is open

Closed: the RTL of every unit, the testbench (twelve runs, all passing, with signoff's gate simulation passing on
run 10's synthesized and routed netlists), coverage (99.1% of lines and 99.3% of branches) and mutants (27 of 30
over all modules, 17 of 20 in control logic, at commit 0cf46bc), the two Murphi models, the three mode SDCs, the
whole flow from synthesis to GDS with its saved stages, the scan chains, the clock trees of clk_rx, clk_tx and
clk_ring, and the hold-cell, SLVT and utilization targets. In signoff's run on run 10's layout, design, bench, size,
structure, coverage, equiv, mutants, gatesim, grid, power, crossings (on its own items), LVS, DRC, placement,
macros, parasitics and corners pass. CI passed from a clean clone at commit 6b29dde (the flow of run 11) in 61
minutes on 3 threads, beside a 12-thread layout run.

Open, and listed in signoff/pending with run 10's figures and what has changed since:

- clk_core setup at SS. Run 10 missed by 197.3 ps on the write bus into the banks. The write crossbar now registers
  the grants and the ports' data before the bank selects (commit e6075b8), and run 11 misses by 144.6 ps on 1,098
  endpoints (TNS -32.1 ns) on its routed layout. Its worst endpoints are still the bank input registers, now reached
  from the stage register, then the read data register at the east end: both buses cross the bank row in one cycle.
- Hold in shift and capture: -27.0 ps at FF in run 10, and -69.6 ps at FF and -50.2 ps at SS on run 11's routed
  layout. Every miss crosses from one domain's tree to another's (lane FIFO words into the port entry registers,
  FIFO Gray pointers into their synchronizers). The test_hold stage repairs them to 15 ps at the placement estimate,
  and the routed test-mode insertions differ by more. A wider margin at that stage is no cure, because the tree
  stage leaves most endpoints at 15 ps (runs/11-staged-write-bus.rst): these crossings need a repair on routed
  parasitics, or the test-mode insertions balanced on the routed trees. Func hold misses by 2.1 ps at 9 endpoints
  at FF in run 11 (1.7 ps at one in run 10).
- clk_core tree: 89.5 ps of skew and 390.7 ps of insertion at SS in run 10, over the limits of 80 and 350 ps, and the
  test-mode insertions differ by 59.5 ps after routing against the 20 ps target. Unchanged in run 11's flow.
- signoff's electrical check in run 10: slew at 91 pins, on the test_mode net, and four ports without a buffer.
  Run 11 buffers every port and repairs the test_mode net (commit 29b85c9). Its timing reports show no test_mode or
  clock mux pin over the slew limit, and the worst misses on the write and read buses (0.379 ns at capture SS
  against 0.32 ns, 0.585 ns in run 10). The electrical group itself had not reported.
- signoff's ir check in run 10: 8.1% on VDD and 16.0% on VSS. Run 11's grid (commit 6bf3933) gave 2.27% and 2.50% on
  run 10's layout with its grid rebuilt, an estimate, not yet signed off.
- signoff's rtl check in run 10: 4,880 registers differ, from flops that synthesis merged. Run 11's synthesis keeps
  them apart (commit 6d78f56), not yet signed off.

Weaknesses found and not yet removed:

- The size: about 129,000 cells against the plan's 50,000 placed instances (see above).
- After a core reset, and after lost events, an input port can drop an empty fragment that arrives right behind a
  slow check step, as a window drop. The specification allows it.
- A run of marks on one port slows its partner on the same descriptor memory: beside a run of 40 marks, the
  partner dropped empty fragments as window drops once they arrived less than about 3.4 core cycles apart.
- In the errors run's hand-over sweep, a check step that waited and then finds its fragment late is not reached,
  so the hand-over wait after a waiting check rests on the Murphi pipeline model and the RTL's assertions.
- Six mutants survive the benches, each explained in the specification (section "Testbench and mutants"): four
  change no output or are equivalent, and the read path's link fairness and the descriptor queue's early release
  are not observable against a stated figure.
- The routed ECO stage (flow/pnr/eco.tcl, `make eco`) is not in the chain to the GDS. On run 10's routed database
  its setup repair by sizing and Vt swaps took the extracted clk_core slack from -194.2 to -137.8 ps, and its
  incremental detailed route did not finish.
- The placement stage's own drop estimate feeds the grid from the analysis tool's bump array, not from the bump
  table that signoff reads, and reports drops that do not match signoff's (34% at run 11's placement). It is not a
  gate.

## RTL freeze

The RTL was frozen at commit 91c1d89 for the first full pass (run 06). Every later RTL change names its reason in
its commit message and in runs/. There are four: commit 9370ac6 (run 07), from run 06's timing report; commit
be09eaf (runs 09 and 10), from run 07's placed timing report; commit 8553501, the fix of finding P2 of the Murphi
pipeline model, with a bench case that fails without it; and commit e6075b8 (run 11), the write crossbar's stage
register, from run 10's setup report.

## Tools

You need `signoff` (the sign-off command installed on the build machine), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`,
and, for `make model`, the Debian package rumur.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants, the flow through placement, the early sign-off and the floorplan check (61 minutes on 3 threads from a clean clone at commit 6b29dde, beside a 12-thread layout run, most of it placement) |
| `make synth` | synthesis to build/synth/ |
| `make place` | floorplan, scan swap, power grid, placement, chain stitching and the congestion map |
| `make cts test_hold grt route finish` | clock trees with slew, setup and hold repair, hold repair under the shift constraints, global routing with repair and its congestion map, detailed routing, the routed ECO, fill, GDS and hand-off views |
| `make eco_test eco eco_route` | the routed ECO on the detailed-routing database, timed on its extracted wires: the test-mode insertions ordered again and hold repaired under the shift constraints, then slew, setup (sizing) and func hold repair, then a detailed route of every changed net in a session of its own |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/evb_slice.toml`, the project's checks and the floorplan check |
| `make checks` | the project's own checks on the routed database: hold per mode and corner, clock trees, cell mix, scan shift and the four-state check |
| `make model` | the Murphi models |

Each stage saves its database in build/pnr/ and reruns only when the content of its inputs changes. NUM_THREADS
(default 8) is part of those inputs, because placement and routing repeat exactly only at a fixed thread count.

The specification is in doc/specification.rst, the ports and registers in doc/interface.rst, the integration notes
in doc/integration.rst, and the design review in doc/design_review.rst. runs/runs.rst has the table of runs.
