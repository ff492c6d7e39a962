Run 06: first full pass to GDS and sign-off
===========================================

The RTL of commit 91c1d89 (lane entry register and window copies in the input ports) was synthesized to 97,809
cells with 19,392 flops and placed on 4 threads, timing- and routability-driven. The later stages ran on 8 threads
with the scripts of commit d9035ea (clock trees, setup repair after the tree and at global route, hold repair with
delay cells) and of the commit that records this run (detailed routing without the deprecated layer options). A
`make signoff` from a clean checkout places on 8 threads, so its placement differs from this one.

.. image:: 06-final.png
   :width: 600

Stages
------

.. table::

   ==================  ============  ============  ==========  ============================================
   stage               clk_core WNS  clk_core TNS  hold        notes
   ==================  ============  ============  ==========  ============================================
   placement           -238.7 ps     -228.6 ns     -16.3 ps    ideal clocks, 114,161 instances, 51.5%
   clock trees         -263.6 ps     -328.5 ns     -65.7 ps    propagated clocks, before repair
   after repair        -134.6 ps     -112.8 ns     +12.2 ps    250 setup moves, 7,765 delay cells
   global route        -300.3 ps     -432.5 ns     -4.1 ps     routed wires, before repair
   after repair        -155.1 ps     -297.2 ns     +10.1 ps    150 setup moves, 137 delay cells
   ==================  ============  ============  ==========  ============================================

The setup repair after the tree changed 1,554 cells to a faster threshold and sized 48 up. Global routing had no
overflow (M2 48%, M3 36%, M4 34%, M5 17%, M6 35%, M7 4% of the derated tracks), and its worst path moved to the write
bus (``u_write_xbar.sram_wdata``), which the second repair buffered. At global route 4,974 endpoints failed:

.. code-block:: text

   g_lane[*].u_in_port                        3492    -155.1
   u_write_xbar                                721    -136.2
   u_page_manager                              484    -132.8
   g_link[*].u_out_assembler                   126    -143.6
   g_link[*].u_link_fifo                       105     -48.8
   u_completion_tracker                         22    -131.4
   u_reg_block                                  14     -85.8
   u_read_path                                   5     -90.5
   g_lane[*].u_lane_fifo                         5     -94.8

.. image:: 06-congestion.png
   :width: 600

The congestion map at global route has its peak (86%) in the north band above the bank pairs and at the channel
mouths.

Clock trees
-----------

From scripts/clock_report.py on the tree stage's database, parasitics estimated from placement:

.. code-block:: text

   clk_core  SS      15288     16     271.0     309.1    38.1
   clk_rx    SS       3644      0     216.0     271.6    55.6
   clk_rx    FF       3644      0     141.6     198.9    57.3
   clk_tx    SS        294      0     162.2     183.7    21.5
   clk_ring  SS        182      0      96.9     101.2     4.3
   test clock insertions differ by 3.3 ps (target 20 ps)
   clock_report: PASS skew 57.3 ps, insertion 309.1 ps, test insertions within 3.3 ps (build/pnr/cts.odb)

Scan
----

The 24 chains hold 17 core chains of 897 or 898 flops, 5 rx chains of 728, one tx chain of 292 and one ring chain of
178. Chain 9 ends on the first stage of a lane FIFO's write-pointer synchronizer, because the stitcher looked for a
flop straight behind the stage and an inverter stands between them. signoff's crossings check fails on it. Commit
d9035ea traces through buffers and inverters, which takes effect at the next placement.

Routing and fill
----------------

Detailed routing took 1 h 54 min on 8 threads (25 GB at its peak). It ended with no violation after 5 iterations
(45,939 after the first, 7,771, 5,499, then 18 and 0), and check_antennas found nothing. The first routing attempt
stopped at once on DRT-0509, and the fill stage first stopped on DPL-0050 (no RVT filler), so detailed_route now
takes its layers from set_routing_layers and the fill offers all three flavours. The GDS was streamed with the
platform's layer map (240 MB, 166 cells).

The project's checks on the routed database
-------------------------------------------

``make checks`` on the routed database (parasitics extracted with the platform's rules, no derates for the clock
report):

.. code-block:: text

   timed func at SS: setup -208.3 ps, hold 31.0 ps
   timed func at TT: setup 7.4 ps, hold 14.3 ps
   timed func at FF: setup 113.2 ps, hold 2.1 ps
   timed shift at TT: setup 1953.9 ps, hold -149.0 ps
   timed capture at TT: setup 4803.9 ps, hold -149.0 ps
   hold buffers 7902, delay cells 0: 806.5 of 17822.4 um2 of standard cells, 4.53%
   clk_core  SS      15288     16     278.2     340.6    62.4
   clk_rx    SS       3644      0     198.2     274.1    75.9
   test clock insertions differ by 58.2 ps (target 20 ps)
   cell_mix: PASS SLVT 4.33%, utilization 52.25%, 118322 cells, 19392 flops (build/pnr/final.odb)

Func setup fails at SS on 5,335 endpoints (TNS -343.9 ns), and passes at TT and FF. Func hold passes at every
corner. Hold fails in shift and capture on 287 endpoints at TT and 418 at FF. The worst are the test-mode port
paths: a reset pin to its reset synchronizer's removal check (-149.0 ps at TT) and scan_in to the first flop of
its chain (-102.6 ps at TT). In the test modes these ports count from the mean arrival of clk_test, and hold repair
had run in func mode only, where the scan inputs are held by case analysis and the resets are asynchronous. The
hold cells (the HB4xp67 delay cells, counted by name as hold buffers) take 4.53% of the standard-cell area. Skew
and insertion are within their limits of 80 and 350 ps at every corner, but clk_rx has 75.9 ps of skew against the
60 ps target, and the test-mode insertions, balanced on placement estimates, differ by 58.2 ps after routing
against the 20 ps target.

Sign-off
--------

``signoff run signoff/evb_slice.toml -j 10 --record`` ran from a checkout of commit a31e29a, which holds the frozen
RTL, on this layout. The lock check has nothing to compare outside the working copy. These groups had finished when
this record was written:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        19 of 19 items passed, 45 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    6 of 6 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 120 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 857 s
   PASS  gatesim      24 of 24 items passed, 872 s
   FAIL  rtl          5 of 6 items passed, 1517 s
           fail registers: 6274 of 18935 registers' next states differ from the RTL: g_lane[0].u_lane_fifo.storage[0], ...
           note: 549 registers of the RTL have no partner: u_read_path.owner[1][6], ...
           note: 475 registers of the final netlist have no partner: u_page_manager.extra[0][5], ...
   PASS  grid         7 of 7 items passed, 2518 s
   PASS  lvs          7 of 7 items passed, 3150 s
   PASS  drc          3 of 3 items passed, 4022 s
   FAIL  crossings    9 of 10 items passed, 4327 s
   PASS  power        7 of 7 items passed, 4980 s
   PASS  placement    4 of 4 items passed, 5111 s
   PASS  parasitics   3 of 3 items passed, 5495 s
   FAIL  electrical   0 of 19 items passed, 5496 s
      fail slew/func/SS: 803 pins over; worst _101956_/A1 0.6303 ns (at most 0.32), _102174_/A1 0.6291 ns (at mos
      fail capacitance/func/SS: 20 pins over; worst _104414_/Y 34.09 fF (at most 23.04), _104167_/Y 30.28 fF (at
   PASS  macros       11 of 11 items passed, 5500 s
   FAIL  slack        56 of 69 items passed, 5504 s
      fail setup/func/SS: -0.20828 ns (at least 0), g_lane[2].u_in_port.request_bank[0]$_DFF_P_/QN to u_write_xba
      fail removal/shift/SS: -0.15175 ns (at least 0), rst_rx_n to u_reset_sync_rx.second_stage$_DFF_PN0_/RESETN;
   PASS  corners      14 of 14 items passed, 5504 s

Every unpaired register belongs to an unpacked array, and the differing ones read them, so the check most likely
pairs the bits of those arrays under names that synthesis gives otherwise. That has not been shown. The crossings
check fails only on chain 9. The slack check agrees with the project's timing report (setup -208.3 ps in func at
SS, removal and hold up to -152 ps in shift on the reset pins and scan inputs). The electrical check fails on
slew at 803 pins at SS (worst 0.63 ns against 0.32 ns) and on capacitance at 20 pins, because no design repair runs
after the tree. The checks not listed above were still running when this record was written, and their results
are not part of it.

Routed ECO
----------

flow/pnr/eco.tcl reads the routed database with the shift constraints and repairs hold with delay cells, holding
every placed cell in place, then reroutes the nets of the new cells. On this database it found 147 endpoints
within the 10 ps margin at the placement estimate and added 154 delay cells, which met the margin there. Its
detailed routing then stopped ten minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[7\].u_in_port.queue_high\[102\]$_DFFE_PP_/SE does not have access point

The pin is on the scan enable, whose whole net was rerouted because a delay cell joined it. The fill stage
therefore still reads the routed database, and ``make eco`` stays outside the chain to the GDS until it routes
clean. The fill, GDS and sign-off above are of the database without the ECO. The lasting fix is to repair hold in
the test modes before routing, in the tree stage.
