evb_slice release notes
=======================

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
