evb_slice integration notes
===========================

A readout concentrator carries four evb_slice blocks. Each slice sits between the input PHY on its west side and the
output PHY on its east side, and the four slices share one register ring. These notes cover what the chip must
provide and what it gets back. The ports and registers are in the interface document.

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
rises. A pin needs no minimum low time, because the synchronizers clear asynchronously. The chip may reset one domain
alone in mid-traffic. What each reset does is in the specification, and in short:

- ``rst_rx_n`` stops the lanes. The fragments in progress are cut and counted.
- ``rst_core_n`` resets every core unit and every register, and with them both sides of all the FIFOs.
- ``rst_tx_n`` stops the links. The events being sent are cut, and events go to the other link meanwhile.
- ``rst_ring_n`` resets the ring node. Words in flight are lost, and the configuration is kept.

Test
----

``test_mode`` is static. Hold it low in functional operation, and change it only while the functional clocks are
stopped or every domain is in reset. When it is high, every domain runs on ``clk_test`` and every reset synchronizer
passes its pin straight through, so the reset pins reach the flops directly. Hold the reset pins high during shift
and capture unless a test means to reset.

The slice has 24 scan chains, one per tester channel, from ``scan_in[i]`` to ``scan_out[i]``, each of at most 1,000
flops. Each chain stays within one clock domain. ``scan_enable`` high shifts them at 200 MHz, and low captures at
100 MHz. The hand-off includes a description of the chains (order and length of each), which the chip's test program
uses. The reset synchronizers are not on the chains. ``scan_enable`` also opens every clock gate (the FIFO entries and the
counters, specification section "Clock gates"), so it must be low in functional operation, as the scan flops
already require.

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
it on M9. Its power is about 63 mW at 0.7 V, an estimate until the workload run gives the activity, of which
17.6 mW is the budget of the twelve memories.

The static drop inside the slice is held to 3% per rail, with the analysis fed at points that stand for the chip's
bumps on M9. The drops of the chip's grid and the slice's grid add, so the chip must budget its own share so that
the sum meets the chip's limit.

Hand-off views
--------------

``make finish`` builds the views from the routed design.

.. table:: Views

   ===========================  =====================================================================================
   view                         contents
   ===========================  =====================================================================================
   GDS                          layout of the slice with the memory and cell instances
   LEF                          abstract: outline, pins on their edges, obstructions on M1 to M7, power pins
   Liberty                      timing model of the slice at the slow, typical and fast corners
   netlist                      flat Verilog netlist of the routed design, with scan
   SPEF                         extracted parasitics of the routed design
   SDC                          constraints for the func, shift and capture modes
   scan-chain description       every chain with its length and flop order
   timing note                  setup and hold per mode and corner, hold buffer share of the standard-cell area
   ===========================  =====================================================================================

The memories have typical-only Liberty views, so timing through them is an estimate at the slow and fast corners.
