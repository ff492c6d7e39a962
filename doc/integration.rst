evb_slice integration notes
===========================

A readout concentrator carries four evb_slice blocks. Each slice sits between the input PHY on its west side and the
output PHY on its east side, and the four slices share one register ring. These notes cover what the chip must
provide and what it gets back. The ports and registers are in the interface document.

Outline
-------

The outline is fixed, so you can plan the chip around it before the slice is signed off. The origin is the die's
lower-left corner, and the core sits inside a 2.16 um margin that holds the pins.

.. table:: Outline

   ====  ======================  ===================================
   Item  Size                    Lower left to upper right
   ====  ======================  ===================================
   Die   350.946 x 177.930 um    (0, 0) to (350.946, 177.930)
   Core  346.626 x 173.610 um    (2.16, 2.16) to (348.786, 175.770)
   ====  ======================  ===================================

Pins
----

.. table:: Pin sides

   =====  ===========================================================================================
   edge   pins
   =====  ===========================================================================================
   west   ``rx_data``, ``rx_sync``, ``rx_valid``, in lane bands, lane 0 at the north end to lane 7 at
          the south end. Each lane's 67 pins keep to its own band
   east   ``tx_data``, ``tx_valid``, ``tx_first``, ``tx_last``, ``tx_ready``
   north  clocks, resets, ``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``, ring ports
   =====  ===========================================================================================

Signals use M1 to M7. M8 and M9 carry power only, so the chip routes no signal over the slice.

Clocks
------

The slice takes five clocks on its north edge. They are asynchronous to one another, and no phase relation between
any two of them is assumed, including clk_rx and clk_tx, which share the core's reference but reach the slice through
the PHYs.

.. table:: Clocks to provide

   ==========  ===========  ==============================================================
   pin         frequency    source
   ==========  ===========  ==============================================================
   clk_core    1.125 GHz    fabric PLL
   clk_rx      390.625 MHz  input PHY, one clock for all eight lanes
   clk_tx      781.25 MHz   output PHY, one clock for both links
   clk_ring    100 MHz      ring clock, the same clock at all four slices
   clk_test    200 MHz      tester, shift. 100 MHz in capture
   ==========  ===========  ==============================================================

Each functional clock enters a clock multiplexer that selects ``clk_test`` when ``test_mode`` is high, and the
multiplexer's output is the root of the domain's tree. Keep every clock running while its resets are asserted and
for three cycles after they rise, because the slice's flops are reset synchronously.

Port timing counts from the mean clock arrival at the port registers. The slice meets its side of these budgets.

.. table:: Port budgets

   ========  =====================================================
   ports     budget outside the slice
   ========  =====================================================
   rx_*      1,150 ps input delay (45% of 2,560 ps)
   tx_*      512 ps output delay (40% of 1,280 ps)
   ring_*    5 ns input and 5 ns output delay
   ========  =====================================================

Resets
------

The four reset pins are active low and may be asserted at any time, alone or together. The slice synchronizes each
one inside every domain that it resets, so a domain leaves reset on its own clock two or three cycles after its pin
rises. Hold each reset pin low for at least three cycles of the slowest clock that it resets: 30 ns for
``rst_core_n`` and ``rst_ring_n``, 7.7 ns for ``rst_rx_n`` and 3.9 ns for ``rst_tx_n``. The chip may reset one
domain alone in mid-traffic. What each reset does is in the specification, and in short:

- ``rst_rx_n`` stops the lanes. The fragments in progress are cut and counted.
- ``rst_core_n`` resets every core unit and every register, and with them both sides of all the FIFOs.
- ``rst_tx_n`` stops the links. The events being sent are cut, and events go to the other link meanwhile.
- ``rst_ring_n`` resets the ring node. Words in flight are lost, and the configuration is kept.

Test
----

``test_mode`` is static. Hold it low in functional operation, and change it only while the functional clocks are
stopped or every domain is in reset. When it is high, every domain runs on ``clk_test`` and every reset synchronizer
passes its pin straight through, so the reset pins reach the flops directly.

The slice has 24 scan chains, one per tester channel, from ``scan_in[i]`` to ``scan_out[i]``, each of at most 1,000
flops. Each chain stays within one clock domain. ``scan_enable`` high shifts them at 200 MHz, and low captures at
100 MHz. The reset synchronizers are not on the chains. ``scan_enable`` also opens every clock gate (the FIFO entries
and the counters, specification section "Clock gates"), so it must be low in functional operation, as the scan flops
already require.

Test procedure
~~~~~~~~~~~~~~

.. table:: Pins in the scan modes

   ==========================================================  =================  =================================
   pin                                                         shift              capture
   ==========================================================  =================  =================================
   ``test_mode``                                               1                  1
   ``scan_enable``                                             1                  0
   ``clk_test``                                                200 MHz (5 ns)     100 MHz (10 ns)
   ``clk_core``, ``clk_rx``, ``clk_tx``, ``clk_ring``          0                  0
   ``rst_core_n``, ``rst_rx_n``, ``rst_tx_n``, ``rst_ring_n``  1                  1, or 0 in a pattern that resets
   ``scan_in``                                                 chain data         any value
   ``rx_*``, ``tx_ready``, ``ring_in_*``                       any value          pattern data
   ==========================================================  =================  =================================

Run a test as follows:

1. Stop the four functional clocks low, or hold every domain in reset, and raise ``test_mode``. Keep the functional
   clock pins low for as long as ``test_mode`` is high.
2. Raise ``scan_enable`` and shift a pattern in, one bit per chain on each rising edge of ``clk_test`` at 200 MHz.
   A load takes as many cycles as the longest chain, so pad the shorter chains at the start of the load.
3. Lower ``scan_enable`` while ``clk_test`` is low and apply the capture cycles at 100 MHz.
4. Raise ``scan_enable`` and shift the response out while the next pattern shifts in.
5. To leave test mode, stop ``clk_test`` low, lower ``scan_enable`` and then ``test_mode``, and reset every domain
   before functional use, because the flops hold pattern data.

``scan_enable`` and ``test_mode`` are held constant in the constraints of each mode, so their paths are not timed.
Change ``scan_enable`` only while ``clk_test`` is low, and leave one shift period (5 ns) before the next rising edge.

The scan flops drive only an inverted output, so every flop inverts the bit that it passes on. ``scan_out[i]``
therefore gives the bit shifted in at ``scan_in[i]`` inverted once for every flop of the chain, and the scan-chain
description says for each flop whether it holds the bit or its complement.

Every port is timed on ``clk_test`` with 40% of the period outside the slice (2 ns in shift, 4 ns in capture),
counted from the mean arrival of ``clk_test`` at the registers. An input may change up to that budget after a rising
edge and must hold its value until the edge. An output is valid from 60% of the period after a rising edge until the
next rising edge.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

With the synchronizers bypassed, each reset pin acts on its domain's flops as a synchronous reset in their
functional data path. In shift a scan flop takes only its scan input, so the reset pins have no effect there, and
you hold them high. A pattern that tests a reset drives its pin low through the capture cycle, and the pin is timed
as data on ``clk_test`` with the same budget as the other inputs. The 18 flops of the reset synchronizers are not
on the chains, and the patterns do not reach them.

Scan-chain description
~~~~~~~~~~~~~~~~~~~~~~

The hand-off views give the chains in two forms, written from the routed database by tracing each chain from its
``scan_in`` port through the scan inputs of its flops to its ``scan_out`` port, and checked against the chains that
placement stitched. ``evb_slice_scan.def`` holds them as a DEF ``SCANCHAINS`` section: chain ``chain_i`` in the
partition of its clock, from ``PIN scan_in[i]`` through its flops in shift order (``IN SI``, ``OUT QN``) to
``PIN scan_out[i]``. ``evb_slice_scan_chains.csv`` holds them as a table with one row per flop.

.. table:: Columns of the scan-chain table

   =====================  =========================================================================================
   column                 content
   =====================  =========================================================================================
   ``chain``              chain index i, 0 to 23
   ``clock``              functional clock of the chain's flops
   ``scan_in``            input port of the chain
   ``scan_out``           output port of the chain
   ``length``             flops in the chain
   ``scan_out_inverted``  1 where ``scan_out`` gives the complement of the bit shifted in
   ``position``           place of the flop in shift order, 0 next to ``scan_in``
   ``flop``               instance name as the netlist gives it
   ``inverted``           1 where the flop holds the complement of the bit shifted in at ``scan_in``
   =====================  =========================================================================================

The project's scan shift simulation reads either this table or the flow's own chain file
(``make check-scan-shift CHECK_CHAINS=build/views/evb_slice_scan_chains.csv``), shifts a random pattern through every
chain of the netlist and names the description that it used in its verdict.

Register ring
-------------

The four slices are chained on the ring: the ring master drives ``ring_in_data`` and ``ring_in_valid`` of slice 0,
the ``ring_out`` ports of slice n drive the ``ring_in`` ports of slice n+1, and slice 3 returns to the master. A frame
with hop count h is served by slice h. Each slice delays every word by 6 ring cycles, so a frame is back at the
master 24 ring cycles plus the chip's wire delays after it left. Frames must be separated by at least 8 idle ring
cycles. The ring ports of all four slices are on their north edges, and the chip routes the ring along them with
each link inside the 5 ns budgets above.

Power
-----

The slice has one supply pair, VDD and VSS. Its grid ends in a power-only mesh on M8 and M9, and the chip connects to
it on M9 at the bump sites of the LEF view. Its power at TT with the workload activity was 116.1 mW at 0.7 V on run
18's layout (the release), of which 17.6 mW is the budget of the twelve memories. Both figures rest on the memories' typical-only
views and are estimates.

The static drop inside the slice, from its M9 bump sites to the cells, is held to 3% per rail. Run 18 read 2.21% on
VDD and 2.39% on VSS (estimates), so the slice takes most of that 3% on its own. Under a parent grid the two
drops add. Give the slice at most 3% of the supply inside its outline, and deliver its bump sites within the rest of
the chip's budget, measured at the sites.

Spare cells
-----------

The slice keeps spare gates for metal-only fixes. A cluster sits on a grid of about 50 um wherever the memories leave
room, 17 clusters in all, along the north and south bands and the west and east columns. Each holds two INVx2, two
NAND2x1, two NOR2x1, two BUFx2 and one SDFHx1, with every input, the flop's clock included, on a tie-low cell of its
own. The instances are named ``spare_C_K`` and ``spare_C_tie`` for cluster C. The gates and ties are dont_touch, and
the flop is left free, because a dont_touch flop stops the tree builder. The spares are left out of the cell counts
that the README and the cell-mix check report, and their flop is left out of the clock report.

.. table:: Spare clusters, tie-cell location in um

   =======  =====================================================================
   Row      Clusters (x, y)
   =======  =====================================================================
   South    0 (27.5, 14.0), 4 (77.2, 13.5), 6 (127.0, 14.0), 8 (177.2, 13.8),
            10 (227.0, 14.0), 13 (327.0, 14.0)
   Middle   1 (27.2, 64.0), 2 (27.5, 114.2), 14 (327.4, 64.3), 15 (327.4, 113.9)
   North    3 (27.2, 163.9), 5 (77.4, 164.2), 7 (127.0, 164.2), 9 (177.0, 164.2),
            11 (227.0, 164.2), 12 (277.0, 164.2), 16 (327.0, 164.2)
   =======  =====================================================================

The placement stage places them (flow/pnr/place.tcl), and the locations above are from run 17's placement.

Hand-off views
--------------

``make views``, part of ``make finish`` and ``make signoff``, writes the views from the routed database into
build/views and reads each one back with the tool that uses it. build/views/readback.txt says what was read, what
it showed and what was not written, and build/views/views.sha256 holds the checksums of the views.

.. table:: Views

   ================================  ==========================================================  ===========================
   file                              contents                                                    read back by
   ================================  ==========================================================  ===========================
   ``evb_slice.gds``                 filled layout, streamed by the finish stage                 KLayout
   ``evb_slice.lef``                 abstract: outline, signal pins on their edges and layers,   OpenROAD
                                     obstructions, supply pins at the bump sites
   ``evb_slice_func_SS.lib``,        timing model in the func mode at each corner                OpenSTA and Yosys
   ``_TT.lib``, ``_FF.lib``
   ``evb_slice.v``                   netlist without fillers and taps, for timing and            OpenSTA
                                     simulation
   ``evb_slice_pg.v``                netlist of every instance with its VDD and VSS              Yosys
                                     connections, for LVS
   ``evb_slice_SS.spef``,            parasitics of every signal net at each corner               OpenSTA, on the netlist
   ``_TT.spef``, ``_FF.spef``
   ``evb_slice_func.sdc``,           constraints of each mode                                    OpenSTA, on the netlist
   ``_shift.sdc``, ``_capture.sdc``
   ``evb_slice_scan.def``            scan chains in DEF                                          OpenROAD, on the netlist
   ``evb_slice_scan_chains.csv``     scan chains as a table                                      compared with the DEF
   ================================  ==========================================================  ===========================

The timing note, with setup and hold per mode and corner and the hold cells' share of the standard-cell area, is
written apart from the views, by ``make timing-note`` from one run's sign-off report and the project's checks.

The abstract covers M1 to M8 with obstructions over the whole block, because signals use M1 to M7 and the slice's
supply mesh fills M8 and M9. On M9 it blocks the straps of the mesh and leaves open only the supply pins: 28 for each
rail, each a 1.6 um square at a bump site of the sign-off configuration, on the crossing of its rail's M8 and M9
straps. Connect the chip's supply to the slice at these pins.

The constraints stand alone. OpenSTA writes each mode's file after reading the mode's constraints on the routed
design, so every port budget names as its reference pin the register clock pin nearest the mean clock arrival, and
every exception keeps the reason that the constraints give it, as a comment above it. Times are in ps and
capacitances in fF.

The timing models are written without port drivers and without the derates for on-chip variation, in one session
per corner, so that a driver's delay does not enter every arc and the fast model does not take slow delays. Time
them with propagated clocks, because only then does the timer count the insertion inside the slice that the models'
clock-tree arcs give. Their arcs count from the clock pins, whereas the port budgets count from the mean clock
arrival at the registers. To time a model against the budgets, add the mean arrival of its clock to each input delay
and subtract it from each output delay. readback.txt gives the mean arrival of each clock at each corner, and the
read-back times every model that way. VDD and VSS are power pins of the model.

Only the func mode has timing models by default, because each further mode takes three more sessions of about two
minutes. ``make views VIEWS_LIB_MODES="func shift capture"`` writes all three. Without them, you time the scan modes
flat, from the netlist, the SPEF files and the mode's constraints.

The kit has one set of extraction rules, so the three SPEF files hold the same values. The memories have
typical-only Liberty views, so timing through them is an estimate at the slow and fast corners.
