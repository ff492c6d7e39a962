Run 10: make signoff from a clean checkout
==========================================

One ``make signoff NUM_THREADS=12`` ran in a fresh clone of commit be09eaf, with an empty build folder, from
synthesis to the GDS, the hand-off views, ``signoff run`` and the project's checks. It repeats run 08, which was lost
with its machine, on the RTL of run 09 (two-cycle window compares) and the flow of commit aad0030. Two bench cases
and the fix of finding P2 (commit 8553501) landed after this run started, so its layout does not hold them.

.. image:: 10-final.png
   :width: 600

Stages
------

.. table::

   ==================  ============  ============  ==========  ============================================
   stage               clk_core WNS  clk_core TNS  hold        notes
   ==================  ============  ============  ==========  ============================================
   synthesis           n/a           n/a           n/a         107,332 cells, 20,470 flops, 26,900 um2
   placement           -170.1 ps     -5.9 ns       -16.2 ps    ideal clocks, 123,795 instances, 52.6%,
                                                               the same figures as run 09 on 3 threads
   clock trees         -204.1 ps     not logged    not logged  propagated, before repair
   after repair        -2.7 ps       -12.7 ps      +14.0 ps    59 slew buffers, 1,086 Vt swaps,
                                                               8,819 delay cells, SLVT 4.7% of 126,872
   test_hold           n/a           n/a           -104.3 ps   shift constraints, before repair
   after repair        n/a           n/a           +13.9 ps    392 delay cells (shift setup +1,329 ps)
   global route        -452.1 ps     not logged    -37.0 ps    global-route estimate, before repair
   after repair        -149.6 ps     -52.1 ns      +10.0 ps    565 slew buffers, 1,387 resized,
                                                               158 delay cells, 0 overflow,
                                                               SLVT 5.7% of 128,019 cells
   ==================  ============  ============  ==========  ============================================

Against run 08 (RTL 9370ac6), the split compares took the placed slack from -256.4 to -170.1 ps and the slack after
the tree's repair from -91.3 to -2.7 ps. At global route the worst clk_core endpoints are again the write bus into
the banks (``u_write_xbar.sram_wdata``), at -149.6 ps against -270.7 ps in run 08. The repair at global route left
33 pins over the slew limit, the worst on the reset synchronizers' test bypass inputs and the clock muxes, which
are driven from the north ports:

.. code-block:: text

   _120030_/A                            320.00  570.60 -250.60 (VIOLATED)
   u_reset_sync_tx.cell_11/A             320.00  513.17 -193.17 (VIOLATED)
   u_clock_mux_tx.cell_6/A               320.00  507.40 -187.40 (VIOLATED)
   u_reset_sync_core.cell_11/A           320.00  505.32 -185.32 (VIOLATED)

Global routing has no overflow. Its busiest tiles (84%) are at the bank channel mouths and in the north band.

.. image:: 10-congestion.png
   :width: 600

Routing, fill and views
-----------------------

Detailed routing took 54 minutes on 12 threads (26.4 GB at its peak) and ended with no violation (48,940 after the
first iteration, 7,272, 5,035, then 1, 1 and 0). check_antennas found nothing. The fill, the GDS (252 MB) and the
views at SS, TT and FF followed. Synthesis to the views took 3 h 30 min, placement alone 60 minutes because a CI run
and two bench runs shared the machine.

The project's checks on the routed database
-------------------------------------------

``make checks`` ran on the routed database beside ``signoff run``, with parasitics extracted by the platform's rules:

.. code-block:: text

   mode     corner     setup      hold  hold failing
   func     SS        -197.3      31.0             0
   func     TT          -3.8      14.1             0
   func     FF          69.5      -1.7             1
   shift    SS        1597.3       2.4             0
   shift    TT        1913.4     -13.5           158
   shift    FF        2046.8     -27.0           593
   capture  SS        4447.3       2.4             0
   capture  TT        4763.4     -13.5           158
   capture  FF        4896.8     -27.0           593
   hold buffers 9369, delay cells 0: 955.8 of 19092.6 um2 of standard cells, 5.01%
   domain    corner   pins memory  earliest    latest    skew
   clk_core  SS      16354     16     301.2     390.7    89.5
   clk_rx    SS       3644      0     198.4     237.9    39.5
   clk_tx    SS        294      0     123.0     140.1    17.1
   clk_ring  SS        182      0     118.8     129.0    10.2
   test clock insertions differ by 59.5 ps (target 20 ps)
   cell_mix: PASS SLVT 5.72%, utilization 52.32%, 128019 cells, 20458 flops (build/pnr/final.odb)
   scan_shift: PASS 24 chains, 20440 flops shifted intact (build/pnr/final.odb)
   xcheck: PASS no control output unknown in 473 checks after reset, 2 events out (RTL)
   check_floorplan: 7 passed, 0 failed

The worst clk_core setup endpoints are still the write bus into the banks (``u_write_xbar.sram_wdata``), at
-197.3 ps after extraction against -149.6 ps at the global-route estimate, and 2,387 endpoints fail. At TT the core
misses by 3.8 ps. The shift-mode hold misses (-27.0 ps at FF on 593 endpoints) are on the paths that the test_hold
stage repaired to a 15 ps margin at the placement estimate. Routing took more than that margin. The core tree has
nine buffer levels and 16,354 sinks, and reaches 390.7 ps of insertion and 89.5 ps of skew at SS, against 340.6 and
62.4 ps in run 06 with 15,288 sinks. The test-mode insertions, balanced at the tree stage, differ by 59.5 ps after
routing.

Sign-off
--------

``signoff run signoff/evb_slice.toml -j 12 --record`` ran in the clone on this layout, in all three modes at SS, TT
and FF. The lock check had nothing to compare in the clone. Its groups:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        19 of 19 items passed, 43 s
   PASS  size         2 of 2 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  structure    6 of 6 items passed, 113 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 402 s
   PASS  grid         7 of 7 items passed, 687 s
   PASS  gatesim      24 of 24 items passed, 766 s
   OPEN  rtl          5 of 6 items passed, 1106 s
   PASS  power        7 of 7 items passed, 2059 s
   FAIL  crossings    10 of 11 items passed, 2230 s
           fail pending/*: nothing fails under the pending row evb_slice:crossings: remove the row
   PASS  lvs          7 of 7 items passed, 2668 s
   PASS  drc          3 of 3 items passed, 3138 s
   PASS  placement    4 of 4 items passed, 3689 s
   FAIL  ir           0 of 2 items passed, 4583 s
           fail drop/VDD: 8.1309 % (at most 3), 56.9 mV at u_desc_store.g_mem[2].u_desc.u_macro (293.674, 16.128)
           fail drop/VSS: 15.988 % (at most 3), 112 mV at u_desc_store.g_mem[2].u_desc.u_macro (293.674, 16.128)
   PASS  macros       11 of 11 items passed, 5110 s
   PASS  parasitics   3 of 3 items passed, 5809 s
   OPEN  electrical   9 of 19 items passed, 5810 s
           fail slew/func/SS: 91 pins over; worst _120030_/A 0.5847 ns (at most 0.32), u_reset_sync_core.cell_11/A ...
           fail port_buffers: 4 ports meet logic with no buffer or pad between: clk_test, rst_rx_n, tx_ready[0], ...
   OPEN  slack        58 of 69 items passed, 5819 s
           fail setup/func/SS: -0.19726 ns (at least 0), g_lane[6].u_in_port.request_valid$_SDFF_PN0_/QN to
                u_write_xbar.sram_wdata[956]$_DFF_P_/D; 2460 of 42474 endpoints miss, by 97.42 ns in all
           fail setup/func/TT: -0.003783 ns (at least 0), same path; 4 of 42474 endpoints miss
           fail hold/func/FF: -0.001727 ns (at least 0), 1 of 42465 endpoints miss
           fail hold/shift/FF: -0.027037 ns (at least 0), g_lane[6].u_lane_fifo.storage[193]$_DFFE_PP_/QN to
                g_lane[6].u_in_port.entry[61]$_DFFE_PP_/D; 335 of 42489 endpoints miss
           fail output_hold/shift/FF: -0.020534 ns (at least 0), g_link[0].u_tx_link.tx_data[89] to tx_data[89];
                259 of 303 endpoints miss
   PASS  corners      14 of 14 items passed, 5819 s

Crossings passes on its own items this time: the stitcher of commit d9035ea ends no chain on a synchronizer's first
stage, and the check fails only because the pending row for run 06's chain 9 still stood. The row is removed. The
slack check agrees with the project's timing report to the picosecond.

The rtl check's 4,880 differing registers all read a register that synthesis had folded into an equal flop under
another name. opt_merge, in the fine steps of synth, merges flops with equal inputs: the top bit of each FIFO
pointer's Gray count with that of its binary count, and the input port's good_fragment with count_pulse[0]. The
check finds no partner for the folded register, treats it as free, and every register that reads it then differs:
the FIFO write sides through their full flags, the lane entries through the read side, and the tracker's absent
marks. Commit 6d78f56 runs the fine steps with -keepdc, which keeps those flops apart (108,319 cells at that
commit). It takes effect at the next synthesis.

The IR check's worst nodes are the descriptor memories' M1 supply pins and the standard-cell rails in the channels
between them, at the south edge. Those memories draw their current through M1 rails, so they need straps of their
own in the power grid. The slew misses are on the reset and clock nets from the north ports (the reset
synchronizers' test bypass inputs and the clock muxes), which no stage buffers, and signoff's port_buffers item
names four such ports.
