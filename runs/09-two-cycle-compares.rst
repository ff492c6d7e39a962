Run 09: two-cycle window compares
=================================

This change follows run 07's placed timing report, whose worst clk_core endpoints were the input ports' 32-bit
window compares. Commit be09eaf splits each compare over two core cycles (borrow of the lower halves and the upper
difference in the first, the borrow applied in the second), compares an empty header straight from the entry
register, and moves the expected event on when a fragment passes its check. The RTL synthesized to 107,332 cells
with 20,470 flops (102,209 and 19,934 before), and was placed on 3 threads with the flow of commit aad0030. Only
placement was run.

.. image:: 09-place.png
   :width: 600

.. code-block:: text

   [INFO GPL-0006] Number of instances:            123795
   [INFO GPL-0019] Utilization:                    52.591 %
   tns max -5918.62
   wns max -170.06
   g_lane[6].u_in_port.entry[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  833.29 1003.34 -170.06 (VIOLATED)
   g_lane[6].u_in_port.entry[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  833.27 1000.80 -167.53 (VIOLATED)
   g_lane[6].u_in_port.entry[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  833.27  994.56 -161.29 (VIOLATED)
   u_write_xbar.sram_wdata[791]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.44  919.80  -86.36 (VIOLATED)

.. table::

   ====================  ================  ================  ================
   figure                run 07 placed     run 08 placed     run 09 placed
   ====================  ================  ================  ================
   RTL                   9370ac6           9370ac6           be09eaf
   synthesized cells     102,258           102,209           107,332
   flops                 19,934            19,934            20,470
   threads               4                 12                3
   clk_core WNS          -159.7 ps         -256.4 ps         -170.1 ps
   clk_core TNS          -10.6 ns          -37.8 ns          -5.9 ns
   longest scan chain    910 flops         910 flops         910 flops
   ====================  ================  ================  ================

Run 08 placed the same RTL as run 07 with the arrays mapped ahead of synthesis and on 12 threads, and its worst
paths were again the window compares (expected_start -256.4 ps in lane 0), so the spread between runs 07 and 08
comes from placement. No window compare is among the failing endpoints of run 09.

.. image:: 09-congestion.png
   :width: 600

The router's estimate at placement has 4 GCells over by one track. The bench passes (199.94 Gb/s, 20.96 ns),
coverage passes, and mutants catch 27 of 30 and 15 of 20.

Cause and next step
-------------------

The worst path now starts at the lane reset synchronizer (u_reset_sync_core_lane) and runs through the lane FIFO's
read logic and three placement buffers into the entry register's data, where a NAND2x1 drives 17 fF with a 247 ps
slew (static timing on the placed database, parasitics from placement). The reset reaches the entry register's
data through the read select, which is the next RTL change to consider. The tree stage's design repair was not run
on this placement. Nothing in this run tests the hand-over wait that the split added (a fragment is handed to the
check step only once its compares describe it): with the wait removed, all twelve bench runs still pass. The Murphi
pipeline model was not updated for the split.
