Run 02: first placement on the designed floorplan
=================================================

The 48-slot netlist of run 01 went through floorplan, scan flop swap, power grid and timing- and routability-driven
global placement, then repair_design, detailed placement and chain stitching, on 4 threads. Global placement took
47 minutes, most of it in routability iterations.

.. image:: 02-place.png
   :width: 600

The banks form one row of four mirrored pairs across the middle, the descriptor memories sit at the east end of the
south band, the lanes and input ports fill the west, and the assemblers and links the east. Colours are units
(blue receive lanes and FIFOs, teal input ports, red crossbar and bank channels, green tracker, pages and
descriptors, yellow assemblers and links, grey ring and registers).

.. code-block:: text

   [INFO GPL-0019] Utilization:                    50.848 %
   [INFO RSZ-0038] Inserted 6454 buffers in 1028 nets.
   Result cells 107431 slvt 4339 flops 17433 latches 0 macros 12 taps 9393 placed_area 28194.691
   tns max -871664.38
   wns max -317.50
   [WARNING GRT-0115] Global routing finished with congestion.
   worst slack max -519.09                       (after the global-route estimate)

The congestion map below is drawn by flow/pnr/congestion_image.py from the global router's segments on place.odb
(M2 to M7, the placement stage's 25% layer adjustment). Each 4 um tile shows the larger of its horizontal and
vertical wire length as a share of its track length. The memories' blockage of M1 to M4 is not subtracted, so tiles
over the banks read low. The busiest tiles (78%) are in the north write band and at the mouths of the bank channels,
where the router's own report also has its four overflowed GCells.

.. image:: 02-congestion.png
   :width: 600

Results
-------

.. table::

   ========================  ===================  ==========================================
   figure                    value                note
   ========================  ===================  ==========================================
   placed cells              107,431              taps and end caps 9,393 of them
   utilization               50.5%                cells, taps and macros over the core
   SLVT share                4.0%                 limit 32%
   scan chains               24                   5 x 728 rx, 17 x 782 or 783 core, 292 tx, 177 ring
   scan flush                pass                 every chain, 17,415 flops
   congestion                4 GCells over by 1   bank channel mouths and the north band
   clk_core WNS              -317.5 ps            goal for this stage: no worse than -44 ps
   clk_rx WNS                +949.7 ps
   clk_tx WNS                +365.5 ps
   clk_ring WNS              +4,569.9 ps
   hold at TT                -9.0 ps func         before any hold repair
   ========================  ===================  ==========================================

Cause
-----

Of 5,778 failing clk_core endpoints the worst were:

* The descriptor acknowledge loop (-317.5 ps). A port's request register feeds a full 32-bit subtraction against the
  head event in the descriptor store (the landing recheck), then the memory arbitration, and the acknowledge comes
  back across the die into the port's state in the same cycle.
* The page manager's release walker (-301.3 ps): round-robin pick, 8:1 select of the port's oldest page, 64:1 read of
  the link table and the target compare, 28 levels in one cycle.
* The input port's window check (-278 ps): a 32-bit ripple subtraction of the tail event and a compare against
  SLOTS, then the judge state.
* Lane FIFO words into the input ports (-135.6 ps against the 888.9 ps crossing bound).

Fix
---

Committed in e0c5959, not yet placed:

* The landing recheck compares the low eight bits of the event numbers. A request passed its port's window check a
  few cycles before, so its event is less than 2 x SLOTS from the head. An assertion checks that distance in every
  bench run.
* The release walker registers its pick and acts in the next cycle, freeing one page every other cycle. Pages are
  used at about one in 20 core cycles at full load.
* FIFO words are bounded by 90% of two destination periods (1,600 ps into clk_core, 2,300 ps into clk_tx), because a
  word is read only after its pointer has passed both synchronizer flops. The pointers keep the 888.9 ps bound.

Still open: the window check and the write-grant loop in the input port need another register stage, which adds a
core cycle to the latency (19.7 ns measured against 32 ns). This is the next RTL change.

The placed database did not come from one clean ``make place``. The first legalization left 1,878 end caps outside
legal rows because of hard blockages in the gaps between bank pairs, so the floorplan now uses soft blockages and
placement was resumed from the saved global placement with the blockages made soft. The fixed floorplan has since
run cleanly in run 03 and in CI.

Not checked in this run: clock trees, routing, sign-off timing with extracted parasitics, and IR drop. The placement
stage's drop estimate is not meaningful yet: it stopped with PSM-0029 on a macro instance name here, and in later
runs OpenSTA's vectorless activity (385 mW, running away through the CRC logic) replaced the intended per-instance
powers and read 44% to 58% of drop.
