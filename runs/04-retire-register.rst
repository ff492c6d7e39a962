Run 04: retire broadcast registered at the ports
================================================

Run 03's worst path started at the retire fields at the east end and crossed the die into an input port's release
arithmetic. Commit 94d950e registers the broadcast at each port. The bench passes unchanged (199.94 Gb/s,
19.68 ns). The netlist (97,284 cells) was placed with the same flow as run 03, on 8 threads.

.. code-block:: text

   [INFO GPL-0019] Utilization:                    51.249 %
   tns max -851200.06
   wns max -347.80
   g_lane[2].u_in_port.fragment_beats[9]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  829.21 1177.00 -347.80 (VIOLATED)
   g_lane[1].u_in_port.done_page[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  834.17 1169.66 -335.48 (VIOLATED)
   g_lane[1].u_in_port.current_page[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  829.17 1177.00 -331.75 (VIOLATED)

.. table::

   ====================  ================  ================
   figure                run 03            run 04
   ====================  ================  ================
   clk_core WNS          -424.7 ps         -347.8 ps
   clk_core TNS          -1,062,416 ps     -851,200 ps
   clk_rx WNS            +936.5 ps         +961.2 ps
   clk_tx WNS            +335.0 ps         +392.7 ps
   clk_ring WNS          +4,555.4 ps       +4,548.5 ps
   ====================  ================  ================

Cause and next step
-------------------

The retire path left the top of the list, and the worst endpoints are now the port's page position and fragment
beat count (current page, done page, fragment beats), which are loaded from the lane FIFO entry in the cycle it is
popped. Registering the lane FIFO entry before it is decoded is the next change, then the window check's
subtraction. Both add a core cycle to the latency.

Not run on this database: the layout picture, the congestion map, hold, clock trees and routing.
