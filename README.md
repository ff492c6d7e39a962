# evb_slice

evb_slice is the event-builder switch slice of a detector readout concentrator. It takes eight 25 Gb/s front-end
lanes on its west edge, checks their framing and CRC, stores the fragments in a 32 KB buffer striped over eight
256x128 SRAM banks, tracks which sources of each event have arrived, and sends every complete event in event-number
order on two 100 Gb/s links on its east edge. Configuration and counters sit on a register ring. The slice has five
asynchronous clocks (core 1.125 GHz, receive 390.625 MHz, transmit 781.25 MHz, ring 100 MHz, test 200 MHz) and three
modes (func, shift, capture), and is implemented flat on ASAP7 in a fixed outline of 350.946 x 177.930 um.

<img src="runs/21-final.png" width="480" alt="evb_slice routed in run 21: the bank row across the middle, the write crossbar above it, the descriptor memories at the south-east, lanes on the west, links on the east">

Release 1.1 is the head's layout, run 21 (runs/21-rtl-mends.rst): the RTL with the mends of four faults that release
1.0 had, signed off. The stages through the threshold swaps ran from a clean clone of commit c9c7fca at 12 threads.
A copy of that build folder then took the last-repair stages and the fill in a clone at commit 2416eb8, the
hand-off views and `make signoff` in the same clone at commit 8d881b2, and `make release` at commit 2632b82. None of
those commits changed an input of an earlier stage, so none of them ran again, since each stage reruns only when the
content of its inputs changes. `make signoff NUM_THREADS=12 SIGNOFF_JOBS=12` gave **SIGNOFF PASS** (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable, the record because it wrote
runs/signoff.csv) and ended `make signoff: PASS`, the project's checks and the floorplan check included: the core's
clock insertion is 318.2 ps at SS against the requirement's 350 ps, the limit that release 1.0 missed. `make release
NUM_THREADS=12 SIGNOFF_JOBS=12` on the same build gave **SIGNOFF PASS** (29 checks passed, record included) in 2
hours 11 minutes. The picture above is that final layout. doc/release_notes.rst describes release 1.1 and its
hand-off views. Every figure that includes a memory rests on the memories' typical-only views and is an estimate.

Release 1.0's RTL loses or miscounts fragments at legal input in four ways: empty fragments back to back overflow a
lane FIFO uncounted, a core reset makes every active lane hunt and lose its next complete fragments, a fragment
exactly 2^31 events after its port's last good one is taken as ahead, and ports whose write positions meet on one
bank starve the reads and truncate fragments. Commits a9fc6b7, 5b4bb2a and c9c7fca mend all four. Four bench runs
(empty_burst, reset_core_lane, event_wrap, bank_step), each seen to fail on release 1.0's RTL, run as the second
parts of the order, window, short and reset_core runs, and the twelve runs pass on the head. The mends took a new
layout from synthesis, not an ECO on release 1.0's database. Every ECO stage of the flow ran in that layout, so no
ECO script or metal patch went out of use.

## Targets

Figures are from run 21's final database, parasitics extracted: signoff's groups where the row names signoff, the
project's checks (`make checks`) otherwise.

| target | limit | run 21 (layout from commit c9c7fca, last stages and sign-off at commit 8d881b2) | state |
|---|---|---|---|
| sustained throughput | at least 199 Gb/s | 199.94 Gb/s (bench, test=workload; signoff's gatesim runs the same bench on the synthesized and routed netlists) | met |
| latency without contention | at most 32 ns | 20.96 ns (bench) | met |
| clk_core setup at SS | 0.8889 ns | +6.1 ps (timing report and signoff's slack group; signoff's worst hold is +4.1 ps) | met |
| setup at TT and FF, and of clk_rx, clk_tx, clk_ring | periods | met (+156.3 ps at TT, +185.6 ps at FF on clk_core) | met |
| hold in func at SS, TT, FF | 0 ps | +25.8, +18.4, +7.4 ps (timing report) | met |
| hold in shift and capture at SS, TT, FF | 0 ps | +26.6, +16.0, +5.8 ps in shift, +25.8, +18.4, +5.8 ps in capture (timing report); signoff's slack group reads +4.1 ps at FF | met |
| skew within each functional domain, memory clock pins included | 80 ps | core 58.1, rx 66.4, tx 14.7, ring 10.2 ps at SS | met |
| clock insertion | 350 ps | core 318.2 ps at SS (255.2 at TT, 222.6 at FF); rx 266.8, tx 149.9, ring 127.0 ps at SS | met |
| test-mode clock order at FF | tx, then core, then rx and ring (specification) | tx 238.5, core 280.7, ring 287.7, rx 298.7 ps (mean insertion) | met |
| slew, capacitance | signoff electrical | every item passes | met |
| hold buffers and delay cells | under 10% of cell area | 6.49% (12,686 cells) | met |
| SLVT share | at most 32% | 4.05% of 131,100 cells | met |
| utilization | 48% at the start | 48% at the floorplan, 53.83% routed | met |
| static IR drop | 3% per rail | 2.23% VDD, 2.48% VSS (signoff ir, fed at the 28 bump points of each rail, estimate) | met |
| power | none (grid sized for 123 mW) | 121.0 mW at TT with the workload activity (signoff power, estimate) | reported |
| die area | at most 62,500 um2 | 62,444 um2 (350.946 x 177.930 um, fixed) | met |
| scan chains | 24, at most 1,000 flops each | 24, longest 992, 22,076 flops shifted intact | met |
| placed instances | about 50,000 | 131,100 cells, 9,654 taps, 170 spare cells | over plan, see below |
| signal layers, DRC, LVS | M1 to M7, clean | 0 router violations; signoff drc, lvs and routing pass | met |

The planned size was about 50,000 placed instances. The first synthesis gave 91,800 cells at 64 slots, so `SLOTS` is
48, and the RTL now synthesizes to 103,906 cells with 22,094 flops, against signoff's ceiling of 150,000
synthesized cells. The specification states the corrected size. The design is flat, so flat timing across a
hierarchy does not apply.

## What is closed and what is open

Closed in run 21: functional setup at every corner, hold in every mode and corner, skew in every domain, the core's
clock insertion (318.2 ps at SS against 350), slew and capacitance, the test-mode clock order, the hold-cell, SLVT
and utilization targets, the fixed outline, and every signoff group, in make signoff's `--record` run and in the
release run: lock, size, structure, design, bench, equiv, coverage, gatesim, mutants, drc, rtl, lvs, grid,
placement, crossings, parasitics, electrical, slack, corners, power, macros, exceptions, constrained, clocks, sdc,
ir, routing and goals, and in the release run record too. The testbench (twelve runs, four of them with a fault run
as their second part, plus the lane-stop case at the reset TIMEOUT over two seeds and two window-drop cases),
coverage (99.0% of lines, 99.1% of branches) and mutants (26 of 30 on all modules, 18 of 20 on control logic, by the
design's own bench) pass, and gatesim passes on the synthesized and routed netlists. The hand-off views (`make
views`) are written from the final database and read back by the tool that uses each. `make signoff` ran the
project's checks on the final database (timing report, clock report, cell mix, scan shift of 24 chains and 22,076
flops, and the four-state check) and the floorplan check (7 of 7), and ended with `make signoff: PASS`.

Open: no target. The release run (`make release`, signoff's release bars on this build) passed, so release 1.1
replaces release 1.0. The weaknesses below stay open.

CI (`bash .ci/run`) passed from a clean clone of commit 2109ee7 (release 1.1's notes) with an empty HOME and
NUM_THREADS=8, with no other run of the project beside it, in 25 minutes (1,524 s). It passed from a clean clone of commit b718bb3
(the flow with the last-repair stages and the `[[retimed]]` entry) at the same thread count, beside the sign-off
run's last checks, in 19 minutes (1,149 s), and before that from a clean clone of commit 2679af3 (the mended RTL) at NUM_THREADS=3, beside run 21's
ECO route at 12 threads, in 29 minutes (1,751 s). Earlier passes:
22 minutes from a clean clone on top of commit d1658d9 at NUM_THREADS=4, and 26 minutes from commit 3d550e6 at
NUM_THREADS=3, each on the shared machine.

The core's clock insertion took eight attempts. Release 1.0 had 405.3 ps at SS. The seventh attempt (flow from commit
752bc5b) replaced the tree builder's core tree by a scripted distribution (an H from the die's centre, four levels of
equal-area quadrants, and a trunk of its own for the clock gates, see the specification's section Core clock
distribution), which gave 350.4 ps in run 19. The eighth (commit 8c51d3c) made the large core clock gates ICGx3 with
two buffers beside each: 338.0 ps in run 20, which did not reach sign-off. Run 21 has the same clock flow and reads 318.2
ps with 58.1 ps of skew.

Weaknesses found and not yet removed:

- The size: about 131,000 cells against the plan's 50,000 placed instances (see above).
- The core's clock trunk is routed with the default rule. A non-default rule of double width and spacing on M6 and M7
  was not tried, and the kit's LEF gives no current limits, so no electromigration check runs on it.
- The core clock distribution was measured on the placement estimate 14.8 ps (run 19) and 18.0 ps (run 20) below
  its routed figure, so a trial judged at the tree stage needs that margin.
- The ECO's last route lays every net again, the clock nets included, after the test-mode ECO has repaired shift
  hold on the previous wires. In run 20 it left shift hold at -16.4 ps at FF on the transmit data outputs, and in
  run 21, with the transmit outputs repaired to 25 ps more (commit d63dc59), -1.26 ps at a scan input and -0.18 ps
  at a link FIFO synchronizer, with four loads of one long net over the slew limit at SS (333 ps against 320). The
  last-repair stages (commit 2416eb8) mend what the final extraction shows and route only the changed nets, so each
  further miss of that kind costs a stage of about 30 minutes, not a new layout. They rest on estimates for the new
  nets until their route, and on run 21 they lost 0.01 ps of setup to it.
- The threshold swaps detach every wire during their repair and attach it again after (commit ff0aa97). On run 21
  they made three swaps, and no net lost its wires. Both swap stages still stop on a net without wires.
- signoff's rtl check passes only with the lane state listed under `[[retimed]]`: synthesis keeps the state's
  PAYLOAD-or-TRAILER decode in a register of its own in each lane, which feeds only that lane's dropping register.
  That register's function was found by evaluating its cone in the synthesized netlist over random states, not
  proved, and with the entry 985 of 68,207 compare points rest on random cycles, 176 of them on registers (each
  lane's cut counter among them) that never changed in those cycles (runs/21-rtl-mends.rst).
- An rx reset clears the cuts that a lane still owes for fragments lost to a full lane FIFO, so those fragments can
  go uncounted (design review W3). At equal priority levels no lane FIFO overflows at full load.
- With every lane sending one-word fragments the links are busy about 77% of their cycles while complete events
  wait, so a stall of `tx_ready` leaves a backlog that does not drain while that traffic goes on (design review W6).
  The output's event rate for the shortest events is not stated in the specification.
- The routed ECO's detailed route lays every signal net again (42 minutes at 12 threads in run 21). Kept wires made
  the router report 2.3 million single-net markers at via ends of the kept nets in its first iteration on run 16's
  database, with or without their guides; the cause inside the router is not found. On run 21 the last-repair route
  kept every wire but those of 20 changed nets and ended clean in 11 minutes, but the ECO's own route, with its
  hundreds of changed cells, was not tried that way. The margins of the global-route (20 ps) and ECO (10 ps) stages
  cover the loss of laying every net again, which was 25.5 ps in run 21 (+7.26 ps estimated, -18.20 ps routed) and
  is mended by the threshold swaps.
- Detailed routing lost about 40 ps of setup against the global route's estimate in run 17 (+8.9 ps there, -30.7 ps
  extracted before the ECO), at the descriptor store's write slot registers.
- The placement stage's congestion estimate runs the global route's 50 rip-up iterations, which cleared run 14's
  40 overflowing GCells at the westmost descriptor memory, and takes about 20 minutes (21 in run 18) in place of 6.
  It is now a stage of its own after placement, which the full flow runs and CI leaves out. CI still takes about 22
  minutes, above its 20-minute aim.
- In the test modes OpenSTA passes no clock edge through an ICG whose test enable is held, so the project's clock
  report leaves the gated pins out of the test-mode insertions, and its timing report takes port budgets from the
  ungated registers alone. On run 16's layout that made the project's report read capture hold 43 ps worse than
  signoff at one scan input. signoff times through the gates.
- An input port can drop an empty fragment that arrives right behind two others as a window drop, which the
  specification allows: behind a fragment whose check step waits for the head after a core reset, for its missing
  marks or for a bank grant, or at the end of a run of fragments that come faster than the port judges them. The
  bench's order case at seed 14 (a bank grant) and config case at seed 4 (the first event after the core reset) now
  run as extra bench runs in signoff/evb_slice.toml and pass. The scoreboard takes such a drop only under the
  window-drop rule and checks every port's window_drop counter against the drops it took. To judge the rule at the
  pins, it replays a port at 3.5 core cycles a fragment and gives a waiting check step 16 receive cycles plus 4 core
  cycles a mark. Those are the bench's own limits, not the port's. It takes no drop at the window's far edge or
  beside a partner's run of marks unless the run marks the fragment.
- A run of marks on one port slows its partner on the same descriptor memory.
- Six mutants survive the benches, each explained in the specification (section "Testbench and mutants"), and one
  clock-gate mutant survives because the interface leaves the order that it changes free.

## RTL freeze

The RTL was frozen at commit 91c1d89 for the first full pass (run 06). Every later RTL change names its reason in
its commit message and in runs/: commits 9370ac6 (run 07), be09eaf (runs 09 and 10), 8553501 (finding P2 of the
Murphi pipeline model), e6075b8 (run 11), 6a70751 (run 13, the clock gates that the plan lists) and 9b5f1cb (run 17,
the TIMEOUT reset value of 0x20, design review finding T1). Commits a9fc6b7, 5b4bb2a and c9c7fca mend four faults
that lost or miscounted fragments at legal input (run 21, design review W1 to W6).

## Tools

You need `signoff` (the sign-off command installed on the build machine), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout and its Python module, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and, for `make model`, the Debian package rumur.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, bench, coverage and mutants, the flow through placement, the early sign-off and the floorplan check (19 to 25 minutes on 8 threads from clean clones of commits b718bb3 and 2109ee7 with an empty HOME) |
| `make synth` | synthesis to build/synth/ |
| `make place` | floorplan in the fixed outline, scan swap, power grid, placement with the clock port buffers, scan enable tree, spare cells, setup repair and chain stitching, then the congestion estimate (`make place_estimate`), which a quick placement (`PNR_QUICK=1`) leaves out |
| `make cts test_hold grt route` | clock trees with slew, setup and hold repair, hold repair under the shift constraints, global routing with repair to a 20 ps margin, detailed routing |
| `make eco_test eco eco_route` | the routed ECO on the extracted wires: the test-mode insertions ordered and hold repaired under the shift constraints, then slew, setup (sizing, 10 ps margin) and func hold, then a detailed route of every signal net in a session of its own |
| `make eco_vt eco_vt_test` | setup repaired by threshold swaps alone on the extraction of the ECO's final route (a swap keeps the cell's outline and pins, so no wire changes), each swap undone where func hold through its cell falls under 3 ps at any corner, then the same swaps checked under the shift constraints |
| `make eco_fix_test eco_fix eco_fix_route` | the last repairs on the extraction of the ECO's final route: shift hold to 5 ps with delay cells, then a buffer halfway to the far loads of each net within 15 ps of the slew limit and func hold to 5 ps, then a detailed route of the changed nets alone, every other net keeping its wires |
| `make finish` | fill, GDS, the final database and the hand-off views (GDS, LEF abstract, timing models, netlists, SPEF per corner, one standalone SDC per mode, scan-chain description), each read back. The GDS is written without time stamps and each SPEF with a fixed date, so that their checksums repeat for the same database |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/evb_slice.toml --record`, the project's checks and the floorplan check. Run it at the default NUM_THREADS of 12, because the released layout repeats only at that thread count |
| `make release` | `signoff run signoff/evb_slice.toml --release` on the same build, its report in build/signoff/release/ (SIGNOFF_JOBS sets the cores of either run). Run it only after `make signoff` has finished and you have committed the figures that it wrote to runs/signoff.csv. It stops with a message if the build has no sign-off record or the file has uncommitted changes |
| `make checks` | the project's own checks on the routed database: hold per mode and corner with the hold-cell share, clock trees, cell mix, scan shift and the four-state check |
| `make check-cases` | each project check on its bad case in tests/cases, which it must fail |
| `make timing-note RUN=NAME` | doc/timing.rst from one run's sign-off report and checks |
| `make model` | the Murphi models |

Each stage saves its database in build/pnr/ and reruns only when the content of its inputs changes. NUM_THREADS
(default 12) is part of those inputs, because placement and routing repeat exactly only at a fixed thread count.
CI keeps its own default of 8 threads, because its quick placement is not the released layout.

The specification is in doc/specification.rst, the ports and registers in doc/interface.rst, the integration notes
in doc/integration.rst, and the design review in doc/design_review.rst. runs/runs.rst has the table of runs.
