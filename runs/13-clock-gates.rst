Run 13: clock gates, through placement
======================================

Commit 6a70751 adds the ``clock_gate`` wrapper (the kit's ICGx1 with ``scan_enable`` on its test pin) and 60 gates:
one on each lane and link FIFO entry, one on each lane's port counters and one on each event counter
(specification, section "Clock gates"). The plan lists the wrapper and the requirements put clock gates behind
wrappers; the design had none. ``make place NUM_THREADS=12`` ran synthesis, floorplan, scan swap, power grid and
placement with chain stitching at that commit in the working build folder. No clock tree, routing or sign-off ran
on this RTL, so nothing of it is signed off. Run 11's placement was rebuilt first at commit db2d031 (the RTL before
the gates) with ``make place NUM_THREADS=8`` and repeated run 11's placed figures exactly (-76.61 ps, -22.2 ns), so
the two columns below differ by the gates alone (and the thread count of placement).

.. image:: 13-place.png
   :width: 600

.. table::

   ====================================  ==========================  ==========================
   figure                                before the gates (db2d031)  with the gates (6a70751)
   ====================================  ==========================  ==========================
   synthesized cells                     108,678                     101,665 (60 ICGx1)
   synthesized area (macros included)    27,429 um2                  26,741 um2
   flops                                 21,902                      21,902 (5,600 gated)
   scan flops on 24 chains               21,884                      21,884
   placed instances                      128,451                     120,675
   global placement utilization          not recorded                51.8%
   clk_core WNS, SS, ideal clocks        -76.6 ps                    -79.6 ps
   clk_core TNS                          -22.2 ns                    -2.04 ns
   clk_rx, clk_tx, clk_ring WNS          met                         met (+982, +356, +4,379 ps)
   hold, ideal clocks                    -16.3 ps                    -16.3 ps
   congestion estimate overflow          1                           34 (M6 24, M4 6, M2 4)
   ====================================  ==========================  ==========================

Figures from build/pnr/place.log of each run and from synthesis's stat report.

.. code-block:: text

   u_desc_store.g_mem[0].write_slot[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  819.98  899.54  -79.56 (VIOLATED)
   g_lane[6].u_in_port.request_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  825.00  898.71  -73.71 (VIOLATED)
   u_desc_store.g_mem[0].write_slot[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  820.35  891.92  -71.58 (VIOLATED)
   g_lane[1].u_in_port.judged_following[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  833.66  900.31  -66.66 (VIOLATED)

The gates take the hold multiplexers off 5,600 flops, which is most of the 7,013 cells that synthesis lost. The
worst placed slack moved by 3 ps and the total fell by a factor of ten; the placed target of -44 ps stays missed.
The placement stage repairs only slew and capacitance. On run 11's placement (the rebuild at db2d031), the tree
stage's setup repair with ideal clocks (repair_timing, 250 moves at most, no buffer removal), run in a scratch
session followed by detailed placement, took clk_core from -76.6 ps to -0.5 ps: 277 cells resized (272 Vt swaps, 5
up), 8 buffers, SLVT 1.8% of 118,453 cells. The worst path there had started at a port's request register, a
weak scan flop (SDFHx1, 164.6 ps into 22.5 fF of wire to the write crossbar). That repair is not in the placement
stage yet, and it was not tried on this run's placement.

The congestion estimate of the placement stage skips only nets of over 1,000 pins, so the 60 gated clock nets (66
to 160 pins each, before their trees) are routed as plain nets in it; this is the likely cause of the new overflow,
which the estimate had not shown before. It was not traced further. The map shows no tile over 100% (worst 86%):

.. image:: 13-congestion.png
   :width: 600

The bench passes on this RTL (signoff's lock, design, bench, coverage and mutants groups, 5 of 5 passing): 199.94
Gb/s, 20.96 ns, mutants 26 of 30 over all modules and 17 of 20 in control logic. One new survivor is in the gates:
the clock inverted at the clock pin of the dispatched-event counter's gate, which moves the counter's update by
half a cycle; the ring reads the counter through its synchronizers, and no bench run reads it in that half cycle.
The four-state check passes on the RTL (473 checks) and still fails on its bad case.

CI's later steps ran on this placement (full placement, not CI's quick one): ``signoff run --early`` on
build/pnr/place.odb passed lock, placement, constrained (26 of 26), exceptions and sdc (137,260 timed endpoints), and
the floorplan check passed its 7 items (24 chains: 18 clk_core, 4 clk_rx, 1 clk_tx, 1 clk_ring). CI itself was not
run at this commit before the record was written.
