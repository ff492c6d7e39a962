Run 18: the release run of commit 76edb68
==========================================

Run 18 is the release run: a clean clone of commit 76edb68, an empty build folder, one ``make signoff
NUM_THREADS=12 SIGNOFF_JOBS=8`` (every stage, the ECOs, the hand-off views, ``signoff run signoff/evb_slice.toml
--record``, the project's checks and the floorplan check), and ``signoff run signoff/evb_slice.toml --release -j 6
--out build/signoff/release`` on the same build, started 15 minutes after the views were written so that its record
check reads the figures that the first run records. The RTL and flow are those of run 17 (commit 9b5f1cb for the
RTL, the flow of commit 158fd0e and the finish-stage and record changes after it). Every figure that includes a
memory rests on the memories' typical-only views and is an estimate.

The outcome: signoff's ``--record`` run ended SIGNOFF PASS at 10:34 UTC (28 checks passed; frozen, antenna, rebuilt, levels, faults not applicable; record written, not compared), and the ``--release`` run ended SIGNOFF PASS at 10:51 UTC (29 passed, its record check comparing 20 figures with the ones just written). The lock check compared the locked limits and passed. ``make signoff`` ended with ``make signoff: FAIL checks``: the project's timing report, cell mix, scan shift (24 chains, 21,884 flops intact), four-state check and floorplan check (7 of 7) passed, and the clock report failed on one target, clk_core insertion 405.3 ps at SS against 350 ps. The release run was held for 7 minutes (10:27 to 10:34 UTC) before its last checks, by suspending its process, so that its record check read the figures of this build rather than run 11's; nothing else was changed.

Clock insertion trials
----------------------

Two more trees were built in trial sessions on run 17's placement before the release run, to remove the clock mux's
drive of the long wire to the tree's root, which run 17 left as the cause of the core's late insertion, and one more
on the release run's own tree database while the release run went on. None of them is in the flow. Each was measured
by the project's clock report on the placement estimate at SS (latest pin from the port, earliest to latest):

.. table::

   ==========================================  ==================  ==================  ==============
   trial                                       clk_core            clk_rx              clk_tx
   ==========================================  ==================  ==================  ==============
   A: the flow (run 17's trial)                318.4 to 369.9      242.4 to 321.7      158.8 to 172.3
   D: a BUFx24 root buffer behind each mux     345.5 to 395.0      284.2 to 363.6      238.4 to 251.9
   E: A, with the four long-wire clock         320.4 to 371.8      not measured        not measured
   buffers of repair_clock_nets at BUFx16f
   release run's tree database (cts_tree)      322.3 to 402.7      229.2 to 311.0      153.8 to 191.4
   F: that database, the clock gates' tree     297.0 to 387.2      unchanged           unchanged
   root moved beside the core mux and its
   long-wire buffer removed
   ==========================================  ==================  ==================  ==============

Run 17's trial C had put a buffer beside each mux, and the tree builder skipped every net that a buffer drives
(CTS-0105). The tree builder's source shows the rule: it skips a net if any cell on it has a master that is in its
buffer list or is its root buffer. Trial D therefore used BUFx24_ASAP7_75t_SL, which is in neither, as the root
driver beside each mux. The tree builder accepted it, but every domain came out 25 to 80 ps later than A: the
builder still places its own root buffers near the centre of the sinks and adds its levels below the new driver, so
the driver adds a stage without shortening the wire. Trial E kept A and sized up the four buffers that
repair_clock_nets puts on long clock wires; the core's latest pin moved by 1.9 ps, within the noise of placement.

The clock path at SS to a late gated flop of the core, ``g_link[1].u_link_fifo.storage[250]``, on the release run's
tree database, before and after trial F (OpenSTA, placement estimate, clock wires on M5, no derates):

.. code-block:: text

   stage                                   cts_tree   F      (delay in ps)
   clock_port_buffer_core (BUFx16f)        20.5       20.5
   u_clock_mux_core.cell_8 (AO21x2)        71.5       43.5   slew 118.6 and 39.2 ps
   wire23505 (BUFx6f, repair_clock_nets)   49.2       removed
   clkbuf_0_core_clock (BUFx16f)           36.2       26.5   at (308.7, 112.3) um, in F at (165.1, 88.6)
   clkbuf_1_0__f_core_clock                24.0       93.8   in F behind 145 um of wire from the root
   clkbuf_leaf_6_core_clock                36.8       38.4
   wire23506 (BUFx6f, repair_clock_nets)   40.9       40.9
   ICG of the link FIFO's entry 1          40.1       40.1
   three levels below the gate             78.4       78.4
   clock pin                               402.7      387.2

The mux sits at (165.9, 88.8) um beside ``clkbuf_regs_0_``, the root of the ungated registers' tree, while the tree
builder roots the 60 clock gates' tree near their centre, in the east by the link FIFOs, 145 um away, and feeds it
over that wire from the mux. Moving the root to the mux takes 28 ps off the mux, but the wire then costs the next
level 70 ps, so the latest pin gains 15.5 ps and the earliest, on the ungated tree, 25.3 ps: skew rises to 90.2 ps,
over the 80 ps limit. A second long wire, from a leaf buffer to the clock gate (``wire23506``), and the gate
itself add 81 ps above the three levels of the gated tree. The insertion is spent on distance: the core's sinks
span the 351 um die from a mux at its centre, and the clock gates sit two levels down a tree built for the
registers. The next attempt would give the clock gates a trunk of their own from the mux, with repeaters sized for
the 145 um run and the gates placed beside the trunk's taps, and balance the ungated tree against it. That was not
tried.

Stages
------

The flow ran from 05:42 UTC and streamed the GDS at 08:30 UTC, 2 hours 47 minutes at 12 threads, with CI's run
(3 threads) beside it for its first 51 minutes. Every stage gave the same figures as run 17, whose record gives each
stage's paths and causes; the layout picture and the congestion maps are byte for byte those of run 17.

.. image:: 18-final.png
   :width: 600

.. code-block:: text

   stage       figure                                                  run 18             run 17
   place       placement estimate after repair, WNS / TNS (ps)         -1.63 / -10.80     -1.63 / -10.80
   place       congestion estimate, overflow                           0                  0
   cts         tree stage after repair, worst setup / hold (ps)        0.00 / -2.82       0.00 / -2.82
   test_hold   shift hold before / after repair (ps)                   -83.70 / +13.93    not recorded
   grt         before repair, setup / hold (ps)                        -28.81 / -18.24    -28.8 / -18.2
   grt         after repair, setup / hold (ps)                         +8.86 / +2.02      +8.86 / +2.02
   route       violations by iteration                                 43,537 ... 0       43,537 ... 0
   eco_test    test-mode insertions at FF, after padding (ps)          tx 228.9, core     the same
                                                                       248.6, rx 274.2,
                                                                       ring 275.5
   eco         before repair, func setup (ps)                          -30.71             -30.710
   eco         after repair, setup / hold (ps)                         +10.16 / +10.03    +10.155 / +10.0
   eco_route   violations by iteration                                 44,363 ... 0       44,363 ... 0
   eco_route   on its own extraction, setup / hold (ps)                +6.37 / +3.86      +6.37 / +3.86
   finish      cells (SLVT share, hold cells)                          129,279 (4.3%,     the same
                                                                       6.8%)

.. image:: 18-congestion.png
   :width: 400

The placement stage's congestion estimate (above) peaks at 76% of a tile's capacity, and the global route (below)
at 74%; neither has a tile over 100%.

.. image:: 18-grt-congestion.png
   :width: 400

Hand-off views
--------------

``make views`` wrote the views from 08:30 to 08:46 UTC, one session a corner for the timing models and the SPEF, and
read each one back. From build/views/readback.txt:

.. code-block:: text

   - GDS evb_slice.gds: KLayout reads top cell evb_slice of 350.946 x 177.930 um, 43 layers, 169 cells
   - LEF evb_slice.lef: OpenROAD reads macro evb_slice of class BLOCK, 350.946 x 177.93 um, 893 signal pins on
     their edges (800 on M4, 93 on M5), 56 supply pins on M9 at the 56 bump sites of signoff/evb_slice.toml,
     obstructions by layer: M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 1, M9 120
   - Liberty evb_slice_func_SS.lib: ... mean clock arrival (clk_core 345.1, clk_rx 231.9, clk_tx 138.4,
     clk_ring 108.9 ps), worst setup/hold slack in ps: ... tx_data 515.9/105.9 ... tx_ready 247.9/122.2
   - Liberty evb_slice_func_FF.lib: ... mean clock arrival (clk_core 223.5, clk_rx 157.3, clk_tx 95.5,
     clk_ring 74.4 ps), worst setup/hold slack in ps: ... tx_data 617.8/47.9 ... tx_ready 461.1/56.8
   - netlist evb_slice.v: OpenSTA links it on the SS Liberty, 129291 instances, 130471 nets, 893 ports
   - SPEF evb_slice_SS.spef: OpenSTA annotates every driver with loads, 750 drivers without loads have no wire
   - netlist evb_slice_pg.v: Yosys reads 986026 instances (847081 filler, 9654 tapcell) and 895 port bits
   - SDC evb_slice_func.sdc: OpenSTA reads it on evb_slice.v without a warning or error, 5 clocks,
     40 exceptions, each under its reason
   - scan evb_slice_scan.def: OpenROAD reads 24 chains on evb_slice.v, the same as evb_slice_scan_chains.csv,
     21884 flops, the longest chain 987

The fast model's clock arrivals and hold slacks are the fast corner's own (clk_core 223.5 ps against 345.1 at SS),
so the models were not written with several corners loaded. The shift and capture models were not written
(``VIEWS_LIB_MODES`` is func by default). Checksums, from build/views/views.sha256:

.. code-block:: text

   2f7b61d41d438efda078da21e0d60a69e86069ecf5ba8f457abaaa78ba2f4e55  evb_slice.gds
   ce144160c664d76861fc75c1c21e6ae48053134aad4949ae3d9cf2f85775950a  evb_slice.lef
   090aa8bad97f552667ee49829cd4e6ada33f529b49a27105b13b5a6378fa40b1  evb_slice.v
   17f094440f656ba6f895e9f6c9169ba59dbff51e684a22c5e264330d10fdf683  evb_slice_pg.v
   c649c2a588dd1135fcdd4b0ec76189bcbe3da179bd239d2959cd6b25ecb51633  evb_slice_func_SS.lib
   d662488d4994ab11b3e9199ac030f4b8c605851f4f685dbbb73ce2e3e2525f13  evb_slice_func_TT.lib
   766c3830df4cb0013c9a16ad8652ec0b2dfca452e8298c2f5bbfc0d97032e2bb  evb_slice_func_FF.lib
   5c627b43c2a8d0bdf8e59113a2f76da65346093bcbab2417299dfed635b4430e  evb_slice_SS.spef
   0d37450d322c28cc53d2be1c3229ab9c66e8e2706a89fcacec4f064c92077962  evb_slice_TT.spef
   3b31380e981714e98560b982d0305c75f80ef2ed4d798bfb9acc155095695e0b  evb_slice_FF.spef
   0e7aaf052652839ab079e99e2a45d275456d567f32b06f9617ad57a06bee6e7d  evb_slice_func.sdc
   9ba3f806f4b70931ec3bbdf739f15d049c73b8dee2437c0d4d58f0e1cbbeea19  evb_slice_shift.sdc
   e4022b41e32260c09009aa99412442c930cd7adbe937d7c1ddacc4757c46be7c  evb_slice_capture.sdc
   ab1cf53fb1d30eca9651b1aa6c6b17fc34753b3d3dcc5210695e2cd7dbbe0caf  evb_slice_scan.def
   36f325d9b9bd133397fc7c8e3c56d96d82d252f27c08f33a2c83a168a97a2a6d  evb_slice_scan_chains.csv

The three SPEF files differ only in the time stamp of their headers (the kit has one set of extraction rules), so
their checksums differ.

Sign-off
--------

From the release run's report (build/signoff/release), the last lines:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=62444 core_area_um2=60178 cell_area_um2=19688 wire_length_um=1.4006e+06
   power_mw=116.07 period_ns=0.8889 setup_slack_ns=0.006373 hold_slack_ns=0.005653 ...
   SIGNOFF PASS evb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ir group read 2.2061% (15.4 mV) on VDD and 2.3927% (16.7 mV) on VSS, at 116.1 mW at TT with the workload
activity; power and drop are estimates, because the memories' power is only what their views state. The clocks,
sdc, constrained, exceptions, routing and goals groups, which run 17 did not finish, passed. doc/timing.rst was
written by ``scripts/timing_note.py`` from the ``--record`` run's report and the project's checks on the same final
database. runs/signoff.csv holds the figures that the ``--record`` run wrote.
