evb_slice interface
===================

The evb_slice has a lane interface on its west edge, a link interface on its east edge, and the register ring,
clocks, resets and scan ports on its north edge. This document gives what you see at every port and register, and
the outcome wherever two requests meet on one address or resource. Formats, rules and timing of the data path are in
the specification.

Ports
-----

Every input is sampled and every output is driven on the rising edge of the clock in its row. Lane k of the lane
buses is bits 64k+63 to 64k of ``rx_data`` and bits 2k+1 to 2k of ``rx_sync``. Link j is bits 128j+127 to 128j of
``tx_data`` and bit j of the link controls.

.. table:: Ports

   ==================  ====  =====  ==========  =====  =================================================================
   port                dir   width  clock       edge   use
   ==================  ====  =====  ==========  =====  =================================================================
   clk_core            in    1                  north  core clock, 1.125 GHz
   clk_rx              in    1                  north  receive clock for all lanes, 390.625 MHz
   clk_tx              in    1                  north  transmit clock for both links, 781.25 MHz
   clk_ring            in    1                  north  register ring clock, 100 MHz
   clk_test            in    1                  north  tester clock, 200 MHz in shift, 100 MHz in capture
   rst_core_n          in    1      async       north  core reset, active low
   rst_rx_n            in    1      async       north  receive reset, active low
   rst_tx_n            in    1      async       north  transmit reset, active low
   rst_ring_n          in    1      async       north  ring reset, active low
   test_mode           in    1      static      north  high in shift and capture: every domain on clk_test, resets bypass
                                                       their synchronizers
   scan_enable         in    1      clk_test    north  high to shift the chains
   scan_in             in    24     clk_test    north  chain inputs, one per tester channel
   scan_out            out   24     clk_test    north  chain outputs (tied low in the RTL, connected by the flow)
   rx_data             in    512    clk_rx      west   one 64-bit block per lane, lane 0 at the north end
   rx_sync             in    16     clk_rx      west   01 data block, 10 control block, 00 and 11 framing errors
   rx_valid            in    8      clk_rx      west   the lane's block is valid in this cycle
   tx_data             out   256    clk_tx      east   one 128-bit beat per link, word 0 in bits 63:0
   tx_valid            out   2      clk_tx      east   the link's beat is valid
   tx_first            out   2      clk_tx      east   the beat is an event header
   tx_last             out   2      clk_tx      east   the beat is the last of its event
   tx_ready            in    2      clk_tx      east   the link takes the beat in this cycle
   ring_in_data        in    16     clk_ring    north  ring word from the previous slice or the ring master
   ring_in_valid       in    1      clk_ring    north  ring word valid
   ring_out_data       out   16     clk_ring    north  ring word to the next slice or back to the master
   ring_out_valid      out   1      clk_ring    north  ring word valid
   ==================  ====  =====  ==========  =====  =================================================================

Lanes
~~~~~

A lane has no back-pressure. Every cycle with ``rx_valid`` high delivers one block, and the slice never asks the
sender to wait. A lane that cannot keep up drops what does not fit, and the specification states how each loss is
marked and counted. While the rx domain is in reset every block is ignored. After the reset a lane discards blocks
until it sees a control block.

Links
~~~~~

A beat is taken in a cycle where ``tx_valid`` and ``tx_ready`` are both high. While ``tx_ready`` is low, the beat and
its controls stay unchanged. When the link FIFO holds beats and ``tx_ready`` stays high, the link sends one beat
every clk_tx cycle without a gap. ``tx_first`` and ``tx_last`` are valid only with ``tx_valid``. While the tx domain
or the core is in reset, ``tx_valid`` is low and no beat is taken, whatever ``tx_ready`` does. ``tx_valid`` falls at
the first clk_tx edge after ``rst_tx_n`` or ``rst_core_n`` falls. A beat taken at that edge belongs to the event that
the reset cuts.

Register ring
~~~~~~~~~~~~~

The ring carries 16-bit words. A frame is three consecutive valid words, and frames must be separated by at least
8 idle ring cycles. The ring master sends a frame to the first slice, each slice passes it on, and the last slice
returns it to the master.

.. table:: Frame

   ======  ======  ================================================================
   word    bits    field
   ======  ======  ================================================================
   0       15:12   hop count: the frame is served by the slice it reaches with 0
   0       11      write (1) or read (0)
   0       10      done: set by the slice that served or rejected the frame
   0       9       reject: the slice could not serve the frame
   0       8:0     register address (32-bit words)
   1       15:0    data bits 31:16
   2       15:0    data bits 15:0
   ======  ======  ================================================================

Each slice forwards every word with a fixed latency of 6 ring cycles, so ``ring_out_valid`` is ``ring_in_valid``
delayed by 6 cycles. A frame with done set passes unchanged. A frame with done clear and a hop count above 0 passes
with its hop count less one. A frame with done clear and a hop count of 0 is served by this slice and leaves with done
set:

- A write writes the register, and words 1 and 2 pass unchanged.
- A read replaces words 1 and 2 with the register's value.
- When the core side of the register handshake is in reset (core or ring reset) or still busy with the previous
  access, the frame leaves with reject and done set and its data unchanged. With frames 8 idle cycles apart, an
  access is never busy.

A frame sent with hop count h is therefore served by the (h+1)-th slice on the ring. A frame that returns to the
master with done clear reached no slice with a hop count of 0.

Registers
---------

Registers are 32 bits wide at word addresses. Reads of unmapped addresses return 0, writes to read-only or unmapped
addresses are ignored, and bits outside a field read 0. Every register and counter is cleared by the core reset
only. The rx, tx and ring resets clear none of them, so the configuration survives them.

.. table:: Register map

   ======  =============  ======  ==========  ===============================================================
   addr    name           access  reset       contents
   ======  =============  ======  ==========  ===============================================================
   0x000   ID             RO      0x45564231  slice identifier
   0x001   EXPECTED       RW      0x000000FF  [7:0] expected sources, bit k for lane k
   0x002   TIMEOUT        RW      0x00000020  [15:0] head timeout in units of 16 core cycles, 0 turns it off
   0x003   PRIORITY       RW      0x00000000  [15:0] bank priority, port k at [2k+1:2k], the higher level wins
   0x004   HEAD_EVENT     RO      0           head event number
   0x005   STATUS         RO      see text    [7:0] absent sources, [8] head valid, [22:16] free pages
   0x006   DISPATCHED     RO      0           events dispatched, 32 bits, wraps
   0x007   TIMEOUTS       RO      0           events dispatched by timeout, 32 bits, wraps
   0x008   LINK0_EVENTS   RO      0           events whose last beat entered link 0's FIFO, 32 bits, wraps
   0x009   LINK1_EVENTS   RO      0           events whose last beat entered link 1's FIFO, 32 bits, wraps
   0x040   port counters  RO      0           port k counter c at 0x040 + 16k + c, 16 bits, wraps
   ======  =============  ======  ==========  ===============================================================

After a core reset STATUS reads 0 in its absent and head-valid fields, and its free-page field reads 64 until the
ports take their pages. At rest, with every event retired and the lanes quiet, it reads 48. HEAD_EVENT reads 0 until
the first good fragment sets the head. An event counts in LINKj_EVENTS when its last beat enters the link FIFO, so an
event counts even when a tx reset then cuts it.

.. table:: Port counters

   ===  ================  ==================================================================================
   c    name              counts
   ===  ================  ==================================================================================
   0    good              fragments that passed their check (CRC-32, or the header check of an empty one),
                          also those then dropped as late, duplicate or window drop
   1    crc_error         fragments whose CRC-32 failed
   2    framing_error     framing errors (sync code 00 or 11 outside the hunt for a control block). A
                          fragment that a framing error interrupts is dropped and counted here only
   3    header_error      bad headers (CRC-8 or source ID)
   4    cut               fragments cut by a control block, by a new header, by an rx reset or by a full
                          lane FIFO (a framing or header error lost to a full FIFO is also counted here)
   5    truncated         fragments that lost at least one beat for want of a page
   6    late              fragments dropped as late, at the port or at the landing recheck
   7    duplicate         fragments dropped as duplicate or out of order
   8    window_drop       fragments dropped because an earlier one of the port still waited
   9    missing_marked    missing marks written for skipped events
   ===  ================  ==================================================================================

Counter numbers 10 to 15 of each port read 0. Once a port is idle, its good count equals the number of its fragments
whose descriptor was written plus its late, duplicate and window-drop counts.

Where requests meet
-------------------

.. table:: Outcomes on shared resources

   ===================================  ===================================================================================
   requests                             outcome
   ===================================  ===================================================================================
   two ports write one bank in a        The port with the higher PRIORITY level wins. Within a level a round-robin
   cycle                                pointer per bank starts after the last winner. The loser keeps its beat and
                                        retries next cycle, so no beat is lost and each port's beats keep their order.
                                        A port that loses often fills its two-beat queue and stops taking lane entries.
                                        Its lane FIFO then fills, and every fragment that loses an entry is dropped
                                        and counted as cut. The lane takes its next header without waiting for a
                                        control block. With equal levels this does not happen at full load.
   a write and a read on one bank       A granted write is held in the crossbar's stage register for one cycle and
                                        reserves its bank in the next cycle, in which no read is issued to that bank.
                                        A read refused for a staged write holds back the bank's write grants in the
                                        same cycle, so the read is issued in the next cycle. A bank holds back its
                                        writes at most one cycle in three, so the writes keep two thirds of it. An
                                        assertion in the read path checks that no read waits eight cycles (the bench
                                        sees at most five). Every beat of a fragment has been granted at
                                        least seven cycles before the first read of its event, so no read can reach a
                                        bank before a write it depends on. An assertion in the crossbar checks that no
                                        read meets the row whose write is granted in the same cycle.
   both assemblers read one free bank   The two assemblers take turns. Each read returns its data exactly three cycles
                                        after its grant.
   two ports write one descriptor       Ports 2j and 2j+1 share memory j. When they write the same slot, both are
   memory                               written in one cycle. When they write different slots, one is written and the
                                        other waits a cycle, and the winner alternates on each such conflict. The order
                                        is free.
   a descriptor write and the dispatch  A write for the head event accepted before the dispatch starts is part of the
   of its event                         event. One accepted from the cycle the dispatch starts until the head advances
                                        is dropped as late and counted, and its source is then missing in the event.
                                        No descriptor lands in a slot that has been read.
   a fragment at the window's far       The fragment and its missing marks wait until the tail event retires. They are
   edge and a retire                    never written into a slot whose event is still held.
   two ports set the head after a core  The lowest port wins and its event number becomes the head. The other port's
   reset                                fragment is then checked against that head.
   dispatch and retire                  They share the descriptor read port, one read a cycle, and may overlap. When
                                        both could start in one cycle the dispatch starts first.
   an absent mark and a good fragment   The good fragment clears the mark. It wins in the cycle both happen.
   of its source
   a register read and a counter        The order is free. The read returns the value before or after that cycle's
   update                               increment, and no increment is lost.
   a register write and its use         The new value is used from the cycle after it reaches the core. A fragment or a
                                        head decided in that cycle may use the old or the new value.
   a ring frame and a ring reset        Words inside the node are lost and ``ring_out_valid`` stays low during the reset.
                                        Words arriving during the reset are dropped. The first frame whose word 0
                                        arrives after the reset ends is forwarded and served. The rest of a frame whose
                                        word 0 arrived during the reset is dropped too.
   a ring frame and a core reset        A frame that reaches the node while the core side is in reset leaves with
                                        reject and done set. A frame whose word 0 is sampled before the second
                                        clk_ring edge after ``rst_core_n`` rises is rejected, and from that edge on
                                        frames are served. An access already handed to the core when the core reset
                                        asserts is either done or rejected, the order is free, and the reset then
                                        clears every register anyway.
   a link beat and a tx or core reset   No beat is taken after ``tx_valid`` falls until the reset ends. An event being
                                        sent is cut and ends without ``tx_last``. The next beat after the reset is the
                                        header of a new event.
   a lane block and an rx or core       The block is ignored. A fragment in progress is cut. An rx reset counts it as
   reset                                cut. After a core reset, which clears the counters, the lane drops the rest of
                                        the fragment without a count and takes the next header.
   ===================================  ===================================================================================
