Run 07: registered acknowledge and split window compares
=========================================================

This change follows run 06's timing, after the RTL was frozen for that pass. At global route, 3,492 of run 06's
4,974 failing clk_core endpoints were in the input ports (the window compares and the judgement state behind the
descriptor acknowledge), 484 in the page manager and 126 in the assemblers. Commit 9370ac6 answers each port from a
register in the descriptor store, offers the assemblers to the scheduler from a register, gives each window compare
its own subtractor, steps the head and mark event numbers from a registered upper part, and registers the page
manager's walk page. The uncontended latency is unchanged, but a port now judges a fragment every three cycles and
marks one missing event every two. The RTL synthesized to 102,258 cells with 19,934 flops, and was placed on 4
threads with the placement flow of commit d9035ea. Only placement was run.

.. image:: 07-place.png
   :width: 600

.. code-block:: text

   [INFO GPL-0006] Number of instances:            118651
   [INFO GPL-0019] Utilization:                    52.008 %
   tns max -10601.03
   wns max -159.71
   g_lane[6].u_in_port.window_beyond$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.32  998.04 -159.71 (VIOLATED)
   g_lane[3].u_in_port.window_beyond$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  831.38  979.76 -148.38 (VIOLATED)
   g_lane[0].u_in_port.expected_start$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.74  958.12 -124.39 (VIOLATED)

.. table::

   ====================  ================  ================
   figure                run 06 placed     run 07 placed
   ====================  ================  ================
   synthesized cells     97,809            102,258
   flops                 19,392            19,934
   clk_core WNS          -238.7 ps         -159.7 ps
   clk_core TNS          -228.6 ns         -10.6 ns
   failing endpoints     3,083             425
   clk_rx WNS            +960.6 ps         +980 ps
   clk_tx WNS            +366.8 ps         +377 ps
   longest scan chain    898 flops         910 flops
   ====================  ================  ================

.. image:: 07-congestion.png
   :width: 600

The router's estimate at placement has 9 GCells over by one track (M2 and M6). The bench passes unchanged (199.94
Gb/s, 20.96 ns), coverage passes, and mutants catch 27 of 30 and 14 of 20.

Cause and next step
-------------------

The paths left are the 32-bit window compares (window_beyond, event_duplicate, event_late, expected_start), which
ABC maps as carry chains of about 27 gates even from a register, then the write crossbar's bank enables and
addresses, and the tracker's tail event. A two-cycle compare, with the upper half registered a cycle ahead, would add
about 0.9 ns of latency against 3.7 ns of margin. The Murphi pipeline model still assumes that a port sees its
acknowledge in the cycle of acceptance, and was not rerun on this change.
