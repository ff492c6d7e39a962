Run 01: first synthesis and the slot count
==========================================

The whole slice was synthesized with flow/synth.tcl at the slow corner (LVT flops, LVT, RVT and SLVT logic, no
adder map, no ABC buffers) as soon as every unit existed.

.. code-block:: text

   91825 2.48E+04 cells                        (SLOTS = 64)
   17318 5.05E+03   DFFHQNx1_ASAP7_75t_L
       8  1.1E+04   fakeram_256x128
       4  917.296   fakeregfile_64x64

Cause
-----

The plan expected about 52,000 synthesized cells and 18,500 flops. The flop count was close (17,348), but the logic
around them was about twice the estimate. A per-module count with generic gates put the write crossbar at about
19,000 cells (8 banks x 136 bits x an 8:1 select, with the arbiters), the page manager at 6,800 (four 64-entry read
ports of the link table), the register block at 7,400 (80 counters) and each lane (receive lane, FIFO and input port)
at about 7,100. ASAP7 has no enable flop, so every register with an enable adds a mux.

Decision
--------

The plan sets SLOTS between 48 and 64 to come nearest 50,000 placed instances. At 64 slots the count was already far
above that, so SLOTS is 48, the smallest accepted value. The tracker is a small part of the design, so this moved the
count by only about 1,500 cells. The remaining excess is not padded or cut. The specification states the size that
was reached, and the locked size bar is kept: synthesis may reach 1.5 times the locked 100,000 cells.

.. table::

   ========================  =============  =============  =============
   figure                    64 slots       48 slots       48 slots
   ========================  =============  =============  =============
   RTL                       2221920        2221920        85657ad
   cells                     91,825         96,210         97,676
   flops                     17,348         17,755         not counted
   clk_core flops            13,229         13,636         not counted
   clk_rx flops              3,644          3,644          not counted
   clk_tx flops              294            294            not counted
   clk_ring flops            181            181            not counted
   ========================  =============  =============  =============

The 48-slot run at 2221920 includes later fixes of the units (the assemblers' beat queues, for example), which is why
its count is higher than at 64 slots. The timing report of the synthesized netlist (ideal clocks, nothing buffered)
was read only to find long paths. Its worst func slack (-5.58 ns) came from the unbuffered core reset net with 3,375
loads, which placement buffers.
