Run 03: placement after the first timing fixes
==============================================

The RTL of commit e0c5959 (descriptor-store compare on eight bits, release walker pick registered, FIFO word bounds
in the SDC) was synthesized (97,831 cells) and placed with the same flow as run 02, timing- and routability-driven,
on 8 threads. Global placement took about 25 minutes.

.. image:: 03-place.png
   :width: 600

The input ports (teal) no longer stay in the west strip: they spread along the south band and under the north band,
pulled east by the tracker, the descriptor store and the retire broadcast. The router's estimate has one GCell over
by one track.

.. code-block:: text

   [INFO GPL-0019] Utilization:                    51.410 %
   tns max -1062415.88
   wns max -424.70
   g_lane[3].u_in_port.write_event[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  833.29 1257.98 -424.70 (VIOLATED)

.. table::

   ============================  ==============  ==============
   figure                        run 02          run 03
   ============================  ==============  ==============
   clk_core WNS                  -317.5 ps       -424.7 ps
   clk_core TNS                  -871,651 ps     -1,062,416 ps
   descriptor acknowledge loop   -317.5 ps       -288.9 ps
   release walker                -301.3 ps       met (not in the worst 400)
   lane FIFO words               -135.6 ps       met (1,600 ps bound)
   clk_rx, clk_tx WNS            +949.7, +365.5  +936.5, +335.0
   GCells over capacity          4, by one       1, by one
   ============================  ==============  ==============

Cause
-----

The two fixes worked where they were aimed: the page manager and the lane FIFO words left the failing list, and the
acknowledge loop gained about 30 ps. Every one of the 400 worst clk_core endpoints is now inside the input ports. The
worst path starts at the retire broadcast (a register that synthesis shares between the scheduler's retire fields and
an assembler's event fields, placed at the east end), crosses the die to a west port and runs through about 30
levels of logic: the release arithmetic, the outstanding count and the increment of the port's write event. The
other failing endpoints of the port (write queue, judged fragment, window check, descriptor slot) sit between 270 and
315 ps.

Fix, next
---------

The input port needs three register stages that it does not have: the retire broadcast registered at each port (a
retire may act a cycle later without any effect at the pins), the lane FIFO entry registered before it is decoded,
and the window check's 32-bit subtraction registered before the compare against ``SLOTS``. The last two add one
core cycle each to the latency (19.7 ns measured against the 32 ns bound). The bench has to pass again after each.

Not checked in this run: clock trees, routing and sign-off timing.
