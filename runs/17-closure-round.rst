Run 17: fixed outline, clock entry, scan enable tree and spares
===============================================================

Run 17 is the first closure round on the frozen outline. The RTL differs from run 16's only in the reset value of
TIMEOUT (0x20, commit 9b5f1cb). The flow changes, each from a cause read in run 16 or in a trial on its databases,
are:

- a fixed outline, core 346.626 x 173.610 um (commit 967b029);
- a BUFx16f at each functional clock port, a designed buffer tree for ``scan_enable`` and ``test_mode``, 17 spare
  cell clusters, chain heads on ungated flops, and the congestion estimate with the global route's 50 rip-up
  iterations (commit c5d777a);
- setup margins of 20 ps at global route and 10 ps at the routed ECO, slew repair in both ECO stages, and the
  placement stage's drop estimate taken out of the flow (commit c5d777a);
- a hold-repair cap of 12% more instances at the tree stage (commit 58337eb).

The whole flow ran in one build folder at 12 threads, ``make build/pnr/evb_slice.gds build/pnr/final.png
NUM_THREADS=12``, from 22:52 UTC. Every figure that includes a memory rests on its typical-only views and is an
estimate.

.. image:: 17-final.png
   :width: 600

Floorplan and placement
-----------------------

The netlist fills 48.0% of the fixed core at the start (16,412 um2 of cells counted at their scan twins' size,
12,172 um2 of memories). The placement stage stitched the 24 chains with each head on an ungated flop (up to 223
gated flops passed over), built the ``scan_enable`` tree (21,885 sinks, 1,365 buffers) and the ``test_mode`` tree
(17 sinks, one buffer), and placed 17 spare clusters of nine cells. After its setup repair the placement estimate
read:

.. code-block:: text

   tns max -10.80
   wns max -1.63
   worst slack min -16.42

Run 14 read -2.3 ps and TNS -7.7 ps at the same point.

Congestion estimate
~~~~~~~~~~~~~~~~~~~

Run 14's estimate overflowed in 40 GCells, all within x = 261 to 277 um and y = 2 to 53 um, over and beside the
westmost descriptor memory, where the read buses and the bank read data meet the memories' pins (run 16's report,
``place_congestion.rpt``). The estimate stopped after its 10 rip-up iterations, while the global-route stage, on
the same placement with the trees added, ran 15 and ended with no overflow. The two disagreed because of the
iteration cap, not because of the clock nets. With the global route's 50 iterations and its critical-net layers the
estimate now ends with no overflow:

.. code-block:: text

   Total          7787561       2357026           30.27%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:17:35
   worst slack max -40.54

It takes 17.5 minutes in place of 6. On the estimate's parasitics clk_core reads -40.5 ps, against -408.2 ps in run
14 with the default layers, so the estimate now agrees in kind with the global-route stage.

.. image:: 17-congestion.png
   :width: 400

Clock entry
-----------

At run 15's tree stage the core's latest pin was 440.7 ps from the port at SS, 102 ps of it before the tree: 48 ps
on the port wire, which the constraints' BUFx4 drove over about 90 um to the mux, and 54 ps in the mux on the slow
edge. Three trees were built in trial sessions on this run's change set (placed from run 16's global placement) and
measured by the project's clock report on the placement estimate at SS:

.. table::

   ======================================  ==================  ==================  ==============
   trial                                   clk_core            clk_rx              clk_tx
   ======================================  ==================  ==================  ==============
   run 15, tree stage (no port buffer)     365.0 to 440.7      292.4 to 403.4      187 to 218
   A: port buffers, trees as before        318.4 to 369.9      242.4 to 321.7      158.8 to 172.3
   B: A, tree builder finds the roots      334.2 to 375.2      317.8 to 369.2      220.0 to 233.5
   C: A, a root buffer beside each mux     skew 944.8          skew 294.5          skew 220.7
   ======================================  ==================  ==================  ==============

A is what the flow does (commit c5d777a). B balances the gated branches better (rx within 51 ps) but is later. In C
the tree builder skipped every net that a buffer already drives (CTS-0105) and left the sinks on the root buffer,
so it is not kept. The clock path of A's
latest core pin shows where the rest goes:

.. code-block:: text

     1   16.8   15.9   20.1   24.2 ^ clock_port_buffer_core/Y (BUFx16f_ASAP7_75t_SL)
     2   19.2  108.4   69.7   93.9 ^ u_clock_mux_core.cell_8/Y (AO21x2_ASAP7_75t_SL)
     1    2.0   15.3   28.6  122.5 ^ clkbuf_regs_0_/Y (BUFx16f_ASAP7_75t_SL)
     ...
    20   17.2   23.0   51.8  367.7 ^ clkbuf_leaf_447_core_clock_regs/Y (BUFx16f_ASAP7_75t_SL)

The mux (AO21x2, the largest AO21) still drives the wire to the tree's root buffers, which the tree builder places
near the sinks' centre, in 70 ps with a 108 ps edge. That is the next cause to remove, by a root driver that the
tree builder accepts.

Tree stage
----------

The stage's hold repair stopped at its cap of 8% more instances (RSZ-0060) after 9,970 delay cells. A scratch
session on the tree database found 4,605 endpoints within 15 ps of hold at SS: 2,360 scan inputs, most of them
between flops of the lane and link FIFOs on different gated branches (worst -58.5 ps, ``g_lane[5].u_lane_fifo``),
1,203 data inputs, and the banks' address pins. The hold budget is a share of the cell area, so the cap was raised
to 12% (commit 58337eb) and the stage run again. It put in 12,428 delay cells and ended with:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 0.15
   worst slack min -2.82
   SLVT 3.1% of 127375 cells, hold cells 6.5% of cell area

Routed ECO: kept wires
----------------------

The routed ECO lays every signal wire again, which lost 22 ps in run 16. A trial on run 16's ECO database kept the
wires of the 127,263 untouched nets and routed the 1,356 changed ones. The router reported no violation over the
first 20% of its first iteration, then 2,271,809 at 30%, all markers of a single net, 18 by 36 nm at via ends on
M2 and M3, on nets whose wires were kept (scan enable branches such as ``net23123``, driven by ``load_slew23122``).
With the guides of the kept nets cleared, the count was the same at 30%. The markers therefore come from the
router's reading of its own saved wires, not from new tracks, and the ECO still reroutes every net. The setup
margins above stand in for what that loses.

Global route
------------

The global route ended with no overflow after 16 extra iterations. On its parasitics, before repair, clk_core read
-28.8 ps (357 endpoints, TNS -1.08 ns) and hold -18.2 ps. The repair to a 20 ps margin resized 1,556 cells (1,545
threshold swaps) and added 83 buffers, and hold repair added 53 delay cells:

.. code-block:: text

   0*  ...  -28.815  -1080.5  ...  357  g_lane[2].u_in_port.write_halves[0]$_DFF_P_/D
   final ...  9.319      0.0  ...   47  u_desc_store.g_mem[0].write_slot[2]$_SDFF_PN0_/D
   worst slack max 8.86
   worst slack min 2.02
   SLVT 4.3% of 128736 cells, hold cells 6.7% of cell area

Run 15 ended this stage at -2.4 ps with no margin.

.. image:: 17-grt-congestion.png
   :width: 400

Detailed route
--------------

Detailed routing took 26 minutes at 12 threads and ended with no violation: 43,537 after the first iteration, then
5,730, 4,089, 56, 7, 5, 5 and 0, with 1,409,509 um of wire.

Routed ECO
----------

The test-mode stage timed the routed database under the shift constraints on its extracted wires. Shift hold was
already met (worst +3.1 ps). The routed test-mode insertions at FF were clk_tx 228.9, clk_rx 235.9, clk_core 248.6
and clk_ring 256.3 ps, so clk_rx was padded to 274.2 ps and clk_ring to 275.5 ps to keep the order of the
specification (clk_tx, clk_core, then clk_rx and clk_ring, 25 ps apart). That took shift hold to -26.6 ps, and the
stage's slew and hold repair put in 181 buffers and 242 delay cells:

.. code-block:: text

   routed test clock insertion at ff: clk_core 248.6 clk_rx 274.2 clk_tx 228.9 clk_ring 275.5
   worst slack min 10.00
   SLVT 4.3% of 129165 cells, hold cells 6.8% of cell area

The func stage read the routed database before its repair at -30.7 ps on 97 endpoints (TNS -0.56 ns), worst at the
descriptor store's write slot register ``u_desc_store.g_mem[0].write_slot[2]``, so detailed routing lost about 40
ps against the global route's +8.9 ps. Sizing and threshold swaps on 38 cells took it to +10.2 ps on the extracted
wires, and 114 delay cells took func hold to +10.0 ps:

.. code-block:: text

   0*     ...  -30.710  -104.7  -557.4  97  u_desc_store.g_mem[0].write_slot[2]$_SDFF_PN0_/D
   final  ...   10.155     0.0     0.0   0  g_lane[2].u_in_port.queue_low[52]$_DFFE_PP_/D
   SLVT 4.3% of 129279 cells, hold cells 6.8% of cell area

The ECO's detailed route cleared the wires of 129,210 nets and routed them again in 30 minutes (44,363 violations
after the first iteration, then 5,474, 3,645, 51, 11, 8, 8, 1, 1 and 0). On its own extraction the stage then read:

.. code-block:: text

   worst slack max 6.37
   worst slack min 3.86
   SLVT 4.3% of 129279 cells, hold cells 6.8% of cell area

The reroute lost 3.8 ps of the ECO's 10.2 ps here, against 22 ps in run 16. The finish stage filled the rows and
streamed the GDS at 01:45 UTC.

Two faults of the finish stage
------------------------------

The first sign-off run on the final database (from 01:45 UTC) could not read the written netlist: Yosys refused
``scan_enable_tree_1``, which named both a tree buffer and its net, and the rtl, structure, crossings and equiv
groups stopped. The finish stage now gives such a net a suffix (commit 9f94aae, 1,366 nets). The second run (from
01:52 UTC, after the finish stage ran again) passed every group up to the corners, slack and electrical among them,
but the ir group could not count the current of the spare cells and the grid group found 306 supply pins on no
net: global_connect passes over dont_touch cells. The finish stage now lifts the spares' dont_touch for the
connection and stops if any supply pin is left on no net (commit 158fd0e). That run was stopped at 02:40 UTC, and
the finish stage of commit 158fd0e was run on the same ECO database in a folder of its own
(/var/cache/evb_pnr17b), giving the final database that the sign-off run below judged. The build folder's finish
stage was then run again by make with the same script.

Project checks
--------------

On the final database of commit 158fd0e, with parasitics extracted:

.. code-block:: text

   Worst slack in ps, parasitics extracted
   mode     corner     setup      hold  hold failing
   func     SS           6.4      30.2             0
   func     TT         104.7      18.4             0
   func     FF         139.7       5.7             0
   shift    SS        1537.8      23.9             0
   shift    TT        1884.0      16.4             0
   shift    FF        2063.4       8.8             0
   capture  SS        4387.8      23.9             0
   capture  TT        4734.0      16.4             0
   capture  FF        4913.4       5.7             0
   hold buffers 13216, delay cells 0: 1348.2 of 19687.9 um2 of standard cells, 6.85%
   timing_report: PASS

   domain    corner   pins memory  earliest    latest    skew
   clk_core  SS      17788     16     328.7     405.3    76.6
   clk_core  TT      17788     16     250.7     311.7    61.0
   clk_core  FF      17788     16     210.0     263.1    53.1
   clk_rx    SS       3652      0     213.3     290.8    77.5
   clk_tx    SS        296      0     143.4     160.7    17.3
   clk_ring  SS        182      0     118.0     125.4     7.4
   test clock order at FF: clk_tx 240.0 < clk_core 260.8 < clk_ring 288.0 < clk_rx 290.3 ps
   clock_report: FAIL clk_core insertion 405.3 ps at SS

   cell_mix: PASS SLVT 4.34%, utilization 53.41%, 129109 cells, 21902 flops
   scan_shift: PASS 24 chains, 21884 flops shifted intact
   xcheck: PASS no control output unknown in 473 checks after reset, 2 events out (RTL)
   check_floorplan: 7 passed, 0 failed

The "hold buffers" are the delay cells that the repairs put in, named by the repair, so the count of delay cells
of their own is 0. The clock report's insertion is measured from the port, so the core misses 350 ps by 55 ps at SS
and meets it at TT and FF. The tree stage's estimate was 369.9 ps in the trial; the routed tree with the repairs'
cells is later. Skew is met in every domain, within 3.4 ps of the limit for the core and 2.5 ps for rx at SS.

Sign-off
--------

``signoff run signoff/evb_slice.toml -D pnr=/var/cache/evb_pnr17b -j 8 --record --out build/signoff/run17`` judged
the final database of commit 158fd0e, from 02:40 UTC, with signoff/pending at commit 059cb32. The project's checks
and the hand-off views ran beside it. Worst slack from its timing reports, in ps:

.. code-block:: text

   mode     corner    setup     hold
   func     SS        +6.4     +30.2
   func     TT      +104.7     +18.4
   func     FF      +139.7      +5.7
   shift    SS     +1542.3     +23.9
   shift    TT     +1888.9     +16.4
   shift    FF     +2069.8      +5.7
   capture  SS     +4392.3     +23.9
   capture  TT     +4738.9     +16.4
   capture  FF     +4919.8      +5.7

These agree with the project's timing report to the tenth of a picosecond in func and within 5 ps in the test
modes. The worst func setup path at SS runs from the core lane reset synchronizer's second stage into
``g_lane[2].u_in_port.queue_low[52]``. Its clock path shows the mux that sets the insertion:

.. code-block:: text

     1   20.4980    0.0192    0.0205    0.0255 ^ clock_port_buffer_core23307/Y (BUFx16f_ASAP7_75t_SL)
     2   24.7313    0.1482    0.0838    0.1093 ^ u_clock_mux_core.cell_8/Y (AO21x2_ASAP7_75t_SL)
     1    2.4115    0.0180    0.0331    0.1423 ^ clkbuf_regs_0_/Y (BUFx16f_ASAP7_75t_SL)

The groups as they ended:

.. table::

   ===========================================  ==================================================================
   group                                        result on the final database of commit 158fd0e
   ===========================================  ==================================================================
   lock, size, structure, design, bench,        PASS, in the full run
   coverage, equiv, placement, gatesim,
   mutants, rtl, crossings, grid, power,
   electrical, parasitics, slack, corners,
   macros
   frozen, rebuilt, antenna                     N/A (nothing frozen or rebuilt, no antenna rules in the kit)
   ir, lvs                                      PASS in ``--only ir,lvs,grid,power`` on the same folder (drop
                                                2.21% VDD, 2.39% VSS, 116.1 mW), not yet reached in the full run
   drc                                          PASS in the run on the database before the supply fix, whose GDS
                                                has the same geometry; not yet reached in the full run
   clocks, sdc, constrained, exceptions,        not finished: the full run was timing the clock audits one mode
   routing, goals, record                       and corner at a time (shift at SS at 03:43 UTC) when this record
                                                was written
   ===========================================  ==================================================================

The full run had no verdict when the session's work was landed, so run 17 is not signed off, and the release run
(a clean checkout, an empty build folder and one ``make signoff``) is still to be made. runs/signoff.csv still holds
run 11's figures, because ``--record`` writes only at the end of a run. The clock insertion target, which signoff
does not measure, is missed (project's clock report, 405.3 ps at SS), and stays in signoff/pending with its three
attempts.
