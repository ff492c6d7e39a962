Run 12: routed ECO on run 11's layout
=====================================

.. image:: 12-final.png
   :width: 600

Run 12 is the routed ECO (flow/pnr/eco_test.tcl, eco.tcl and eco_route.tcl) on run 11's detailed-routing
database, run by hand with the committed scripts, one stage at a time, in a folder of its own:

.. code-block:: text

   PNR_DIR=FOLDER NUM_THREADS=4 openroad -exit flow/pnr/eco_test.tcl    (commit 7730aab, 03:49 UTC)
   PNR_DIR=FOLDER NUM_THREADS=6 openroad -exit flow/pnr/eco.tcl         (commit 17d9d00, 04:30 UTC)
   PNR_DIR=FOLDER NUM_THREADS=6 openroad -exit flow/pnr/eco_route.tcl   (commit a61ef95, 05:18 UTC)

where FOLDER held a copy of run 11's route.odb. ``make`` runs the same stages between detailed routing and fill,
but every stage's inputs include setup.tcl, which these commits changed, so a make in run 11's build folder would
rebuild every stage from the floorplan on.

Why
---

Run 11's sign-off (runs/11-staged-write-bus.rst) missed hold in shift and capture by up to 69.6 ps at FF on 611
endpoints, nearly all of them lane FIFO storage into the port entry registers, and clk_core setup by 144.6 ps at
SS. The tree stage balances the four test-mode insertions at the placement estimate. Measured again on the
extracted wires, at FF, they were:

.. code-block:: text

   routed test clock insertion at ff: clk_core 286.2 clk_rx 215.3 clk_tx 194.3 clk_ring 225.2 (ps)

so the core tree, which captures the lane FIFO words, was clocked 71 ps after the receive trees that launch them.

Test-mode stage
---------------

A first version repaired shift-mode hold with delay cells alone. It put 2,304 delay cells on the port entry
registers' D pins, which also end the core's path from the FIFO read pointer through the storage select, and func
setup there fell to -406 ps. That version was dropped. The stage now pads the clk_test branches so that the read
side of each FIFO crossing is clocked 25 ps before its write side (clk_tx, then clk_core, then clk_rx and
clk_ring), and repairs the rest with delay cells:

.. code-block:: text

   routed test clock insertion at ff: clk_core 286.2 clk_rx 311.7 clk_tx 261.6 clk_ring 311.8 (ps)
   shift mode after balancing:   worst hold -93.8 ps (ring registers fed from the register block, reset
                                 synchronizers), 777 endpoints under the 10 ps margin
   after repair:                 967 delay cells, worst hold +10.0 ps at the estimate for the new nets

Func stage
----------

On the same extraction, func setup at SS read -144.57 ps before repair, equal to sign-off's -144.6 ps. Slew repair
added 123 buffers on 163 nets, setup repair by sizing and Vt swaps resized 404 cells (392 Vt swaps), and func hold
needed 2 delay cells:

.. code-block:: text

   func mode after repair, new nets estimated: WNS -51.4 ps, TNS -5.9 ns, 473 endpoints
   SLVT 3.5% of 131,550 cells, hold cells 5.6% of cell area

Detailed route
--------------

The first func stage routed in its own session, with the timer, three corners and the extracted wires loaded, and
the kernel stopped it at 34.5 GB, 20% into the first iteration, beside the sign-off run of run 11. The route then got
a session of its own (commit 17d9d00). With the old wires kept, the router still assigned tracks to every net,
reported 2.3 million violations 40% into its first iteration (markers repeated on one net at the west edge) and was
stopped by the kernel at 32 GB. The stage now clears every signal wire and routes all nets from their guides, as
the detailed-routing stage does (commit a61ef95). On 6 threads that took 1 h 45 min, 26.8 GB at its peak, with
47,185, 6,505, 4,388, 71, 13, 13, 13 and 0 violations after its iterations (run 11's own route: 47,272 after the
first and 0 after the ninth). check_antennas found nothing.

On the re-extracted wires, the stage's own report (func constraints):

.. code-block:: text

   func mode, routed: WNS -125.1 ps, TNS -7.5 ns (clk_core, u_write_xbar.sram_wdata[822])
   worst hold -12.6 ps (g_lane[5].u_in_port.queued_count[8] scan input)
   28 pins over the 320 ps slew limit

The full reroute moved every wire, and the routed result is 74 ps worse than the repair's own estimate for its
changed nets (-51.4 ps). One scan path now misses func hold by 12.6 ps.


Fill, GDS and checks
--------------------

finish.tcl placed 891,561 fillers on the routed ECO database, the GDS was streamed (167 cells), and the project's
timing and clock checks ran on the result with parasitics extracted by the platform's rules. No ``signoff run``
was made on this layout in this session, so its slew, clock slew, IR and other groups are not measured, and the
hand-off views were not written.

.. code-block:: text

   Worst slack in ps on final.odb, parasitics extracted
   mode     corner     setup      hold  hold failing
   func     SS        -125.1      16.1             0
   func     TT         -15.7      -0.6             1
   func     FF          10.1     -13.4             1
   shift    SS        1376.4       7.8             0
   shift    TT        1804.3      -0.6             1
   shift    FF        2035.7     -13.4             1
   capture  SS        4226.4       7.8             0
   capture  TT        4654.3      -0.6             1
   capture  FF        4885.7     -13.4             1
   hold buffers 10900, delay cells 0: 1112.1 of 19849.8 um2 of standard cells, 5.60%
   timing_report: FAIL hold -0.6 ps in func at TT; hold -0.6 ps in shift at TT; hold -0.6 ps in capture at TT
   domain    corner   pins memory  earliest    latest    skew
   clk_core  SS      17788     16     338.0     437.9    99.9
   clk_rx    SS       3652      0     199.9     242.2    42.3
   clk_tx    SS        296      0     129.6     148.0    18.4
   clk_ring  SS        182      0     108.7     115.0     6.3
   test clock at FF: clk_core 301.6, clk_rx 329.0, clk_tx 275.6, clk_ring 326.7 (mean, ps)
   test clock insertions differ by 53.4 ps (target 20 ps)

The functional trees are as in run 11 (core 99.9 ps of skew and 437.9 ps of insertion at SS, against 100.9 and
438.5). The test-mode insertions are now ordered as the ECO intends, clk_tx 26.0 ps before clk_core and clk_rx and
clk_ring 27.4 and 25.1 ps after it, so they differ by 53.4 ps: over the 20 ps target of matched insertions, by
design. The clock check keeps failing on it, and the target stays open: ordering closed the crossings with 967
delay cells off the func paths, where matching within 20 ps on these routed trees would still leave the derate of
both trees (about 30 ps at FF) to delay cells on the port entry registers' D pins.

Against run 11's routed layout (same check):

.. table::

   ==============================  ==========================  ==========================
   figure                          run 11                      run 12
   ==============================  ==========================  ==========================
   clk_core setup at SS            -144.6 ps, 1,098 endpoints  -125.1 ps, 529 endpoints
   clk_core setup TNS at SS        -32.1 ns                    -7.5 ns
   setup at TT                     -10.2 ps, 2 endpoints       -15.7 ps, 2 endpoints
   hold in shift and capture, FF   -69.6 ps, 877 endpoints     -13.4 ps, 1 endpoint
   hold in func, FF                -2.1 ps, 9 endpoints        -13.4 ps, 1 endpoint
   hold cells of cell area         5.13%                       5.60%
   ==============================  ==========================  ==========================

Ordering the test-mode trees on the routed wires closed the crossings that run 11 missed in shift and capture:
every mode now fails hold at one endpoint, the same one, a scan input in lane 5's port
(``g_lane[5].u_in_port.queued_count[8]``). The setup repair by sizing and Vt swaps gained 19.5 ps at SS and cut the failing endpoints by half; the
write bus into the banks is still the worst path. What is left for the next run: a routed ECO that reroutes only the
changed nets (the router here rerouted every net, which costs the gain that the repair saw at its estimate),
the core tree's skew and insertion, and the write and read buses' single cycle across the bank row.
