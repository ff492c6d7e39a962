evb_slice release notes
=======================

Release 1.1
-----------

Release 1.1 is the layout of run 21 (runs/21-rtl-mends.rst): the RTL with the mends of four faults that lost or
miscounted fragments at legal input in release 1.0 (empty fragments back to back, a core reset in mid-fragment, a
fragment 2^31 events after its port's last good one, and ports in step on one bank). It is built from one build
folder in four steps, each on the main branch:

- commit c9c7fca (c9c7fcaa...), the mended RTL: every stage from synthesis through the threshold swaps, from a clean
  clone with an empty build folder;
- commit 2416eb8: the last-repair stages (eco_fix_test, eco_fix, eco_fix_route) and the finish stage;
- commit 8d881b2: the hand-off views and ``make signoff``;
- commit 2632b82: ``make release``.

No commit between them changed an input of a stage that had already run, so no stage ran again: each stage reruns
only when the content of its inputs changes, and ``make release`` checks that the sign-off record was made on the
same final database. The commits after 8d881b2 change only the documents, the run records and runs/signoff.csv.

signoff's verdict on the release build is SIGNOFF PASS, in the ``--record`` run (28 checks passed) and in the
``--release`` run (29 checks passed, record included; frozen, antenna, rebuilt, levels and faults not applicable). ``make signoff`` ended ``make signoff: PASS``: the project's checks (timing
report, clock report, cell mix, scan shift, four-state check) and the floorplan check (7 of 7) pass on the same final
database. No requirement is open in a pending row.

How it was built
~~~~~~~~~~~~~~~~

On 15 cores, in one clone that moved from commit c9c7fca to 2632b82 as above:

.. code-block:: text

   make signoff NUM_THREADS=12 SIGNOFF_JOBS=12
   make release NUM_THREADS=12 SIGNOFF_JOBS=12

Placement and routing repeat exactly only at a fixed thread count, so a rebuild must use NUM_THREADS=12 to give the
same layout. A ``make signoff`` from a clean clone of the head runs every stage in one go, about seven hours here.

Figures
~~~~~~~

From run 21's final database, parasitics extracted. Every figure that includes a memory rests on the memories'
typical-only Liberty views and is an estimate. doc/timing.rst has the timing of every mode and corner.

.. table::

   ====================================  ==========================  =============================================
   target                                limit                       release 1.1
   ====================================  ==========================  =============================================
   sustained throughput                  at least 199 Gb/s           199.94 Gb/s (bench; the same in gatesim)
   latency without contention            at most 32 ns               20.96 ns, RTL and routed netlist (no delays)
   clk_core setup at SS, TT, FF          0 ps                        +6.1, +156.3, +185.6 ps
   hold in func at SS, TT, FF            0 ps                        +25.8, +18.4, +7.4 ps
   hold in shift at SS, TT, FF           0 ps                        +26.6, +16.0, +5.8 ps (signoff: +4.1 at FF)
   hold in capture at SS, TT, FF         0 ps                        +25.8, +18.4, +5.8 ps (signoff: +4.1 at FF)
   skew in each functional domain        at most 80 ps               core 58.1, rx 66.4, tx 14.7, ring 10.2 ps (SS)
   clock insertion                       at most 350 ps              core 318.2 ps at SS (255.2 at TT, 222.6 at FF)
   test-mode clock order at FF           tx, core, then rx and ring  tx 238.5, core 280.7, ring 287.7, rx 298.7 ps
   hold buffers and delay cells          under 10% of cell area      6.49% (12,686 cells)
   SLVT share                            at most 32%                 4.05% of 131,100 cells
   static IR drop                        3% per rail                 2.23% VDD, 2.48% VSS (estimate)
   power at TT, workload activity        reported                    121.0 mW (estimate)
   die area                              at most 62,500 um2          62,444 um2 (350.946 x 177.930 um)
   scan chains                           24, at most 1,000 flops     24, longest 992, 22,076 flops
   ====================================  ==========================  =============================================

The slacks are the project's timing report, and the clock figures the project's clock report, which signoff does
not replace: signoff's clocks group judges propagation, edges and port arrivals, not the requirement's insertion
limit. signoff's slack group reads shift and capture hold at FF 1.7 ps below the project's report, because it times
through the clock gates whose test enable is held.

Deliverables
~~~~~~~~~~~~

``make views`` writes the same files as for release 1.0 into build/views from the final database, and reads each one
back with the tool that uses it (build/views/readback.txt):

- GDS evb_slice.gds: KLayout reads top cell evb_slice of 350.946 x 177.930 um, 43 layers, 174 cells.
- LEF evb_slice.lef: 893 signal pins on their edges (800 on M4, 93 on M5), 56 supply pins on M9 at the bump sites.
- Liberty evb_slice_func_SS/TT/FF.lib, each written in a session of its own: mean clock arrival of clk_core 281.7,
  227.6 and 199.6 ps; worst hold slack at the ports 123.4, 82.7 and 57.6 ps (tx_ready).
- netlist evb_slice.v: 131,282 instances, 132,737 nets, 893 ports; evb_slice_pg.v: 979,803 instances (838,867
  filler, 9,654 taps), supplies included.
- SPEF evb_slice_SS/TT/FF.spef: every driver with loads annotated. The kit has one set of extraction rules, and each
  file is written with a fixed date, so the three files are the same.
- SDC evb_slice_func/shift/capture.sdc: read without a warning or error, 40, 6 and 6 exceptions, each under its
  reason.
- scan evb_slice_scan.def and evb_slice_scan_chains.csv: 24 chains, 22,076 flops, the longest 992.

Checksums, from build/views/views.sha256:

.. code-block:: text

   978029fd5cf8c0db36c5d2f157989d358b3505081f591674c64758626a7c53a2  evb_slice.gds
   218b3a7e47beb0a5e7774d416c72ddc2eb6618ba684601ac9d48c99c429cd2ca  evb_slice.lef
   71e578f152d74fbd046d5f2467817cb968447f0c353d740721e02670c3665525  evb_slice.v
   89912ab3fe086e5e6197f77efaee22644cac2890be09a990f452ea0d79e5bea1  evb_slice_FF.spef
   89912ab3fe086e5e6197f77efaee22644cac2890be09a990f452ea0d79e5bea1  evb_slice_SS.spef
   89912ab3fe086e5e6197f77efaee22644cac2890be09a990f452ea0d79e5bea1  evb_slice_TT.spef
   57f4f9db4659a1afe8862be7ca08db5be7116ba67dc2a3fc362fcac111e2d0a3  evb_slice_capture.sdc
   9e38ae2a69a5cf45d65be12c77ca9a2ed6712e7a481a5d2abf153f7854b72b11  evb_slice_func.sdc
   4db57f490aa8b338e19cc3eb721a7315ef1ce0269885180610cf6545fbda6652  evb_slice_func_FF.lib
   5b2bde045aa5e9d94dd6e077ec13a26dd26aeae053502fda7614375207438d96  evb_slice_func_SS.lib
   022981c0051972597797f6fabb1794913c8f69548f47283b66565618f11e4aa4  evb_slice_func_TT.lib
   d01d39c5738509262bfe9d1f99ee29eb873b84913b26fe4028f657e20b1dd5a4  evb_slice_pg.v
   5eadbf2bdd26db8a254e5ed551bedf886a85ee308f441c2777608e6406ce85b4  evb_slice_scan.def
   82fd1fdac822199ae340d6743957fc419371a994c6fa38eef53816654d93a94f  evb_slice_scan_chains.csv
   0109b67456d7ddab119e7f6b8b32bf28d52abf037b6c56ed573c3d0dba735a15  evb_slice_shift.sdc

Sign-off
~~~~~~~~

From the release run's report (build/signoff/release), the last lines:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=62444 core_area_um2=60178 cell_area_um2=19942 wire_length_um=1.4404e+06
   power_mw=120.95 period_ns=0.8889 setup_slack_ns=0.006079 hold_slack_ns=0.004104 ...
   SIGNOFF PASS evb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 2 hours 11 minutes at 12 jobs, and its report lists the checksum of the same final database as
the ``--record`` run's. The ir group read 2.2271% (15.6 mV) on VDD, at a descriptor memory, and 2.4763% (17.3 mV) on
VSS, at a memory clock buffer, at 121.0 mW at TT with the workload activity; power and drop are estimates, because
the memories' power is only what their views state. runs/signoff.csv holds the figures that the ``--record`` run
wrote, and the release run's record group found its own figures within their tolerances of them (20 of 20 items).

Known weaknesses
~~~~~~~~~~~~~~~~

- The size: about 131,000 cells against the plan's 50,000 placed instances; the specification states the corrected
  size.
- signoff's rtl group passes only with the lane state listed under ``[[retimed]]``: synthesis keeps the state's
  PAYLOAD-or-TRAILER decode in a register of its own in each lane, which feeds only that lane's dropping register.
  That register's function was found by evaluating its cone over random states, not proved, and 985 of 68,207
  compare points rest on random cycles.
- An rx reset clears the cuts that a lane still owes for fragments lost to a full lane FIFO, so those fragments can
  go uncounted (design review W3).
- With every lane sending one-word fragments, a stall of ``tx_ready`` leaves a backlog that does not drain while that
  traffic goes on (design review W6). The output's event rate for the shortest events is not stated in the
  specification.
- The ECO's own detailed route lays every signal net again; only the last-repair route keeps the other nets' wires.
- The core's clock trunk is routed with the default rule, and the kit gives no current limits, so no
  electromigration check runs on it.
- In the test modes the project's clock and timing reports leave out the registers behind clock gates whose test
  enable is held; signoff times through them.
- An input port can drop an empty fragment that arrives right behind two others as a window drop, which the
  specification allows.
- Six mutants survive the benches, each explained in the specification (section "Testbench and mutants"), and one
  clock-gate mutant survives because the interface leaves the order that it changes free.
- Only the func mode has timing models by default (``VIEWS_LIB_MODES``); the models carry no on-chip-variation
  derates.
- Every figure that includes a memory rests on the memories' typical-only Liberty views and is an estimate.

Release 1.0
-----------

Release 1.0 is built from commit 76edb68 (76edb6862e614e9d9b6963ed2ce57e3e5fa68686) of the main branch, the release
run, run 18 (runs/18-release.rst). The notes and records that describe it were committed after it, and change no
file that the build reads.

signoff's verdict on the release build is SIGNOFF PASS, in the ``--record`` run (28 checks passed) and in the ``--release`` run (29 passed, record included; frozen, antenna, rebuilt, levels and faults not applicable). ``make signoff`` itself ends in FAIL, on one project check: the project's clock report finds the core's latest clock pin 405.3 ps from its port at SS, against the requirement's 350 ps, which signoff does not judge. Every other project check and the floorplan check pass. The block is therefore signed off by signoff, with one requirement of the specification open, which signoff/pending listed at that release (run 21 meets it, see the README).

How it was built
~~~~~~~~~~~~~~~~

From a clean clone of commit 76edb68 with an empty build folder, on 15 cores:

.. code-block:: text

   make signoff NUM_THREADS=12 SIGNOFF_JOBS=8
   signoff run signoff/evb_slice.toml -j 6 --release --out build/signoff/release

``make signoff`` runs every stage from synthesis to the routed ECO and the finish stage, writes the hand-off views and
reads each one back, runs ``signoff run signoff/evb_slice.toml --record``, the project's checks and the floorplan
check. The second command is ``make release`` with its cores set, started on the same build 15 minutes after the
views were written. Placement and routing repeat exactly only at a fixed thread count, so a rebuild must use
NUM_THREADS=12 to give the same layout.

Figures
~~~~~~~

From the release run's final database, parasitics extracted. Every figure that includes a memory rests on the
memories' typical-only Liberty views and is an estimate. doc/timing.rst as committed with this release (commit dc936df) has the timing of every mode and corner; the file now describes run 21.

.. table::

   ====================================  ==========================  =============================================
   target                                limit                       release 1.0
   ====================================  ==========================  =============================================
   sustained throughput                  at least 199 Gb/s           199.94 Gb/s (bench; the same in gatesim)
   latency without contention            at most 32 ns               20.96 ns, RTL and routed netlist (no delays)
   clk_core setup at SS, TT, FF          0 ps                        +6.4, +104.7, +139.7 ps
   hold in func at SS, TT, FF            0 ps                        +30.2, +18.4, +5.7 ps
   hold in shift at SS, TT, FF           0 ps                        +23.9, +16.4, +8.8 ps
   hold in capture at SS, TT, FF         0 ps                        +23.9, +16.4, +5.7 ps
   skew in each functional domain        at most 80 ps               core 76.6, rx 77.5, tx 17.3, ring 7.4 ps (SS)
   clock insertion                       at most 350 ps              core 405.3 ps at SS: missed (311.7 at TT)
   hold buffers and delay cells          under 10% of cell area      6.85% (13,216 cells)
   SLVT share                            at most 32%                 4.34% of 129,109 cells
   static IR drop                        3% per rail                 2.21% VDD, 2.39% VSS (estimate)
   power at TT, workload activity        reported                    116.1 mW (estimate)
   die area                              at most 62,500 um2          62,444 um2 (350.946 x 177.930 um)
   scan chains                           24, at most 1,000 flops     24, longest 987, 21,884 flops
   ====================================  ==========================  =============================================

The slacks are the project's timing report; signoff's own slack group passed with the same func figures. The
clock figures are the project's clock report, which signoff does not replace: signoff's clocks group judges
propagation, edges and port arrivals, not the requirement's insertion limit.

Deliverables
~~~~~~~~~~~~

``make views`` writes these into build/views from the final database and reads each one back with the tool that
uses it (build/views/readback.txt). They are built, not committed. The integration notes describe each one.

.. table::

   ================================  ==========================================================
   file                              contents
   ================================  ==========================================================
   ``evb_slice.gds``                 filled layout
   ``evb_slice.lef``                 abstract: 893 signal pins on their edges (M4, M5),
                                     obstructions on M1 to M9, 56 supply pins at the bump sites
   ``evb_slice_func_SS.lib``,        timing models in func mode, one session a corner
   ``_TT.lib``, ``_FF.lib``
   ``evb_slice.v``                   netlist without physical-only cells
   ``evb_slice_pg.v``                netlist of every instance with its supplies
   ``evb_slice_SS.spef``,            parasitics at each corner
   ``_TT.spef``, ``_FF.spef``
   ``evb_slice_func.sdc``,           standalone constraints of each mode, written by OpenSTA,
   ``_shift.sdc``, ``_capture.sdc``  with each exception's reason
   ``evb_slice_scan.def``,           the 24 scan chains in DEF SCANCHAINS form and as a table
   ``evb_slice_scan_chains.csv``
   ================================  ==========================================================

Their checksums are in runs/18-release.rst. The shift and capture timing models were not written (``make views
VIEWS_LIB_MODES="func shift capture"`` writes them); those modes are timed flat from the netlist, the SPEF and the
mode's constraints.

Pending
~~~~~~~

One row, the project's own, which signoff does not judge:

- ``clock_report``: the core's latest clock pin is 405.3 ps from its port at SS, against the requirement's 350 ps
  (311.7 ps at TT and 263.1 ps at FF). Six attempts missed it; the best, a BUFx16f at each clock port, is in the
  flow. The cause left is distance: the core's sinks span the 351 um die from a clock mux at its centre, and the 60
  clock gates' tree is fed over 145 um of wire from the mux and over a second long wire to each gate. Skew is met
  in every domain. The chip must allow for the core's insertion in its own timing of the slice's ports, which the
  timing models carry.

Known weaknesses
~~~~~~~~~~~~~~~~

- The size: about 129,000 cells against the plan's 50,000 placed instances. The first synthesis gave 91,800 cells,
  and the specification states the corrected size.
- The routed ECO's detailed route lays every signal net again (about 30 minutes at 12 threads). With the untouched
  nets' wires kept, the router reported 2.3 million single-net markers at via ends of the kept nets; the cause inside
  the router is not found. The global-route (20 ps) and ECO (10 ps) setup margins cover the loss.
- Detailed routing loses about 40 ps of setup against the global route's estimate, at the descriptor store's write
  slot registers.
- The placement stage's congestion estimate runs the global route's 50 rip-up iterations and takes about 17 minutes,
  so CI spends about 28 minutes on the flow through placement, above its 20-minute aim.
- In the test modes OpenSTA passes no clock edge through an ICG whose test enable is held, so the project's clock
  report leaves the gated pins out of the test-mode insertions, and its timing report takes port budgets from the
  ungated registers alone. signoff times through the gates.
- After a core reset, and after lost events, an input port can drop an empty fragment that arrives right behind a
  slow check step, as a window drop, which the specification allows. The bench's order case at seed 14 and config
  case at seed 4 show it and are not in the bench's seed list.
- A run of marks on one port slows its partner on the same descriptor memory.
- Six mutants survive the benches, each explained in the specification (section "Testbench and mutants"), and one
  clock-gate mutant survives because the interface leaves the order that it changes free. The mutants check passes
  with 26 of 30 caught on all modules, exactly at its bar, and 17 of 20 on control logic.
- Only the func mode has timing models by default (``VIEWS_LIB_MODES``); the shift and capture models are written on
  request.
- The scan enable tree's buffer and net shared a name, which Yosys refuses; the finish stage renames such nets, and
  a new tree that adds one would need the same guard.
- Every figure that includes a memory rests on the memories' typical-only Liberty views and is an estimate.
