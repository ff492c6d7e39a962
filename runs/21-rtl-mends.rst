Run 21: the RTL with four fault mends
=====================================

Release 1.0's RTL loses or miscounts fragments at legal input in four ways, each shown by a bench run that the
project now has. Each runs as the second part of one of the twelve runs, after a full restart of every domain:
``+test=order +then=bank_step``, ``+test=window +then=event_wrap``, ``+test=short +then=empty_burst`` and
``+test=reset_core +then=reset_core_lane``.

.. table::

   ===============  ===================================================  ===================================================
   run              fault on release 1.0's RTL                           mend
   ===============  ===================================================  ===================================================
   empty_burst      One lane with 80 empty fragments back to back:       The port's holds of judged entries add up until
                    good 48 of 82, 34 fragments counted nowhere. The     its entry register runs empty (two cycles at most),
                    port took three core cycles a fragment against the   and a full FIFO costs the lane the rest of the
                    lane's 2.88, and a full lane FIFO sent the lane to   fragment, counted as cut, not a hunt (a9fc6b7).
                    hunt without a count.
   reset_core_lane  A core reset in mid-fragment made the lane hunt,     The lane sees its FIFO's write side in reset,
                    so its next complete fragments were lost until a     pushes nothing meanwhile, keeps its framing and
                    control block.                                       drops the rest of the fragment (a9fc6b7).
   event_wrap       A fragment 2^31 events after the port's last good    The duplicate compare reads a difference from the
                    one was taken as ahead and started a run of          expected event of 0x7FFFFFFF as not after
                    missing marks.                                       (a9fc6b7, 5b4bb2a, c9c7fca). The far edge's
                                                                         compare had the same fault and is mended.
   bank_step        Four or eight ports in step at one bank starved      A read refused for a staged write holds back the
                    the assemblers' reads: 8 and 434 fragments           bank's write grants in the same cycle, at most one
                    truncated (seed 1), the last event 694 ns late.      cycle in three (a9fc6b7, c9c7fca).
   ===============  ===================================================  ===================================================

The first mend of the bank order let every refused read hold the writes back. The design review of the mends (W1 in
doc/design_review.rst) showed that eight ports in step with one-word events then overflowed lane FIFOs, because
reads and writes alternated on the contended bank. The limit of one cycle in three took that traffic to no cut and
no truncation over seeds 1 to 8, and bank_step now has that phase.

Two starts that stopped
-----------------------

The first start, from commit d63dc59, stopped in placement::

   Error: place.tcl, 22 25 chains needed, 24 available

The mends had taken the scan flops from 21,884 to 22,300, and the core past the 18,000 flops that its 18 chains of
1,000 can take, since a chain stays in one domain. A register of each port's last good event (32 flops) was the
cause. Commit 5b4bb2a compares against the expected event instead, and the stitching now prints each domain's count.

The second start, from commit c629069, reached the global route at -2.34 ps of setup after repair (TNS -14.9 ps,
overflow 0), every violating endpoint a register of in_port's first compare cycle, where 5b4bb2a had put a 16-bit
subtraction and a compare with 0xFFFF. Together with W1 that stopped it at the detailed route. Commit c9c7fca forms
the term without a carry chain.

Run 21
------

A clean clone of commit c9c7fca with an empty build folder, ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=12``, started
at 22:51 UTC. Later commits changed only the bench, its entry in signoff/evb_slice.toml, the documents and this
record, none an input of the layout stages.

.. code-block:: text

   stage      figure                                            run 21             second start       run 20
   synthesis  cells                                             not read           103,324 (first)    101,665
   scan       flops: core, rx, tx, ring                         17,844, 3,760,     17,828, 3,760,     21,884 in all
                                                                294, 178           294, 178
   place      setup at the estimate, worst / TNS (ps)           -14.63 / -620      -3.75 / -9.0       not recorded
   cts        after repair, worst setup / hold (ps)             -11.47 / +7.75     +0.08 / +9.29      +0.08 / -1.93
   grt        before repair, setup / hold (ps)                  -37.16 / -8.76     -28.07 / -16.57    -27.78 / -18.23
   grt        after repair, setup / hold (ps)                   -6.06 / +10.50     -2.34 / +10.01     +12.13 / +10.02
   grt        TNS after repair (ps)                             -56.34             -14.88             not recorded
   grt        overflow, worst tile                              0, 77%             0                  0
   grt        SLVT share, hold cells                            4.0%, 6.2%         4.2%, 6.2%         not recorded
   route      violations at the end, time                       0, 33 min          not run            0, 43 min
   eco_test   shift hold before / after repair (ps)             -2.29 / +10.01     not run            not recorded
   eco_test   cells added or changed                            776                not run            596
   eco        on the routed wires, before repair, setup / hold  -49.53 / +7.27     not run            -12.53 / +6.20
   eco        after repair, new nets estimated, setup / hold    +7.26 / +10.01     not run            not recorded

The five worst endpoints after the global route's repair are all registers of in_port's first compare cycle::

   g_lane[1].u_in_port.expected_ahead_halves[1]$_DFF_P_/D  1114.58 1120.64   -6.06 (VIOLATED)
   g_lane[1].u_in_port.header_halves[20]$_DFF_P_/D         1118.27 1123.26   -5.00 (VIOLATED)
   g_lane[1].u_in_port.compare_halves[13]$_DFF_P_/D        1133.25 1137.57   -4.32 (VIOLATED)
   g_lane[7].u_in_port.expected_ahead_halves[1]$_DFF_P_/D  1127.99 1131.90   -3.91 (VIOLATED)
   g_lane[6].u_in_port.following_ahead_halves[1]$_DFF_P_/D 1136.96 1140.70   -3.74 (VIOLATED)

The worst path, read on the global route's database (its estimate, SS), runs from the head copy of port 1
(``window_head[17]``) through the lower halves' borrow, which synthesis mapped as a ripple of 14 MAJx2 cells (about
560 ps of the path's 810 ps of logic), and its clock arrives 47 ps later at the launching register than at the
capturing one (310.2 against 263.3 ps). The expected-event compare against the head is unchanged by the mends, so the loss against run 20 (+12.13 ps) is
not the new compare term alone. In the placement picture the input ports (teal) spread over the whole north and
south of the die, so each port's compares draw the head and tail copies over long wires. The write grant loop, into
which the hold-back adds the assemblers' and the banks' registers (W2), is close behind: from link 1's ``rd_bank[0]``
through read_path's grant, the hold-back and a bank arbiter to ``g_lane[4].u_in_port.request_bank[1]`` it reads
+5.7 ps on the same database, with SLVT cells on most of its 24 stages. These two paths are the ones to watch in the
ECO's setup repair.

.. image:: 21-place.png
   :width: 600

The global route has no overflow (runs/21-grt-congestion.png, worst tile 77%), so the flow went on to the detailed
route with setup 6 ps short, which the ECO's setup repair after the route (10 ps margin) and the threshold swaps
after its last route are there to close. The detailed route ended with no violations in 33 minutes. On its extracted
wires setup read -49.53 ps (TNS -839 ps), 43 ps below the global route's estimate, all five worst endpoints
``g_lane[3].u_in_port.judged_event`` bits, and the ECO's repair (sizing, 59 cells changed) brought it to +7.26 ps with
the new nets estimated. Run 20 lost 25 ps at the same step. The test-mode ECO, now asking 25 ps more of the transmit
outputs, repaired shift hold from -2.29 ps to +10.01 ps under that tighter constraint with 776 cells added or
changed.

The ECO's last route, the swaps and the first sign-off
------------------------------------------------------

The ECO's last route (started 00:53 UTC) was stopped by the end of the session at 01:21, in its second pass with
6,116 violations. It ran again from the ECO's database in the same clone, now at commit 787f8d7 (later commits changed
no input of a layout stage), from 01:49 to 02:31 UTC with every signal net laid again: 45,373 violations after the
first pass, none after the last. On its own extraction setup read -18.20 ps (TNS -23.36 ps, four endpoints, the worst
``u_completion_tracker.head_ready``) and hold -1.26 ps, a scan input in the core (scan enable free).

The threshold swaps (eco_vt.tcl) repaired setup with three swaps to +6.09 ps, and none went back for hold. No net lost
its wires: the stage's check of bare nets passed, so the detach-and-attach method of commit ff0aa97 held on this
design. The test-mode check (eco_vt_test.tcl) undid no swap. Shift hold at FF stayed -1.26 ps at
``g_lane[0].u_in_port.queue_high[44]`` (scan input, launched straight from ``u_write_xbar.stage_data[124]``) and
-0.18 ps at a link FIFO synchronizer, since the ECO's last route lays the wires that the test-mode ECO repaired on.
Four loads of one net read 320 to 333 ps of slew at SS against the library's 320 ps: a BUFx5 driving 37 fF over about
100 um from ``u_write_xbar.stage_data[872]`` to four write-data gates, 107 ps of wire delay. The ECO's repair_design
had met the same net at 327.9 ps, found 88 slew violations and inserted one buffer, because it times the nets that
it changes on wire loads, and this net's loss is its wire's resistance.

``make signoff NUM_THREADS=12 SIGNOFF_JOBS=12`` went on to the fill, the GDS, the hand-off views and ``signoff run``
on that database. Its verdict was SIGNOFF FAIL on three groups, with every other judged group passing (lock, size,
structure, design, bench 19 of 19, equiv, coverage, gatesim 24 of 24 in 1,343 s, drc, mutants, grid, placement,
power, parasitics, corners, lvs; the groups after lvs were still running when it was read)::

   FAIL  rtl          5 of 6 items passed, 1954 s
         fail registers: 8 of 22140 registers' next states differ from the RTL: g_lane[0].u_rx_lane.dropping, ...
         note: 8 registers of the final netlist have no partner: _179766_, _179767_, _179768_, _179769_, _179770_ and 3 more
   FAIL  electrical   16 of 19 items passed, 4082 s
         fail slew/func/SS: 5 pins over; worst _112175_/B1 0.333 ns (at most 0.32), place20881/A 0.3317 ns (at most 0.32)
   FAIL  slack        66 of 69 items passed, 4088 s
         fail hold/shift/FF: -0.001038 ns (at least 0), u_write_xbar.stage_data[124]$_DFF_P_/QN to
              g_lane[0].u_in_port.queue_high[44]$_DFFE_PP_/SI; 2 of 45821 endpoints miss, by 0.001125 ns in all

The rtl failure is synthesis's: each lane has one register more than the RTL (``_179766_`` to ``_179773_``), clocked
with the lane, which feeds only the lane's ``dropping`` register. Evaluating lane 0's cone in the synthesized netlist
over 4,000 random states and inputs showed its D input equal to the OR of the one-hot state register's PAYLOAD and
TRAILER next-state bits, that is, the RTL's ``in_fragment`` a cycle early, kept as a register of its own. This is an
evaluation, not a proof. signoff asks for such registers to be listed under ``[[retimed]]``, and with the lane state
listed there ``signoff run --only rtl`` passed on the same final netlist (7 of 7 items, 704 s; 985 of 68,207 compare
points rest on 20,000 random cycles, and 176 registers behind the listed one, such as each lane's ``cuts_owed``,
never changed in those cycles, so their compare is weak). Commit 624144f adds the entry.

The last repairs on the final wires
-----------------------------------

Commit 2416eb8 adds three stages after the swaps, each on the extraction of the ECO's last route:

- eco_fix_test.tcl (shift constraints, scan enable free): hold to a 5 ps margin with delay cells. It found three
  endpoints and inserted three cells, and shift hold read +6.21 ps with the new nets estimated.
- eco_fix.tcl (func constraints): every net with a load within 15 ps of the slew limit at any corner gets a BUFx4
  halfway between its driver and those loads, which quarters each half's resistance times capacitance; then func
  hold to 5 ps. It found 14 pins on 7 nets, inserted 7 buffers and one delay cell, and setup read +6.09 ps, hold
  +7.47 ps, new nets estimated.
- eco_fix_route.tcl: the detailed route of the 20 changed nets, every other net keeping its wires. It ended with no
  violations in 11 minutes (2 hours of processor time at 12 threads, 28.8 GB at peak). On its extraction setup read
  +6.08 ps at SS (``g_lane[1].u_in_port.queue_high[10]``), func hold +7.39 ps, and no pin over the slew or
  capacitance limits.

The kept-wire route is what an earlier run (run 16) could not do: there the router reported 2.3 million markers of
single nets at via ends of the kept wires, which is why the ECO's last route lays every net again. Here it ran clean
with 131,270 cells, so the cause on run 16's database remains unknown.

These stages ran in a copy of run 21's build folder, in a clone at commit 2416eb8, with ``make eco_fix``, ``make
eco_fix_route`` and ``make finish`` at NUM_THREADS=12. Every earlier stage's inputs had the same content, so no earlier
stage ran again, and a clean build at that commit and thread count repeats run 21's stages.

Sign-off of run 21
------------------

In the clone at commit 8d881b2 (the ``[[retimed]]`` entry added), ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=12``
wrote the hand-off views again (their inputs include the sign-off configuration) and ran ``signoff run
signoff/evb_slice.toml --record`` from 05:17 UTC. Its verdict was SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable;
the record group wrote runs/signoff.csv)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 77 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  bench        19 of 19 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  gatesim      24 of 24 items passed, 875 s
   PASS  mutants      2 of 2 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1194 s
   PASS  rtl          7 of 7 items passed, 1445 s
   PASS  lvs          7 of 7 items passed, 1771 s
   PASS  grid         7 of 7 items passed, 3050 s
   PASS  placement    4 of 4 items passed, 3113 s
   PASS  crossings    10 of 10 items passed, 3122 s
   PASS  parasitics   3 of 3 items passed, 3507 s
   PASS  electrical   19 of 19 items passed, 3507 s
   PASS  slack        69 of 69 items passed, 3512 s
   PASS  corners      14 of 14 items passed, 3512 s
   PASS  power        7 of 7 items passed, 3644 s
   PASS  macros       11 of 11 items passed, 4687 s
   PASS  exceptions   3 of 3 items passed, 6748 s
   PASS  constrained  26 of 26 items passed, 6748 s
   PASS  clocks       21 of 21 items passed, 6748 s
   PASS  sdc          33 of 33 items passed, 6750 s
   PASS  ir           2 of 2 items passed, 6896 s
   PASS  routing      6 of 6 items passed, 7413 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS evb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: setup_slack_ns=0.006079 hold_slack_ns=0.004104 power_mw=120.95 synth_cells=1.0391e+05
            cell_area_um2=19942 wire_length_um=1.4404e+06 timed_endpoints=1.3841e+05
   ir: drop/VDD 2.2271 % (at most 3), drop/VSS 2.4763 % (at most 3), estimates (typical-only memory views)

The project's checks (``make checks CHECK_JOBS=8``, run by hand on the same final database while signoff's timing
audits ran) all passed::

   mode     corner     setup      hold  hold failing
   func     SS           6.1      25.8             0
   func     TT         156.3      18.4             0
   func     FF         185.6       7.4             0
   shift    FF        1982.0       5.8             0
   capture  FF        4831.2       5.8             0
   hold buffers 12686, delay cells 0: 1294.1 of 19941.7 um2 of standard cells, 6.49%

   domain    corner   pins memory  earliest    latest    skew
   clk_core  SS      17868     16     260.1     318.2    58.1
   clk_rx    SS       3764      0     200.4     266.8    66.4
   clk_tx    SS        296      0     135.2     149.9    14.7
   clk_ring  SS        182      0     116.8     127.0    10.2
   test clock order at FF: clk_tx 238.5 < clk_core 280.7 < clk_ring 287.7 < clk_rx 298.7 ps, spread 60.2 ps
   clock_report: PASS skew 66.4 ps, insertion 318.2 ps, test clocks in order over 60.2 ps

   SLVT 5306 of 131100 cells, 4.05% (limit 32%)
   utilization 53.83%: 32395.4 um2 of cells, taps and macros in 60177.7 um2 of core (48% planned at placement)
   scan_shift: PASS 24 chains, 22076 flops shifted intact
   xcheck: PASS no control output unknown in 473 checks after reset, 2 events out (RTL)

The core's clock insertion, 318.2 ps at SS, meets the requirement's 350 ps, which release 1.0 missed at 405.3 ps:
run 21 is the first layout with the flow of commit 8c51d3c (ICGx3 core gates with two buffers beside each, on the
scripted core distribution) to reach sign-off. signoff's slack group read shift and capture hold at FF 1.7 ps below
the project's report (+4.1 against +5.8 ps), because signoff times through the clock gates whose test enable is
held, which the project's report leaves out.

On the final database the write grant loop through the hold-back (design review W2), from link 1's ``rd_bank[0]`` to
``g_lane[4].u_in_port.request_bank[0]``, reads +13.81 ps at SS in a path report on the flow's extraction, and
in_port's head compares +15.44 ps; the worst path of the block is +6.08 ps at ``g_lane[1].u_in_port.queue_high[10]``.

``make signoff`` then ran the project's checks again (all passed, the same figures) and the floorplan check (7 of
7), and ended with ``make signoff: PASS`` at 07:33 UTC.

Release run
-----------

``make release NUM_THREADS=12 SIGNOFF_JOBS=12`` ran on the same build folder in the same clone, pulled to commit
2632b82, which changes only documents, run records and runs/signoff.csv after 8d881b2. Its readiness step found the
``--record`` report made on the same final database (checksum 8bd14842...) and runs/signoff.csv committed, and no
stage ran again. The release run took from 08:52 to 11:03 UTC. Its last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 942 s
   PASS  rtl          7 of 7 items passed, 1307 s
   PASS  slack        69 of 69 items passed, 3331 s
   PASS  power        7 of 7 items passed, 5986 s
   PASS  ir           2 of 2 items passed, 7621 s
   PASS  routing      6 of 6 items passed, 7825 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS evb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ir group read 2.2271% on VDD and 2.4763% on VSS (estimates), and the record group found each of the 20 figures
within its tolerance of runs/signoff.csv. This build is release 1.1 (doc/release_notes.rst).

Function checks on the RTL of this run
--------------------------------------

``signoff run signoff/evb_slice.toml --only lock,design,bench,coverage,mutants -j 3`` on commit 12ac863's tree: lock,
design and bench (19 of 19 runs) pass at 199.94 Gb/s and 20.964 ns, coverage reaches 99.0% of lines and 99.1% of
branches, and mutants pass (26 of 30 and the control bar). On commit 23087e9's tree mutants had failed at 25 of 30,
with a survivor in the carry-free compare term on one port's empty-fragment path, which event_wrap did not reach.
event_wrap now covers every port with empty and one-word fragments at the three differences around 2^31, and fails
with that term broken by hand. By the design's own twelve runs alone, which is what binds at a release, mutants
read 83.3% (25 of 30) there, below the bar, because the four fault runs were an extra bench. They are now the second
parts of four of the twelve runs, and the same check on commit afa78b4 passed: lock,
design, bench (19 of 19), coverage (99.0% of lines, 99.1% of branches) and mutants, 26 of 30 and 18 of 20 by the
twelve runs alone. The twelve runs take 13.6 s of simulation.
