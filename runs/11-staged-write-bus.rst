Run 11: staged write bus, buffered ports, new power grid
========================================================

One ``make signoff NUM_THREADS=12`` ran in a fresh clone with an empty build folder. Synthesis ran at commit e6075b8
and the physical stages at the flow of commit 6b29dde, pulled into the clone before the first stage that reads each
change. It is the first layout of the fix of finding P2 (commit 8553501), of the synthesis with ``-keepdc`` (commit
6d78f56) and of the write crossbar's stage register. It was routed with no violation and streamed to GDS. The views
and a full sign-off run did not fit in that session. A sign-off run of four groups on the layout gave the partial
results below, and the same make, started again in the same clone, then wrote the views and ran the full sign-off
and the project's checks (section "Full sign-off").

.. image:: 11-final.png
   :width: 600

What changed against run 10, and why:

.. table::

   ==========================================  ================================================================
   change                                      reason in run 10
   ==========================================  ================================================================
   write crossbar stage register (e6075b8)     worst clk_core endpoints were the bank input registers (-197.3 ps)
   grid sized for 123 mW, M8 and M9 at         static drop 8.1% (VDD) and 16.0% (VSS) against 3%
   10.8 um, descriptor memory straps, bump
   rows reaching every edge (6bf3933)
   every port buffered (29b85c9)               port_buffers named clk_test, rst_rx_n and both tx_ready inputs
   test_mode freed for repair_design           91 pins over the slew limit, on the test_mode net that
   (29b85c9)                                   repair_design passed over as a constant
   ==========================================  ================================================================

The grid was judged before the run on run 10's routed layout, with its grid rebuilt and the per-instance power of
run 10's sign-off: the worst drop fell from 56.9 to 15.9 mV on VDD and from 112 to 17.5 mV on VSS, against 21 mV.
These are estimates on the typical-only memory views. The test_mode repair was judged on run 10's placement: under
case analysis repair_design left its 17 loads at up to 0.62 ns of slew, and with test_mode free it buffered the net.

Three stages stopped before the run went through, and each was rerun from the database before it. With test_mode
free, placement buffers each clock mux's test branch, and the tree stage's search for clk_test behind the mux gave
up after four levels (fdb2d0f searches eight). Then a shift-mode hold margin of 50 ps at the test_hold stage, meant
to cover the 42 ps that routing took from some shift paths in run 10, put 33,387 endpoints under repair and stopped
at the delay cell limit (RSZ-0060). At 20 ps, 9,083 endpoints fell under the margin, because the tree stage's repair
leaves most endpoints at 15 ps, so the margin went back to 15 ps (7a62c05). The same effect hit the global-route
stage, whose func hold margin had been raised from 10 to 20 ps for this run: 7,799 endpoints fell under it, and that
repair on the global-route parasitics ran for 70 minutes without finishing. It was stopped, the margin went back to
10 ps (6b29dde), and the stage ran again from the test_hold database.

Stages
------

.. table::

   ==================  ============  ============  ==========  ============================================
   stage               clk_core WNS  clk_core TNS  hold        notes
   ==================  ============  ============  ==========  ============================================
   synthesis           n/a           n/a           n/a         108,678 cells, 21,902 flops, 27,400 um2
   placement           -76.6 ps      -22.2 ns      -16.3 ps    ideal clocks, 125,483 instances, 52.8%,
                                                               560 input and 303 output port buffers
   clock trees         not logged    not logged    not logged  1,003 buffers in the core tree
   after repair        +0.6 ps       0             +13.0 ps    515 endpoints repaired (408 resized, 21
                                                               buffers), 2,426 delay cells,
                                                               SLVT 2.7% of 129,116 cells
   test_hold           n/a           n/a           -93.2 ps    shift constraints, before repair
   after repair        n/a           n/a           +13.7 ps    564 delay cells
   global route        -187.1 ps     not logged    -46.1 ps    global-route estimate, before repair
   after setup repair  -43.5 ps      -8.5 ns       n/a         the repair's own figure: 595 slew buffers,
                                                               718 resized, 598 endpoints left
   after repair        -73.2 ps      -11.5 ns      +0.6 ps     after hold repair (141 delay cells), detailed
                                                               placement and rerouting, 0 overflow,
                                                               SLVT 3.2% of 130,432 cells
   ==================  ============  ============  ==========  ============================================

Against run 10, the placed slack went from -170.1 to -76.6 ps, and the repair after the tree now closes setup at the
placement estimate (+0.6 ps, where run 10 stopped at -2.7 ps). At global route the slack before repair went from
-452.1 to -187.1 ps, and after repair and rerouting from -149.6 ps and -52.1 ns to -73.2 ps and -11.5 ns. The worst
endpoints after repair are still the bank input registers (``u_write_xbar.sram_wdata``, -73.2 ps), now reached
from the stage register, and then the read data register at the east end (``u_read_path.rd_data``, -59.3 ps).
Both buses cross the bank row in one cycle, so each path carries the row's length of wire. The repair's own figure
before rerouting was -43.5 ps. The repair at global route left 14 pins over the slew limit, by at most 22 ps.

.. code-block:: text

   u_write_xbar.sram_wdata[825]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1158.42 1231.62  -73.20 (VIOLATED)
   u_write_xbar.sram_wdata[973]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1163.28 1231.63  -68.35 (VIOLATED)
   u_read_path.rd_data[78]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1190.72 1250.01  -59.29 (VIOLATED)

At placement the worst path runs from one port's request register to the next port's, through the page
allocation, with the request register's weak scan flop (SDFHx1, 164 ps at 22.5 fF) at its start. The placement
stage repairs only slew and capacitance, so the clk_core slack of -76.6 ps there misses the target of -44 ps
before any setup repair. The tree stage's setup repair, on the same placement estimate, meets it.

Global routing with the trees has no overflow. Its busiest tiles (82%) are in the north band above the banks and at
the channel mouths, as in run 10:

.. image:: 11-congestion.png
   :width: 600

Routing and GDS
---------------

Detailed routing took 67 minutes on 12 threads (27.5 GB at its peak) and ended with no violation (47,272 after the
first iteration, then 6,415, 4,159, 122, 17, 10, 6, 6 and 0). check_antennas found nothing. The fill and the GDS
followed. The make was stopped when it reached the views, to leave the machine to the sign-off groups below. It was
started again later (section "Full sign-off").

Partial sign-off
----------------

``signoff run signoff/evb_slice.toml --only power,ir,slack,electrical -j 12`` ran in the clone on the routed layout,
with parasitics extracted by signoff, from 00:20 UTC. It timed one mode and corner at a time, about seven minutes
each, and had not finished when this record was written: the power and IR groups had not started. From the timing
reports it had written (shift at SS, TT and capture at TT repeat the capture hold misses):

.. code-block:: text

   mode     corner   worst setup   failing   worst hold   failing
   func     SS       -144.6 ps     1,098     +26.7 ps     0
   func     TT       -10.2 ps      2         +11.3 ps     0
   func     FF       +15.6 ps      0         -2.1 ps      9
   shift    FF       +2,119 ps     0         -69.6 ps     876
   capture  SS       +4,450 ps     0         -50.2 ps     375
   capture  FF       +4,969 ps     0         -69.6 ps     876

At SS, clk_core misses setup by 144.6 ps on 1,098 endpoints (TNS -32.1 ns), worst at the bank input register
``u_write_xbar.sram_wdata[825]`` behind the stage register, against -197.3 ps, 2,460 endpoints and -97.4 ns in
run 10. The two TT setup misses are read data into ``u_read_path.rd_data`` from bank 1. The func hold misses at FF are a
few picoseconds, at the write crossbar's stage and bank input registers and the bank data pins. Every test-mode
hold miss crosses from one domain's tree to another's: lane FIFO words into the port entry registers (345 of the
375 at capture SS, worst -50.2 ps) and FIFO Gray pointers into their synchronizers. Run 10 missed these by 27.0 ps
at FF and met them at SS. In test mode all four trees run on clk_test, and the tree stage balances their
insertions to 10 ps at the placement estimate. In this run the test branch of each clock mux also carries the port
buffer of clk_test and the buffers that placement put on the branch once test_mode was free, and the routed trees
differ by more than the test_hold stage's 15 ps margin. These crossings need their hold repaired on routed
parasitics, or the test-mode insertions balanced on the routed trees.

The slew reports show no pin of the test_mode net or of the clock muxes among the misses. The worst are on the write
and read buses (0.379 ns at ``u_write_xbar.sram_wdata[501]`` at capture SS, against 0.32 ns), down from 0.585 ns
in run 10.

Full sign-off
-------------

The make was started again in the same clone and build folder at commit 33cab26, whose changes since commit 6b29dde
are records and documents only. Every stage through the fill and the GDS kept its database, because the content of
its inputs was unchanged, and the make went on from the views: ``make signoff NUM_THREADS=12`` wrote the views at SS,
TT and FF (03:04 to 03:24 UTC), ran ``signoff run signoff/evb_slice.toml -j 12 --record`` (from 03:24 UTC) and then
the project's checks. The timing, slew and power results repeat the partial run's to the last digit. The lock group
compared nothing in the clone. Group times ran to 3 h 15 min, with the routed ECO's stages running beside it.

.. code-block:: text

   N/A   rebuilt     no [[rebuilt]] view is listed
   N/A   frozen      the configuration freezes nothing
   PASS  design      14 of 14 items passed
   PASS  bench       19 of 19 items passed
   PASS  size        2 of 2 items passed
   PASS  structure   6 of 6 items passed
   N/A   antenna     the kit has no antenna rules
   PASS  coverage    3 of 3 items passed
   PASS  equiv       6 of 6 items passed
   PASS  mutants     2 of 2 items passed
   PASS  gatesim     24 of 24 items passed
   FAIL  rtl         7 of 8 items passed
   PASS  crossings   10 of 10 items passed
   PASS  placement   4 of 4 items passed
   PASS  lvs         7 of 7 items passed
   PASS  drc         3 of 3 items passed
   PASS  power       7 of 7 items passed
   PASS  parasitics  3 of 3 items passed
   OPEN  electrical  10 of 19 items passed
   OPEN  slack       56 of 69 items passed
   PASS  corners     14 of 14 items passed
   PASS  exceptions  3 of 3 items passed
   PASS  constrained 26 of 26 items passed
   FAIL  clocks      18 of 21 items passed
   PASS  sdc         33 of 33 items passed
   PASS  grid        7 of 7 items passed
   PASS  macros      11 of 11 items passed
   FAIL  ir          2 of 3 items passed
   PASS  routing     6 of 6 items passed
   N/A   levels      no macro is a hardened block with a gds and no netlist
   PASS  goals       2 of 2 items passed
   N/A   faults      no [[fault]] is listed for this run
   N/A   record      18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL evb_slice (not signed off): 22 passed; failed: rtl, ir, clocks; open: slack, electrical;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The rtl group's items all pass, and it fails only because signoff/pending still held a row for it: in this netlist
every register pairs with the RTL, since synthesis keeps the registers apart (commit 6d78f56). The row was removed
(commit 7730aab). The electrical group now passes its port-buffer item, and fails on slew alone: 112 pins at SS,
worst 0.379 ns on the write bus (0.585 ns in run 10), none on the test_mode net. The slack group fails as the
partial run showed.

The ir group's items also pass: the static drop is 2.92% on VDD (20.4 mV) and 2.70% on VSS (18.9 mV) against
3%, fed at the 28 bump points of each rail, with 126.7 mW in total (power group, workload activity). These are
estimates, because the memories have typical views only. Run 10 read 8.1% and 16.0%. The group fails only on its
stale pending row, which was removed as well. The clocks group is new among the failures: five clock pins of one
leaf in lane 5's port registers (``g_lane[5].u_in_port.queue_low``) see 210.2 ps of slew at TT against 60 ps. Run
10 passed it. The figures of this run went to runs/signoff.csv (written by ``signoff run --record``).

Project checks
~~~~~~~~~~~~~~

The project's checks ran after the sign-off run. The make's own ``make checks`` was stopped a minute in, to leave
memory to the routed ECO's detailed route beside it (runs/12-routed-eco.rst), and ``make checks CHECK_JOBS=2`` ran in
the same clone from 06:43 to 07:15 UTC. The floorplan check ran on its own (7 passed, 0 failed).

.. code-block:: text

   Worst slack in ps on build/pnr/final.odb, parasitics extracted
   mode     corner     setup      hold  hold failing
   func     SS        -144.6      26.7             0
   func     TT         -10.2      11.3             0
   func     FF          15.6      -2.1             9
   shift    SS        1593.1     -50.2           421
   shift    TT        2008.7     -57.9           554
   shift    FF        2112.0     -69.6           877
   capture  SS        4443.1     -50.2           421
   capture  TT        4858.7     -57.9           554
   capture  FF        4962.0     -69.6           877
   hold buffers 9931, delay cells 0: 1013.3 of 19737.8 um2 of standard cells, 5.13%
   domain    corner   pins memory  earliest    latest    skew
   clk_core  SS      17788     16     337.6     438.5   100.9
   clk_rx    SS       3652      0     200.0     241.8    41.8
   clk_tx    SS        296      0     129.2     147.6    18.4
   clk_ring  SS        182      0     108.8     115.6     6.8
   test clock at FF: clk_core 301.2, clk_rx 228.5, clk_tx 204.3, clk_ring 233.7 (mean, ps)
   test clock insertions differ by 96.9 ps (target 20 ps)
   cell_mix: PASS SLVT 3.24%, utilization 52.26%, 130432 cells, 21902 flops
   scan_shift: PASS 24 chains, 21884 flops shifted intact (longest chain 987 flops)
   xcheck: PASS no control output unknown in 473 checks after reset, 2 events out (RTL)
   checks: FAIL timing-report clock-report

The timing check agrees with signoff's slack group to the tenth of a picosecond; it counts a few more hold endpoints
in the test modes. The core tree grew from run 10's 89.5 ps of skew and 390.7 ps of insertion to 100.9 and 438.5 ps,
with 17,788 sinks against 16,354, and its test-mode insertion is 73 to 97 ps later than the other three, against the
10 ps to which the tree stage balanced them at the placement estimate.
