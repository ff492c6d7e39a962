Run 08: make signoff from a clean checkout
==========================================

One ``make signoff NUM_THREADS=12`` ran in a fresh clone of commit aad0030, with an empty build folder, meant to go from
synthesis to the GDS, the hand-off views, ``signoff run`` and the project's checks. The RTL is that of commit 9370ac6
(run 07). Against run 06, the flow maps unpacked arrays to one register a word ahead of synthesis, repairs slew and
capacitance after the tree and at global route, and repairs shift-mode hold in a stage of its own (test_hold) before
global routing.

Stages
------

.. table::

   ==================  ============  ============  ==========  ============================================
   stage               clk_core WNS  clk_core TNS  hold        notes
   ==================  ============  ============  ==========  ============================================
   synthesis           n/a           n/a           n/a         102,209 cells, 19,934 flops, 4 minutes
   placement           -256.4 ps     -37.8 ns      -16.0 ps    ideal clocks, 118,602 instances, 52.0%
   clock trees         -91.3 ps      -28.8 ns      +13.7 ps    62 slew buffers, 1,642 cells to faster Vt,
                                                               4,840 delay cells
   test_hold           n/a           n/a           -141.8 ps   shift constraints, before repair (shift
                                                               setup +1,728 ps)
   after repair        n/a           n/a           +14.5 ps    503 delay cells (shift setup +1,518 ps)
   global route        -427.3 ps     not logged    -112.9 ps   global-route estimate, before repair
   after repair        -270.7 ps     -80.9 ns      -5.8 ps     343 slew buffers, 1,129 resized,
                                                               375 delay cells, 0 overflow
   ==================  ============  ============  ==========  ============================================

Stage times on 12 threads: synthesis 4 minutes, floorplan to power grid 10, placement 40, clock trees 23,
test_hold 5, global route 44.

The test_hold stage reads the tree stage's database with the shift constraints. Its 503 delay cells sit on the scan
inputs, the reset ports and the scan enable, which func mode does not time or holds by case analysis.

At global route, after repair, the worst clk_core endpoints are on the write bus into the banks
(``u_write_xbar.sram_wdata``), where the estimate gives one net a slew of 675 ps against the 320 ps limit. The
repair's own estimate of the same path was -142.6 ps before legalization and the incremental route, and 41 pins were
left over the slew limit, most of them clock pins of the input ports and the tracker.

.. image:: 08-congestion.png
   :width: 600

Detailed routing took 1 h 09 min on 12 threads (25.6 GB at its peak) and ended with no violation. The fill stage
placed 845,386 filler cells, the GDS was streamed (245 MB) and the hand-off views were written at SS, TT and FF.
``signoff run`` had started on the routed database when the machine was shut down; the build folder was lost with
it, so this run has no sign-off result, no project check result and no layout picture of the routed design. Its
figures above are from the make log as the stages printed them. Run 10 repeats the whole ``make signoff`` from a
clean clone at commit be09eaf.
