evb_slice specification
=======================

The evb_slice is the event-builder switch slice of a detector readout concentrator. A concentrator carries four
slices. Each slice takes eight 25 Gb/s front-end lanes on its west edge, stores their fragments in a 32 KB buffer
striped over eight SRAM banks, and sends every complete event on one of two 100 Gb/s links on its east edge. Events
leave in event-number order, each as one event header followed by the fragments that carry data, in source order.
Configuration and counters are reached over a register ring that runs through the four slices.

The slice is built flat on ASAP7 at 1.125 GHz, with twelve SRAM macros (eight fakeram_256x128 banks and four
fakeregfile_64x64 descriptor memories). The plan was about 50,000 placed instances. The first synthesis gave 91,800
cells at 64 slots and the placed design has about 107,000 instances at 48 slots, so the planned size is corrected to
that figure (the locked ceiling is 150,000 synthesized cells). The ports and registers are specified in the
interface document, and the integration notes cover what you need to place the slice in the chip.

Lane format
-----------

Each lane delivers one 64-bit block per clk_rx cycle (390.625 MHz) when its ``rx_valid`` bit is high. The two
``rx_sync`` bits of the lane tell a data block (01) from a control block (10). The codes 00 and 11 are framing
errors. A lane with ``rx_valid`` low sends nothing in that cycle, and this may happen anywhere, also inside a
fragment. Control blocks are idle fill and their content is ignored.

A fragment is a run of data blocks: a header word, the payload words and a trailer word. A fragment with a payload
count of zero is the header word alone, with no trailer. Control blocks never occur inside a fragment. So that a
lane can resynchronise after an error, the sender must put at least one control block between fragments at least
once every 1,026 blocks, which leaves room for the longest fragment (1,023 payload words). Otherwise fragments may
follow back to back.

.. table:: Header word

   ========  ===================  =====================================================================
   bits      field                rule
   ========  ===================  =====================================================================
   63:32     event number         compared modulo 2^32
   31:24     source ID            must equal the lane number, else the header is bad
   23:14     payload word count   0 to 1,023
   13:8      flags                carried to the output unchanged, not interpreted
   7:0       header check         CRC-8 over bits 63:8
   ========  ===================  =====================================================================

.. table:: Check codes

   ==============  ==========  ============  =========  ==========  =========================================
   check           polynomial  initial       reflected  final xor   covers
   ==============  ==========  ============  =========  ==========  =========================================
   header CRC-8    0x07        0x00          no         none        header bits 63:8, bit 63 first
   trailer CRC-32  0x04C11DB7  0xFFFFFFFF    no         none        header and payload words, bit 63 first
   ==============  ==========  ============  =========  ==========  =========================================

The trailer carries the CRC-32 in bits 31:0, and bits 63:32 must be zero. Any mismatch is a CRC error. The header
check protects every header, so an empty fragment is protected although it has no trailer. A lane sends one fragment
per event in increasing event-number order and may skip events.

The format follows the sparse readout of "FASTBUS - A Description, a Status Report, and a Summary of Ongoing
Projects", section Sparse Data Scans: only sources that hold data send payload, and the rest are visible only as
empty fragments. The framing follows the frame layout of "The GBT-SCA, a radiation tolerant ASIC for detector
control and monitoring applications in HEP experiments", section 3.1 (The E-link transport protocol layer), with a
length field in the header and a CRC frame check at the end.

Event sizes for tests
~~~~~~~~~~~~~~~~~~~~~

The same FASTBUS report (section Fermilab's Colliding Detector Data Acquisition System) gives events of 500 to
1,000 32-bit words. Tests therefore use fragments of 29 to 60 payload words, so that an event of eight fragments
carries 496 to 992 32-bit words with headers and trailers. Sparse events replace some fragments by empty ones. Two
further sizes stress the slice at its edges: fragments of one payload word (the shortest that still has a trailer),
and a long event of 200 payload words per lane. An event of 992 32-bit words takes 159 ns at the full 200 Gb/s.

Event and link format
---------------------

A link beat is 128 bits on ``tx_data`` with ``tx_valid``. It is taken when ``tx_valid`` and ``tx_ready`` are both
high. Word 0 of a beat is bits 63:0 and word 1 is bits 127:64. An event starts with its header beat (``tx_first``
high) and ends with the beat that has ``tx_last`` high.

.. table:: Event header beat

   ======  ======  =========================================================================================
   word    bits    field
   ======  ======  =========================================================================================
   0       63:32   event number
   0       31:24   present mask: sources whose fragment arrived with a good check
   0       23:16   missing mask: expected sources without a fragment (timed out, absent or marked missing)
   0       15:8    error mask: present sources whose fragment was truncated
   0       7:0     zero
   1       63:16   zero
   1       15:0    total words of the event, header beat included
   ======  ======  =========================================================================================

After the header, each present source with a payload count above zero follows in increasing source order as its
header word and its stored payload words. The words are packed on 64-bit boundaries, and the last beat of the event
is padded with a zero word when the total is odd. The total is 2 plus the sum of (1 + count) over those sources.
Empty and missing sources appear only in the masks, and the trailers are not sent. A truncated fragment is sent
with its original header word, followed by the payload words that were stored, and its error bit is set. For
example, an event in which sources 0 and 3 carry 5 and 2 payload words and source 6 sent an empty fragment has
present mask 0x49 and 2 + 6 + 3 = 11 words, sent as 6 beats.

Units and data flow
-------------------

.. table:: Units

   ==================  =========  =====  ==============================================================================
   unit                clock      count  job
   ==================  =========  =====  ==============================================================================
   rx_lane             clk_rx     8      block framing, header check, CRC-32, lane FIFO write side
   in_port             clk_core   8      lane FIFO read side, beat packing, page position, judgement, window and slot
   write_xbar          clk_core   1      per-bank arbiter with priority levels, stage register, bank input registers
   read_path           clk_core   1      assembler reads, write hold-back for a waiting read, read buses east
   page_manager        clk_core   1      free list of 64 pages, page links, release walker
   completion_tracker  clk_core   1      head and tail, arrived and absent bits, head timeout
   desc_store          clk_core   1      descriptor write arbitration, landing recheck, the four descriptor memories
   out_scheduler       clk_core   1      dispatch of the head, retire in dispatch order
   out_assembler       clk_core   2      event header, beat reads, word realignment, link FIFO write side
   tx_link             clk_tx     2      link FIFO read side, output register
   ring_node           clk_ring   1      ring protocol with a fixed latency
   reg_block           clk_core   1      registers and counters
   ==================  =========  =====  ==============================================================================

A block passes the lane's input register, check stage and FIFO write in three clk_rx cycles. Each rx_lane hunts for a
control block after an rx reset, a framing error or a bad header, and then expects headers. After a fragment that
fails its CRC-32 it takes the next header. A fragment that loses an entry to a full lane FIFO is dropped to its end
and counted as cut, and the lane then takes the next header. The lane owes the port an ERROR entry with the cut code
for each such fragment and pushes it in a later cycle that carries no entry of its own and lies outside a fragment,
unless a header written while the port still holds the cut fragment settles it. An rx reset clears the cuts still
owed, so fragments lost to a full FIFO just before it can go uncounted. While the core reset holds the lane FIFO, the
lane pushes nothing but keeps its framing. A good header is pushed into the lane FIFO as a HEAD entry, payload words
as DATA entries and the trailer as an END entry that carries the CRC result. Framing errors, bad headers and cut
fragments are pushed as ERROR entries with a code. The lane FIFO (66 bits by 4 entries) takes the entries across to
clk_core.

The in_port registers the head entry of its lane FIFO before it decodes it, and refills the register in the cycle
the entry is used, so a lane still moves one entry a core cycle. The in_port packs the words of a fragment into
128-bit beats. The header is word 0 of the fragment's first beat, so a fragment of w stored words takes ceil(w/2)
beats, and an odd last beat is padded with a zero word. An empty fragment stores no beat. Beats go into the
port's two-entry write queue and to the banks at once, because lanes cannot be stalled and pages are not tied to
events. A fragment is judged when its END entry arrives (an empty one at its HEAD), and the judgement is acted on
only after every beat queued before it has been granted a bank. A good fragment then clears its source's absent
mark, passes the window check, has any skipped events marked missing, and gets its descriptor written. A fragment
that fails its CRC is counted, and its beats are passed over when its pages are released.

The tracker sets the arrived bit of (slot, source) when the descriptor write lands. The scheduler dispatches the
head event when it is complete or timed out, hands it to the first idle assembler, and later retires events in
dispatch order. Each assembler reads the event's beats through the read path, follows the page links and writes the
event into its link FIFO (130 bits by 8 entries), from which the tx_link sends it.

Pages and slots
---------------

Pages
~~~~~

The buffer holds 64 pages of 512 B. A page is 32 beats, and beat b of page p is held in bank b mod 8 at row
4p + b div 8, so consecutive beats go to consecutive banks. Each port owns a current page that holds its write
position, and tries to hold one prefetched next page. The page manager grants one page a cycle, round robin, from
the head of its free list, and writes the link from the current page to the new one at the grant. The position
advances by one beat for every stored beat. The last beat of a page (beat 31) is written only when the next page is
linked, and the port then moves to that page. Without a next page the fragment is truncated at beat 31: the rest of
it is not stored, its descriptor is marked truncated with the payload words actually stored (2n - 1 for n stored
beats, 0 for none), and later fragments are truncated too until a page arrives. The position stays on beat 31
meanwhile. A fragment that gets no beat at all is sent with no data, present and flagged in the error mask.

A fragment's start page and beat are the write position when its header is taken. The position moves only when a
beat is written, so this is where its first beat goes. After a core reset a port takes no lane entry until it holds
its first page, which it gets a few core cycles after the reset's end, and port k starts at beat k of that page.

Pages are freed by a walker in the page manager, one page a cycle, that follows each port's chain from its oldest
page. A release request (page, extra) frees every page up to the target page, then extra more pages. A newer request
replaces the target of an older one. Because a page is full only once the port has moved past it, no release
reaches the page that holds a port's write position. A port makes a release request in two cases:

- When an event retires and the port's fragment is present in it. The target is the fragment's start page and extra
  is (start beat + stored beats) div 32.
- When nothing of it is outstanding: no present fragment waits to retire, no judged good fragment is held, no
  descriptor write is open and the write queue is empty. The target is the page of the write position after its
  last closed fragment, and extra is 0, so every page behind that position is freed.

The second case frees the pages of failed, late, duplicate and dropped fragments, so a lane that only sends bad or
late fragments never holds more than its current and next page. When traffic stops and every event has retired,
the ports hold 16 pages and the free-page count in the STATUS register reads 48.

Slots
~~~~~

A slot holds one in-flight event: its arrived bits in the tracker and one 32-bit descriptor per source in the
descriptor memories. Memory j holds sources 2j and 2j+1 at the slot's address, so one read gives all eight
descriptors.

.. table:: Descriptor

   =====  ==================================================================
   bits   field
   =====  ==================================================================
   31:26  start page
   25:21  start beat
   20:11  payload words stored
   10     missing
   9      truncated
   8:0    zero
   =====  ==================================================================

The window holds the events from the tail (the oldest event not yet retired) to the tail plus ``SLOTS`` minus 1.
The slot of event e is the tail slot plus (e - tail event), modulo ``SLOTS``. A slot is held from the first
descriptor that lands in it until its event retires, so a slot is never reused while an assembler still reads from
the pages it names. ``SLOTS`` is 48. It may lie between 48 and 64, because the descriptor memories have
64 words, and the smallest value was chosen at the first synthesis because the cell count was far above the plan.

Completion, timeout and absent sources
--------------------------------------

Every comparison of two event numbers takes their difference modulo 2^32 and reads bit 31 of it as the sign, so
the event number may wrap. After a core reset the head is not valid. The first good fragment of any port sets the
head and the tail to its event number, with slot 0. When several ports ask in one cycle the lowest port wins. Each
port expects the event after its last good one, or the head event when it has had none since the reset. A good
fragment for event e is then handled in this order:

1. Duplicate or out of order: the port has a last good event and e is not after it. The fragment is dropped and
   counted.
2. Late: e is before the head event. The fragment is dropped and counted.
3. Missing marks: every event from the later of the expected event and the head event up to e - 1 gets a descriptor
   with the missing bit set, one every two cycles. A port whose first good fragment after a core reset is ahead of
   the head therefore marks the events from the head up to it missing, and the first event does not wait for a
   timeout.
4. The descriptor of e is written.

A port judges against copies of the head and the tail that it takes one core cycle late, because the tracker sits at
the east end. Each of its event-number compares then takes two core cycles, so a judgement sees the head and the
tail of three cycles before. The descriptor store checks every request against the current head again, so a
descriptor whose event the head has just passed is dropped there and counted as late, and such a missing mark is
dropped without a count. The first missing mark is chosen from compares of the same age, so the marks can start an
event or two before the head, and those are dropped the same way. An old tail can only hold a fragment at the
window's far edge a few cycles longer.

Marks and descriptors wait while their event is at or beyond the window's far edge. A fragment judged while an earlier
one of the same port still waits is dropped and counted as a window drop. A window drop does not become its port's
last good event. A port holds one judged fragment behind the one it is writing. Behind that, finished fragments wait
in the port's entry register for at most two core cycles in all until the register next runs empty, and a finished
fragment that would wait longer is dropped as a window drop. These holds therefore put the port at most two core
cycles behind its lane, on top of its waits for bank grants, and its lane FIFO absorbs both. The check step takes at
least three core cycles a fragment, so a lane that sends empty fragments back to back loses some of them as window
drops. A fragment judged after a long run of missing marks can also be dropped as a window drop although the window is
not full. Lanes that skip many events at once should expect this. The two ports of one descriptor memory take turns on
conflicts, so a run of marks on one port also slows its partner.

The head is complete when every source of the EXPECTED register has arrived or is absent. A head timeout counter
runs while the head slot has at least one arrived bit, and restarts when the head advances. The head times out when
the counter reaches or passes TIMEOUT x 16 core cycles, and a TIMEOUT of 0 turns the timeout off. A head that times
out is dispatched with its sources that have not arrived marked missing, and those sources are marked absent. An
absent source is not waited for, so a dead lane costs one timeout and not one timeout per event. Any fragment of the
source that passes its check clears its absent mark, even one that is then dropped as late or duplicate. In the
cycle that both happen the clear wins.

TIMEOUT resets to 0x20 (512 core cycles, 455 ns), so a slice left at its reset configuration rides through a lane
that stops. While the stalled event is the head, no later event leaves, and the seven live lanes fill the free
pages at 7 x 25 Gb/s, one 512-byte page every 23 ns. At full load the events that wait to be sent already hold 17
to 29 of the 48 free pages (read in the bench), so as few as 19 pages, 445 ns of seven lanes, are free when the
lane stops. The events ahead of the stalled one still leave and return their pages during the first part of the
stall, and the counter starts with the head's first arrived bit, so the stall that the free pages must cover is
somewhat shorter than the timeout plus the time those events take. The bench case at the reset configuration
(test=dead_lane) measures the margin, over 24 seeds that place the stop at different points of a fragment.

.. table:: Lane stop at full load, by TIMEOUT

   ========  ============  =====================================
   TIMEOUT   Timeout       Seeds with a truncated live fragment
   ========  ============  =====================================
   0x18      341 ns        0 of 24
   0x20      455 ns        0 of 24
   0x40      910 ns        7 of 24
   0x400     14.6 us       every fragment for about 13 us
   ========  ============  =====================================

Once the head times out, the dead lane is absent, the events behind it complete on seven sources, and the two links
drain them faster than seven lanes fill. A timeout shorter than the skew between the lanes' fragments of one event
dispatches events with sources missing, so where the lanes are further apart and the input rate is lower, program
a larger TIMEOUT.

Dispatch and retire
-------------------

The tracker registers ``head_ready``, which is set when the head is complete or timed out, has at least one arrived
bit, and lies inside the window. Each assembler offers itself to the scheduler from a register, so it is available
from the cycle after it goes idle, and the dispatch freeze is formed from registers alone. The scheduler uses one
descriptor read port for both dispatch and retire, one read a cycle. A dispatch starts only when no other dispatch
is in its t+1 or t+2 cycle, and a retire only when no other retire is in progress and no dispatch starts in the same
cycle. A dispatch and a retire may overlap.

.. table:: Dispatch, cycle by cycle

   ======  =============================================================================================
   cycle   action
   ======  =============================================================================================
   t       ``head_ready`` seen and an assembler available: dispatch starts, dispatch freeze asserted
   t+1     arrived bits of the head slot captured, descriptor read of the head slot issued (freeze held)
   t+2     descriptors valid: present = arrived and not missing, missing = expected and not present,
           error = present and truncated. The event goes to the first idle assembler (A before B), the head
           advances, absent marks are set if the event timed out (freeze held)
   t+3     ``head_ready`` describes the new head. It is low, or formed from the new head's arrived bits
   ======  =============================================================================================

A descriptor write is accepted in cycle a and lands, in its memory and in its arrived bit, at the end of cycle a+1.
At acceptance the descriptor store rechecks it. The write is late when its event is before the head event, or is the
head event while the dispatch freeze is asserted. A late write is acknowledged as late, not written, and counted.
So a write accepted before t lands before the capture at t+1 and is part of the event, and a write accepted from t
on is dropped as late. No descriptor ever lands in the slot of an event that has been read.

The acknowledge and its late flag are registered in the descriptor store, so the port sees them in cycle a+1. The
port's request is still up in that cycle and the store ignores it. A port therefore gets at most one acknowledge
every two cycles, and judges a fragment every three.

A port hands a fragment to its check step only once the compares describe that fragment. An end entry is compared
from its fragment's event and an empty header from the entry register, both in the cycle they are queued, so a
fragment queued while the check step is free is still checked two cycles after it is queued. The hand-over waits
one cycle more after a check step that waited, and for an end entry queued in the cycle after a hand-over. A mark
toward an event at or beyond the window's far edge is checked against the window on its own and takes five cycles.

The tail retires when it differs from the head and neither assembler holds the tail slot. The scheduler reads the
tail slot's descriptors (r to r+2, like a dispatch), sends the retire to the ports with the present mask and the
fragments' start and size, clears the slot's arrived bits and advances the tail. Events therefore retire in dispatch
order, and no port releases the pages of an event while an earlier event is still being sent on the other link.

A new dispatch can start at t+3 when ``head_ready`` is formed from the new head, or at t+4 when it is cleared, and
the retires fit in between. The slice therefore handles an event every three or four core cycles (at most 3.6 ns).
At 200 Gb/s this keeps up with events of at least 711 input bits (12 words). The shortest fragments of the test
sizes (three words) make events of 24 words, which arrive every 7.7 ns.

Resets
------

Each clock domain's reset pin acts alone. A pin is asserted asynchronously, and each domain leaves reset on its own
clock through a two-flop synchronizer, two or three clock cycles after the pin rises. While the logic behind a port
is in reset, that port accepts no transfer. Every dual-clock FIFO is reset as a whole when either of its domains is
in reset. Registers and counters are cleared by the core reset only.

.. table:: Resets in mid-traffic

   =============  ==================================================================  ================================
   pin            what it does                                                        registers and counters cleared
   =============  ==================================================================  ================================
   rst_rx_n       Every rx_lane, the lane FIFOs and the in_ports' lane state reset.   none
                  ``rx_valid`` is ignored. A fragment in progress is cut (counted
                  as cut, no descriptor). After the reset each lane discards blocks
                  until a control block, then takes the next header.
   rst_core_n     Every core unit resets: the free list holds all 64 pages, the       all
                  head is not valid, the slots are empty, both assemblers are idle.
                  Both sides of the lane FIFOs and link FIFOs reset, so the links
                  send nothing (``tx_valid`` low) and an event being sent is cut.
                  Ring frames addressed to the slice are rejected, and the ring
                  still forwards frames. After the reset the head comes from the
                  first good fragment (see Completion). The rx_lanes are not
                  reset. Each drops the rest of the fragment in progress without
                  a count and takes the next header.
   rst_tx_n       Both tx_links and both link FIFOs reset, ``tx_valid`` is low.       none
                  Events still in a link FIFO are lost with it. Each assembler
                  cuts the event it is sending, reports it done and stays
                  unavailable until its link leaves reset. Events are then
                  dispatched to the other link only. The cut event retires
                  normally and its pages are freed.
   rst_ring_n     The ring_node and both sides of the register handshake reset.       none
                  ``ring_out_valid`` is low, words in flight are lost and an access
                  in flight is dropped. The configuration is kept, because it lives
                  in the core domain.
   =============  ==================================================================  ================================

A link that is cut ends its event without ``tx_last``. The next beat it sends after its reset is the header beat of
a newly dispatched event. The first transfer taken after each reset is: a lane's first block after the rx reset's
end (discarded until a control block), the first link beat after the tx reset's end (``tx_valid`` rises only with a
header beat), and the first ring frame whose word 0 reaches the node after the ring reset's end (forwarded, and
served when its hop count is 0).

Clocks and modes
----------------

.. table:: Clocks

   =========  =============  ==========  =======================  =========  =========
   clock      frequency      period      source                   setup unc  hold unc
   =========  =============  ==========  =======================  =========  =========
   clk_core   1.125 GHz      0.8889 ns   fabric PLL               26.7 ps    10 ps
   clk_rx     390.625 MHz    2.56 ns     input PHY, all lanes     76.8 ps    10 ps
   clk_tx     781.25 MHz     1.28 ns     output PHY               38.4 ps    10 ps
   clk_ring   100 MHz        10 ns       register ring            300 ps     10 ps
   clk_test   200, 100 MHz   5, 10 ns    tester, shift, capture   3%         10 ps
   =========  =============  ==========  =======================  =========  =========

The five clocks are asynchronous to one another. Receive and transmit share the core's reference but arrive through
the PHYs with unknown phase. Crossings use dual-clock FIFOs with Gray pointers (lane words, link beats), toggle
handshakes with held data (register accesses) and reset synchronizers. Their paths are bounded by a maximum delay
in the func mode, with hold not checked across them.

The slice has three modes. In func every domain runs on its own clock. ``test_mode`` is static. When it is high,
the four clock multiplexers select ``clk_test`` for every domain and every reset synchronizer passes its pin
straight through. In shift (200 MHz, ``scan_enable`` high) the 24 chains shift. In capture (100 MHz, ``scan_enable``
low) every domain captures on ``clk_test``, and the crossings between the four functional domains become ordinary
timed paths.

Floorplan and clocking plan
---------------------------

The outline was fixed at RTL freeze, so that chip integration can plan around it. At that point the netlist held
16,412 um2 of standard cells (flops counted at the size of their scan twins) and 12,172 um2 of memories, and the
taps, one every 25 um of row and one at each row end, add about 300 um2. At the 48% starting utilization these need
60,170 um2 of core. With the core twice as wide as it is tall, and rounded up to whole sites (0.054 um) and rows
(0.27 um), that gives the fixed outline below, inside a margin of 2.16 um (eight row heights) for the pins.

.. table:: Fixed outline

   ====================  =====================  ==========
   Item                  Size                   Area
   ====================  =====================  ==========
   Core                  346.626 x 173.610 um   60,177 um2
   Die                   350.946 x 177.930 um   62,444 um2
   Sites and rows        6,419 sites, 643 rows
   ====================  =====================  ==========

The floorplan stage fails when a netlist needs more than 50% of this core at its start. The input PHY is to the
west and the output PHY to the east.

::

                   north: clk_*, rst_*, ring_*, test_mode, scan_*
    +--------+-------+-------------------------------------------+--------+
    |        |       | write bus, 8 x 136 bits running east,     |        |
    | rx     | in    | selects and arbiters above each pair      | out    |
    | lanes  | ports |-------------------------------------------| assem- |
    | 0 to 7 | lane  | B0 ch B1 | B2 ch B3 | B4 ch B5 | B6 ch B7 | blers, |
    |        | FIFOs | bank row, 84 um tall                      | link   |
    |        |       |-------------------------------------------| FIFOs, |
    |        |       | read buses 2 x 128 running east,          | tx     |
    |        |       | tracker, D0 to D3 at the east end         | links  |
    +--------+-------+-------------------------------------------+--------+
     west: rx_*, lane 0 at the north end                    east: tx_*

The banks form one row across the middle, in four back-to-back pairs. The left bank of a pair is mirrored (MY) and
the right one is in R0, so each pair's pin edges face one shared channel of about 12 um. Banks are never rotated,
because their M4 pins would then lie off track. The write bus runs east on M4 and M6 in a north band at least 40 um
tall. Each pair's two 8:1 selects and arbiters are placed in that band above the pair's channel, so only 2 x 138
selected bits drop into the channel. The channel holds both banks' input registers and hold buffers and the AND-OR
gates that put each bank's read data on the read buses. Write data enters the upper half of each pin edge and read
data leaves the lower half. The descriptor memories sit at the east end of the south band, next to the tracker and
the scheduler. Each lane's logic sits beside its own pins, and the lane FIFOs at the boundary between the rx strip
and the ports.

Each functional domain has its own clock tree, rooted at its clock multiplexer near the domain's centre (the core's
at the die's centre, the others on the north side). The targets are 60 ps of skew (limit 80 ps) with the memory
clock pins included, and 300 ps of insertion (limit 350 ps). The memory clock pins join the core register tree.
``clk_test`` reaches the four multiplexers on four branches, and a delay on each branch is sized after the trees are
built so that the four test-mode insertions match within 20 ps at the fast corner. This keeps capture-mode crossings
and shift paths between domains free of hold buffers at the placement estimate. The routed trees differ from their
estimate (by up to 100 ps between the core and receive trees in test mode on run 11's layout), so the routed ECO
measures the insertions again on the extracted wires and pads the branches once more. There it orders the trees
instead of matching them: in test mode the read side of each FIFO crossing is clocked 25 ps before its write side
(``clk_tx``, then ``clk_core``, then ``clk_rx`` and ``clk_ring``). The FIFO storage then needs no hold cell on the
read register's D pin, which also ends a func path of the read side, and the crossings the other way, which end on
synchronizer first stages, take the hold cells. The insertions then differ by about 50 ps (53.4 ps in run 12).

.. table:: Test-mode clock order, by crossing direction

   ================  ==========================================  =============  ===============================
   Direction         Paths                                       Capture clock  Hold cells
   ================  ==========================================  =============  ===============================
   clk_rx to core    lane FIFO storage to the port entry         25 ps early    none needed
   core to clk_rx    read pointer to its synchronizer            25 ps late     on the synchronizer first stage
   core to clk_tx    link FIFO storage to the transmit register  25 ps early    none needed
   clk_tx to core    read pointer to its synchronizer            25 ps late     on the synchronizer first stage
   clk_ring to core  ring request to the register block          25 ps early    none needed
   core to clk_ring  register response to the ring registers     25 ps late     on the ring register inputs
   ================  ==========================================  =============  ===============================

The requirement is hold met in every mode and corner within the hold-cell budget, and either order serves it. The
order is kept because a hold cell on a crossing's read side would also lengthen a func path. The 20 ps match of the
first plan is replaced by this order.

Core clock distribution
~~~~~~~~~~~~~~~~~~~~~~~

The receive, transmit and ring trees, and the trees under the lane FIFOs' clock gates, are built by the tree
builder. The core's distribution is placed by the flow's own script, because the tree builder gave it eight buffer
levels of fanout two to four and hung the 28 core clock gates two levels down a tree rooted 145 um east of the mux
(402.7 ps at SS on run 18's tree database, 405.3 ps routed). The core multiplexer is placed at the centre of the die
in the channel between banks B2 and B3, and drives only the root buffer beside it. The distribution is:

- Root (BUFx24) beside the multiplexer, driving the two halves and the gate trunk.
- Two halves (BUFx24) at equal distances west and east of the root, each in a bank channel at the die's middle
  height.
- Four levels of quadrants (BUFx16f) under each half. Each level splits its region into four equal quarters, and
  each buffer sits at its region's centre, so that wires of one level have one length.
- Leaf buffers (BUFx16f) under the fourth level, at most 20 flops each, split by count along the wider side.
- A gate trunk buffer (BUFx24) halfway between the root and the centre of the gates (each feeder weighted by its
  gates), a feeder (BUFx16f) at the centre of each group of gates within 40 um of one another (five groups), and
  under each gate its buffers beside it, which drive leaf buffers of at most 20 flops. A gate with up to four leaves
  is the kit's ICGx1 and drives one buffer. A gate with more (the 16 link FIFO entries and the 8 port counters, 130
  and 160 flops) is an ICGx3 and drives two buffers, each with the leaves of one half of its flops.
- The memory clock pins hang on a copy of the nearest ungated leaf buffer, at the depth of the flops around them.

The free flops pass nine cells from the port and the gated flops eight, so the gate branch is balanced by its wire
lengths and the gate's own delay rather than by level count. The budget below is trial K9 on run 20's placement
(placement estimate, clock wires at M5's resistance, no derates), with trial J7, run 19's distribution, on the same
placement beside it. Each figure is the stage's cell and the wire to the next stage's input.

.. table:: Core clock insertion budget at SS, in ps (trials on run 20's placement)

   ==============================  ==============  ==============  ==================
   Stage                           Gated path, J7  Gated path, K9  Latest free flop,
                                                                   K9
   ==============================  ==============  ==============  ==================
   Port, port buffer, multiplexer  64.0            64.0            64.0
   Root                            49.0            47.5            49.0
   Half or gate trunk              68.1            70.1            42.2
   Feeder or quadrant levels       37.8            38.6            141.9
   Gate                            29.2            24.7            none
   Gate buffer                     52.3            39.8            none
   Leaf buffer and clock pin       35.2            32.7            25.1
   Latest pin                      335.6           317.4           322.2
   ==============================  ==============  ==============  ==================

The gated path in both columns is the latest pin of the port counter gate of lane 0 (``port_counter[78]``). In J7
its one gate buffer drove eight leaves over 100 um, 52.3 ps to the farthest leaf's input; the ICGx1 could not drive
two buffers beside it in less than 41 ps (trial K5), and the ICGx3 drives them in 25 ps. In K9 the latest pin is a
free flop of the input port of lane 3 (322.2 ps) and the earliest a register under event counter gate 1 of the register block (272.3 ps),
so skew is 49.9 ps at SS. Run 19 measured 14.8 ps more at the latest pin routed and extracted than on the estimate,
which leaves 13 ps below 350 ps.

The trunk nets are routed as clock nets on M4 to M7 with the tree's default rule. A non-default rule of double width
and spacing on M6 and M7 was not applied, because it was not tried in the router before the run. No gate is cloned:
each gate's flops spread over at most 105 um (half the perimeter of their box), and its buffers and leaves cover them.

Routed and extracted in run 20 (trial K9's distribution, the ECO's last route), the core gives 269.1 to 338.0 ps
at SS (skew 68.9 ps), 214.9 to 283.5 ps at TT and 186.7 to 255.6 ps at FF. Routing added 15.8 ps to the latest pin
over the estimate, and the latest pin is a link FIFO storage flop of link 1. These figures include the memory clock
pins and are estimates.

Routed and extracted in run 19 (trial J7's distribution), the core gave 272.9 to 350.4 ps at SS (skew 77.5 ps),
218.9 to 290.0 ps at TT and 190.5 to 259.5 ps at FF. Routing added 14.8 ps to the latest pin, and the insertion
missed the limit by 0.4 ps. The latest pins hung on a lane counter gate, whose 160 flops spread over 100 um.

Insertion and skew are measured as in every run before, by the project's clock report without the 5% derates of
on-chip variation, which sign-off applies to the timing paths instead. The insertion limit applies to the functional
clocks. In the test modes ``clk_test`` reaches each tree through its branch delay, and the trees are judged there by
their order and by hold.

Clock gates
~~~~~~~~~~~

Registers that load only on some cycles and hold for long stretches take a gated clock. Each gate is a
``clock_gate`` wrapper around the kit's integrated clock gate (ICGx1, an ICGx3 for the 24 core gates of more than
four leaves, section Core clock distribution): a latch that is open while the clock is low
holds the enable through the high phase, so the gated clock has no glitch. The gate's test pin takes
``scan_enable``, so every gated register shifts in shift mode and captures under its own enable in capture mode.
There are 60 gates:

.. table:: Clock gates

   ==========================================  ============  =====  ============  ====================================
   registers                                   clock         gates  flops a gate  enable
   ==========================================  ============  =====  ============  ====================================
   lane FIFO entries (8 FIFOs of 4 entries)    ``clk_rx``    32     66            the write that lands in the entry
   link FIFO entries (2 FIFOs of 8 entries)    ``clk_core``  16     130           the write that lands in the entry
   port counters, one gate a lane              ``clk_core``  8      160           reset, or a count of the lane
   event counters, one gate a counter          ``clk_core``  4      32            reset, or a count
   ==========================================  ============  =====  ============  ====================================

The gated registers are 5,600 flops, about a quarter of the design's, and they lose their hold multiplexers. A FIFO
entry is written once in its FIFO's depth of writes, and a counter once a fragment or event, so these registers take
a clock edge in a small share of the cycles. In the receive domain the tree builder gives each gate's output net a tree of
its own, and the gates' clock pins are sinks of the domain's tree. The core's gates hang on the gate trunk of the
core clock distribution, and the flow builds the tree under each of them. The memory clock pins hang only on leaves that no gate
feeds. The wide registers that load in most cycles under full load (the port queues, the link beat queue, the bank
input registers) are not gated: a gate is clocked ahead of its registers and so leaves its enable less of the cycle
than the register's own multiplexer has, and these enables come late in the ``clk_core`` cycle. A gate on them was
not tried.

Latency
-------

The bound is 32 ns, from the clk_rx edge that samples an event's last word at the west pins to the clk_tx edge that
presents its header beat at the east pins, with no other traffic. The table uses the worst phase of both pointer
synchronizers.

.. table:: Latency by stage

   ==========================================================================  ==========  ======  =======
   stage                                                                       clock       cycles  ns
   ==========================================================================  ==========  ======  =======
   input register, check stage, lane FIFO write                                clk_rx      3       7.68
   write pointer through the synchronizer into clk_core                        clk_core    3       2.67
   END entry registered and popped, last beat queued, bank granted             clk_core    4       3.56
   judgement, descriptor request, acceptance, landing                          clk_core    3       2.67
   ``head_ready``, dispatch, descriptor read, hand-over to the assembler       clk_core    4       3.56
   event header formed, link FIFO write                                        clk_core    2       1.78
   write pointer through the synchronizer into clk_tx                          clk_tx      3       3.84
   FIFO read, output register                                                  clk_tx      2       2.56
   total                                                                                           28.3
   ==========================================================================  ==========  ======  =======

This leaves 3.7 ns of margin. The bank grant goes to the port and not back through the tracker, and the arrival
needs no read of the written beats. Write data goes from each port's queue register to the bank input registers
in two cycles, through the write crossbar's stage register, and read data from the memory outputs to the register at
the east end in one cycle. The stage register holds each bank's grant and write request and each port's row and data
(1,160 flops). It was added after run 10, whose slowest clk_core endpoints were the bank input registers, fed from
the end of the arbitration through the grant's fan-out to 136 select gates. Neither bus is on this path, so the
latency run is unchanged. Any stage added on the path must come out of the margin, count against the scan limit and
be shown in the latency run.

Sizes and margins
-----------------

Bandwidth
~~~~~~~~~

Eight lanes at 64 bits and 390.625 MHz bring 200 Gb/s, which is 1.5625 G beats/s or 1.39 bank writes per core cycle
when every beat is full. The two links take 2 x 128 bits at 781.25 MHz, also 200 Gb/s, so reads reach at most 1.39 per
cycle. Each bank takes one access a cycle, and the eight banks together have 8, so a bank is busy 35% of the time at
full load. Ports whose write positions meet on one bank write it in consecutive cycles and move on together. A read
that finds its bank reserved by a write holds back that bank's write grants for one cycle, at most one cycle in three,
so each assembler keeps its link's rate and each port its lane's wherever the ports' positions are. Because every
fragment starts on a beat, a fragment of w words costs ceil(w/2) writes and reads, which is at most one padding word
per fragment. The output of an event is never longer than its input, because the event header (2 words) replaces eight
trailers. With one-word payloads every fragment is one beat, and the banks see 1.04 G writes/s.

Buffer
~~~~~~

The 64 pages hold 32 KB. With 16 pages held by the ports, 48 pages (24 KB) are left for events in flight, which is
983 ns of input at full rate, or about six events of 992 32-bit words. The 48 slots are not the limit at the test
sizes. They bound the skew between lanes for short events to 48 events.

Wires across the bank row
~~~~~~~~~~~~~~~~~~~~~~~~~

The write bus carries 8 x 136 = 1,088 bits (128 data and 8 row bits per port) across the row. M4 (48 nm pitch) and
M6 (64 nm pitch) give 36.5 horizontal tracks per um, so a 40 um band has 1,458 tracks and the bus uses 75% of them.
Each channel takes 2 x 138 bits from above and 2 x 128 read bits below. Its 12 um give 437 vertical tracks on M5 and
M7 for each half. The read side carries 2 x 128 = 256 bits to the east edge in the south band.

Scan
~~~~

Every flop except the 18 flops of the nine reset synchronizers is a scan flop with a synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. The design has about 18,500 flops. The 24 tester channels allow 24
chains of at most 1,000 flops, which leaves about 20% of room. Each chain stays in one clock domain and is stitched
by placement. The planned split is 5 rx chains (about 900 flops each), 17 core (about 760), 1 tx and 1 ring,
adjusted to the flop counts of the first synthesis so that the chains of a domain are balanced. No chain ends on a
synchronizer's first stage.

Hold
~~~~

Hold buffers and delay cells must stay under 10% of the standard-cell area. The budget gives 3% to the memory input
pins (50 ps of hold at every corner), 2% to shift paths, 1% to capture crossings after the test branches are
balanced, 2% to functional paths, and keeps 2% in reserve. Hold is repaired at every corner with margin at the fast
corner.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grid is sized for the power that sign-off measured on run 10's routed layout at TT with the workload activity,
123 mW, which draws 175 mA per rail at 0.7 V. The memory figures are estimates, because each memory has only a
typical Liberty view and counts at that view plus its budget (2.0 mW for each bank, 0.4 mW for each descriptor
memory).

.. table:: Power at TT with the workload activity

   ========================  ==========  ========
   load                      each        total
   ========================  ==========  ========
   standard cells                        55 mW
   banks (8)                 5.2 mW      42 mW
   descriptor memories (4)   6.6 mW      26 mW
   ========================  ==========  ========

The static drop may be 3% of 0.7 V, 21 mV per rail, and the grid is designed for 2.5%. The worst load is the row
of descriptor memories at the south edge, 38 mA per rail within 55 x 28 um, about eight times a bank's current per
unit area. Straps of width w at pitch p act as a sheet of 0.4 p / w ohm, and a bump that carries a current I drops
about I 0.4 p ln(R / r) / (2 pi w) out to R = 25 um from its r = 1.6 um feed. With 20 mA at each of the two bumps
of a rail beside the row, 1.6 um straps drop 47 mV at a 21.6 um pitch and 24 mV at 10.8 um, before M6 and M7 share
the current. M8 and M9 therefore take the M7 pitch of 10.8 um, their densest, with 1.6 um straps, the widest whose
V8 arrays are known to pass. They carry no signals, so the mesh costs no tracks.

.. table:: Power grid, per rail

   ==================  ==========  ==========  ====================
   layer               width       pitch       signal tracks taken
   ==================  ==========  ==========  ====================
   M1 and M2 rails     18 nm       0.54 um
   M5                  0.12 um     5.4 um      5%
   M6                  0.288 um    5.4 um      14%
   M7                  0.544 um    10.8 um     12%
   M8 and M9           1.6 um      10.8 um     power only
   ==================  ==========  ==========  ====================

Each bank gets M5 straps at 2.7 um across its M4 supply pins, joined to the core's M6 straps. Each descriptor
memory gets M5 and M6 straps at 1.35 um and M7 straps at 2.7 um, and its M7 straps land on the M8 mesh. These take
about half of the M6 and M7 tracks above the four descriptor memories, which cover 1.5% of the die. On the test bed
below they lower the worst drop by 4 mV, whereas halving the core's M6 or M7 pitch gains under 1 mV for 14% or 12%
more of that layer's tracks.

Each rail has one bump per 50 x 50 um. The rows stand 50 um apart and 14 um in from the north and south edges, and
each row alternates VDD and VSS every 25 um, so both rails reach every edge and both have a row over the descriptor
memories. A bump sits on the crossing of its own rail's M8 and M9 straps nearest its place in that pattern. A bump
between two M8 straps sends its whole current along one M9 strap to the next crossing, which cost 9 mV at the
descriptor memories. The sign-off configuration lists every bump.

The drop was measured on run 10's routed layout with its grid rebuilt, the per-instance power of that run, the
sheet and via resistances of the extraction rules, and each rail fed only at its bumps (1.6 x 1.6 um boxes on M9),
as sign-off does. The figures are estimates for the reason given above. The new grid has not yet been through
placement, routing or DRC.

.. table:: Static drop on run 10's routed layout

   ==================================================  ==========  =========  ==========  =========
   grid and bumps                                      VDD worst   VDD mean   VSS worst   VSS mean
   ==================================================  ==========  =========  ==========  =========
   run 10: M8 and M9 at 21.6 um, VSS rows from 50 um   56.9 mV     23.4 mV    112 mV      39.3 mV
   this grid                                           15.9 mV     4.7 mV     17.5 mV     4.4 mV
   ==================================================  ==========  =========  ==========  =========

The worst VDD node is in the third descriptor memory and the worst VSS node in a memory clock buffer between the
third and fourth, so the row of descriptor memories sets the grid. The drop check after placement spreads the cell
figure by area and feeds the grid from the analysis tool's own 50 um bump array, so it only catches gross faults.

Protocol models
---------------

The slot, page and dispatch protocol was model-checked in Murphi (Rumur) before the RTL was trusted. The two models
are run by ``make model``, outside CI, with the verifier compiled at -O2 on two threads. Each checks the ownership of
pages and slots, the data that every read returns, the order of events, and deadlock. ``make model-broken`` applies
a broken variant's patch to a copy of each model and requires a counterexample.

.. table:: Model results

   ========  ====================================================  ===========  ===========  =========  ===========
   model     size                                                  states       rules fired  time       result
   ========  ====================================================  ===========  ===========  =========  ===========
   messages  2 ports, 2 slots, 3 events, 2 assemblers,             6,102,334    24,812,662   82 s       no error
             3 pages of 2 beats
   pipeline  2 ports on one descriptor memory, 2 slots, 3 events,  1,166,153    2,861,347    106 s      no error
             2 assemblers, 2 fragments a port, cycle by cycle,
             with the fix of P2
   pipeline  the same without the fix of P2, as at be09eaf         below 100 k  below 250 k  1 to 2 s   P2 found
   messages  broken: pages released when an event has been sent    below 700 k  below 2.5 M  2 to 11 s  error found
   pipeline  broken: hand-over without ``compare_settled``         below 25 k   below 60 k   0 to 1 s   error found
   ========  ====================================================  ===========  ===========  =========  ===========

The times are for two threads on a shared machine and vary by about a third with its load. In the runs behind this
table the messages model took 82 to 115 s and the pipeline model 106 to 136 s. The pipeline model spends 25 to 35 s
on the state search and the rest on its liveness check, which runs on one thread. With two threads the first
counterexample is not always the same one, so the counts of the failing runs vary from run to run.

The messages model follows every fragment from its lane to its pages, its descriptor, the assembler that reads it
and the release of its pages. Every beat carries a tag of its fragment, and every read is checked against the
descriptor's fragment. Freeing a page that holds a live fragment, reading another fragment's data, a descriptor
outside the window, a second descriptor for one slot and source, and a page that is still held when traffic is over
are errors.

The pipeline model is one clk_core cycle per step, and it follows the RTL register for register along the descriptor
path, with the two-cycle compares of commit be09eaf and the fix of P2. Each port holds a queued fragment behind the
one being judged, the judgement steps (check, run of marks, two settle steps, issue and acknowledge), its copies of
the head and the tail taken a cycle late, a second copy of the head a cycle older, the head seen valid two cycles
after its copy, the compared event in a register of its own, and each event-number compare in two register stages.
The compared event holds the checked event while the check step waits, follows the queued event while there is one,
and follows the lane's entry register otherwise. An empty header is compared from the entry register in the cycle it
is queued. The port keeps the three flags from which ``compare_settled`` is formed, and hands a fragment over only
when it is set. The expected event moves to the following event when a fragment passes its check, and in the second
cycle after a pass the start of the marks is compared from the following event. The port also holds the first write
event and the descriptor request. The descriptor store rechecks each request against the head at acceptance, lets
only requests that are not late take part in the arbitration of the two ports, and answers from a register in the
next cycle. It ignores the port's request in that cycle. The write lands in the memory and in its arrived bit a
cycle after acceptance. The model also holds the absent marks, ``head_ready`` and the timeout flag formed from the
registers' next values, the overlapping dispatch and retire stages on the one read port, and assemblers that offer
themselves from a register.

The pipeline model reports these as errors:

- a descriptor that lands after its event was read, outside the window, in another event's slot, in the slot being
  retired, or a second time for one slot and source
- a dispatch of a head that was not found ready, and an event or a retire that differs from the acknowledged writes
- an acknowledge without a request
- a compared event that differs from the fragment being checked or the one queued
- a fragment handed over before its compares describe it, a check step that reads compares of another event, or
  a duplicate compare of an expected event that has since moved, and an issue step that reads compares of another
  write event
- a run of marks that does not lie below the judged event inside the window, or that starts before the expected
  event
- a write event or head event that steps in the cycle after it moved, because the RTL then adds the low byte to a
  stale upper part
- any use of a register that the RTL leaves stale, because such registers are undefined in the model
- a state from which traffic cannot end

What the models found
~~~~~~~~~~~~~~~~~~~~~

Each finding below is fixed in the rules above, and each counterexample is a case for the testbench.

.. table:: Counterexamples

   ====  ===========================================================  ============================================
   case  counterexample                                               fix
   ====  ===========================================================  ============================================
   M1    A fragment ends exactly at the end of a page while the       The last beat of a page is written only
         free list is empty, so the port has no next page. Its        when the next page is linked, so a full
         retire asks for one extra page, which still holds the        page is always behind the write position.
         port's write position. The walker frees it and walks past
         the end of the port's chain.
   M2    A good fragment that filled its page waits for the head      The release with nothing outstanding waits
         to be set. The port has nothing outstanding and releases     until no judged good fragment is held and
         every page behind its write position, the fragment's page    no descriptor write is open.
         among them.
   M3    A fragment fills its page with no next page at hand. The     As M1. The write position never rests at
         page granted next becomes the write page at once, but the    the end of a full page.
         release target recorded at the judgement still names the
         full page, which stays held while the lane is quiet. The
         other port runs out of pages.
   M4    A header is taken while the current page is full. A page     As M1. The position moves only when a beat
         arrives before its first beat is stored, but the             is written.
         descriptor names the full page.
   P1    ``head_ready`` is a register, so in the cycle after the      In the cycle the head advances,
         head advances it can still show the old head. The            ``head_ready`` is cleared or formed from
         scheduler dispatched the next event before it was            the new head's arrived bits.
         complete, or an event that did not exist.
   P2    A lane loses its fragment of event 1, which is dispatched    The first write event's head is taken from
         by timeout with the source marked absent. Event 2 is         ``window_head_previous``, a copy of
         dispatched on the other port's fragment alone, and the       ``window_head`` a cycle older, which is the
         tracker's head is 3 in the cycle the lane's end entry of     head that the late compare saw. The model
         event 2 is taken, while the port's copy still shows 2.       then finds no error, and the RTL is fixed
         The late compare sees head 2, but the first write event is   the same way. Counting a fragment whose
         taken a cycle later from head 3, so the check step finds     first write event is past it as late would
         the fragment in time with a write event above it. In the     also do.
         RTL of be09eaf ``mark_count`` wraps to 127, and the port
         marks events 3 to 129 missing for its source, far beyond
         the window. The store takes them because none is late.
   ====  ===========================================================  ============================================

The first four were found on the page rules as first written, and P1 on the tracker's first timing. The pipeline
model of the registered acknowledge found no error. P2 was found on the two-cycle compares of commit be09eaf, where
the model reports it as a run of marks that does not lie below the judged event. The model fails this way within two
seconds when the first write event takes ``window_head``, as the RTL of be09eaf did. That RTL's assertions do not
see it, because the late compare does describe the head of two cycles before. A directed simulation of ``in_port``
alone in Verilator, which is not part of the repository, showed the same run of 127 marks when the tracker's head
reaches 3 in the cycle the end entry is taken, and none with the older head copy. The RTL now takes the head from
the older copy, and ``in_port`` asserts that a check step that starts missing marks has its first write event below
the checked event, and that a run of marks spans at most the window. No bench run reaches the case yet.

The broken variants show the checks at work. Releasing pages when an event has been sent lets a short event on one
link free pages that an earlier event still names (the first design-review finding), which is reported as a page
freed under a live fragment, or as the earlier event's own release walking past the port's write position. Handing a
fragment over without waiting for ``compare_settled`` is reported as a fragment handed over before its compares
describe it. In one such counterexample a check step waits for the head to be seen, then drops its fragment as late,
and in the next cycle hands over the fragment queued meanwhile, whose compares still describe the dropped one. A
store that takes a request again in the cycle of its answer lands a second descriptor for one slot and source.

What was decided
~~~~~~~~~~~~~~~~

The models needed these choices, which the rules above state:

- A dispatch and a retire may overlap on the one descriptor read port, one read a cycle, and a retire never starts
  in the cycle a dispatch starts.
- ``head_ready`` may take either form of the dispatch table. The RTL forms it from the registers' next values, and
  the pipeline model checks that form only.
- When two ports write different slots of one descriptor memory in a cycle, the winner alternates between them on
  each such conflict. A late request does not take part.
- In the cycle the acknowledge of a fragment's own descriptor reaches its port, the queued fragment is handed to the
  check step if its compares are settled. It is compared against the expected event that the acknowledged
  fragment left behind when it passed its check.
- A fragment that passes the check step is its port's last good event, even when its own descriptor is then
  acknowledged late.
- A port takes no lane entry until it has its first page after a core reset, so every fragment's start names a
  page of the port's own chain.
- The release with nothing outstanding targets the write position after the last closed fragment. Failed, late,
  duplicate and dropped fragments are all closed, so their pages go back without an event retiring.
- The memory read that captures a slot and the landing of a write in that slot never fall in one cycle, so the
  memory's read-during-write behaviour does not matter.

The pipeline model also needed these choices of its own. A judged fragment that finds the port's queue taken is
dropped at once. The RTL holds it in the entry register for up to two cycles first, and a fragment held and then
queued is the same as one judged later, which the model also tries. The first write event is computed every cycle in
the RTL but is undefined in the model while the port holds no fragment, because it is used only from the cycle after
a fragment is queued. Event numbers are compared whole, and the store's 8-bit compare rests on its assertion that
every request lies within 128 events of the head. Each compare is formed in one cycle and copied in the next, where
the RTL joins its halves, and the halves themselves rest on the RTL's assertions. The registered upper parts of the
head and write event steps are not modelled. The model checks instead that neither event moves in the cycle before
it steps.

The model does not hold the lane's entries, so the compared event is undefined in the model while it follows the
entry register. When an end entry is judged after such a cycle, the event compared in that cycle was its own
fragment's, because the fragment's data entries came before it, and the model then takes that event. An end entry
never comes in the cycle right after another judged entry. The model starts a cycle after a core reset ends, because
a port takes no lane entry before it has its first page. The head timeout and the end of an assembler's event are
rules of their own between two clocks, which keeps the rule instances of the clock to the lanes' entries. An
assembler still finishes no earlier than the cycle after the one that gave it its event.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The messages model lets each lane send at most two fragments, in non-decreasing event order, of at most two beats,
with all sources expected. It leaves out resets, link cuts, event-number wrap, priority levels and bank conflicts. A
free page is granted before anything else happens, to any port that lacks a next page, because a grant takes a few
cycles and a port fills a page in no fewer than 32. The walker runs a whole release in one step, and an assembler
reads a whole event in one step, which still sees any page freed between the dispatch and the last read.

The pipeline model has no pages and no bank writes, gets its fragments already judged, lets each port judge at most
two good fragments and uses one descriptor memory. Its check step never waits for the fragment's beats to be
granted, although it does wait for the head and at the window's far edge. With two slots a run holds at most one
mark before the fragment's own descriptor, so runs of several marks streamed every two cycles are not covered,
although the slow path does issue two marks one at a time. Its timeout may fire from the cycle in which the head's
first arrival lands, and an assembler may finish in any cycle after it starts. Neither model has the page manager's
registered walk page. The testbench covers resets, wrap, link cuts and the bank order. The grant wait and the walk
page rest on the testbench and the RTL's assertions.

Testbench and mutants
---------------------

The testbench has twelve runs (``design.json``), all passing with 199.94 Gb/s sustained and 20.96 ns of latency
without contention. They cover 99.1% of the RTL's lines and 99.3% of its branches by signoff's coverage check. Of
signoff's mutants, the benches caught 27 of 30 drawn over all modules and 17 of 20 in control logic before the clock
gates, and 26 of 30 and 17 of 20 at commit 6a70751, where one new survivor is in a gate: the clock inverted at the
gate of the dispatched-event counter moves the counter's update half a cycle earlier. At the pins it can change only
whether a ring read that meets a dispatch in the same core cycle returns the count before or after that dispatch, and
the interface leaves that order free (interface, section "Where requests meet": a register read and a counter update),
so no test written from the specification can fail on it. It stays a survivor, with no better test. The runs of the
lane-overflow, core-reset, event-wrap and bank-step faults are the second parts of the order, window, short and
reset_core runs (``+then=``), each after a full restart of every domain. With them, the twelve runs alone caught 26 of
30 and 18 of 20 at commit afa78b4 (RTL of c9c7fca), and cover 99.0% of the lines and 99.1% of the
branches. The survivors there are the gate's and five of the table below. The testbench sees only the pins, as signoff
requires, and signoff simulates each mutant without the RTL's assertions, so a mutant is caught only by what it
changes at the pins. The table gives the outcome for each mutant that survived the runs before the latency run's turns
step and the order run's walker tries were added. Both new steps fail on a copy of the RTL with the fault made by
hand, and pass on the RTL. Of the rest, five change no output and the read path's mutant shows only in idle cycles
inside events. None was proved equivalent by a tool. The twelve runs take about 14 s of simulation together.

.. table:: Mutants that survived the earlier runs

   ================================================  ============================================================
   mutant                                            outcome
   ================================================  ============================================================
   ``desc_store`` memory 3 prefers its even port     Caught by the latency run. Its last step streams empty
                                                     fragments on one port of every memory while the other port
                                                     writes a run of 40 marks, first with the marks on the even
                                                     ports and then on the odd ones. A port gets an acknowledge
                                                     at most every two cycles, so a port that takes turns with a
                                                     run of marks judges a fragment about every 3.5 cycles, and
                                                     one that loses every conflict only every four. The fragments
                                                     come four at a time between control blocks, one every 3.6
                                                     cycles on average. With the mutant, port 7 falls behind,
                                                     three of its fragments are dropped as window drops, and
                                                     their events go out without source 7. The storms before this
                                                     step pass with the same fault on all four memories.
   ``read_path`` second link never favoured          Survives. Link 0 wins every shared bank. Which link reads a
                                                     shared bank first changes neither the content nor the order
                                                     of any link's beats, only the cycle in which a beat of link
                                                     1 enters its link FIFO. An assembler asks for one bank in
                                                     two cycles running only at a fragment boundary, so a lost
                                                     turn costs link 1 a cycle or two, and at 0.69 reads a cycle
                                                     the eight-entry link FIFO absorbs it. At the pins this shows
                                                     only as idle cycles inside an event, which the specification
                                                     does not bound. A copy of the testbench that counts them
                                                     found 31 and 39 such cycles on links 0 and 1 in the workload
                                                     run, and 23 and 60 with the mutant, of about 5,100 busy
                                                     cycles on each link.
   ``page_manager`` walk always reaches its request  Caught by the order run. A request that replaces port 5's
                                                     target in a cycle in which the walker frees one of the
                                                     port's pages is taken as reached, so the walk stops short
                                                     and the pages up to the new target stay held until the
                                                     port's next request. The run ends with one try per lane: a
                                                     200-word fragment of the lane, which spans four pages, and
                                                     an event of empty fragments behind it. The short event
                                                     leaves first on link 1 and retires three cycles after the
                                                     long one, so the port's last request, its release with
                                                     nothing outstanding, replaces the target while the walker
                                                     frees the long fragment's pages. STATUS must then read 48
                                                     free pages. With the mutant it reads 46 after the try of
                                                     lane 5. The same fault on any other single port is caught as
                                                     well.
   ``in_port`` queue empty ignores slot 0            Survives, and changes no output. The release with nothing
                                                     outstanding can start while the last beat of the last closed
                                                     fragment still waits in write slot 0. That fragment failed
                                                     its check or was dropped, because one that lands stays
                                                     outstanding until its event retires, so no event reads the
                                                     beat. The release frees the page that holds the beat only
                                                     when it is beat 31 and the write position has moved to the
                                                     next page, and then only a few cycles early, as the same
                                                     release follows once the beat is granted. The beat is
                                                     granted within a few core cycles, because each other port
                                                     asks for one bank at most once every eight beats. The page
                                                     must first pass the walker and the free list, and its next
                                                     port writes 31 beats into it, at least 159 ns, before it
                                                     writes beat 31, so the waiting beat never overwrites live
                                                     data.
   ``rx_lane`` constant bit 13 of a FIFO entry       Survives, and is equivalent. It is bit 13 of the ERROR entry
                                                     for a bad header, whose code is in bits 1:0. The port reads
                                                     the rest of an entry only for HEAD, DATA and END entries
                                                     (header fields, payload words and the CRC result), so
                                                     nothing reads the bit. Signoff's proof did not decide it
                                                     within its time limit.
   ``in_port`` fragment beats, bit 9 stuck at 0      Survives, and is equivalent. The count of stored beats is
                                                     read only to form the stored word count of a truncated
                                                     fragment. Bit 9 is set only at 512 stored beats, which are
                                                     all the beats of a fragment of 1,023 payload words. A
                                                     truncated fragment has lost a beat and stores at most 511,
                                                     so its count is the same.
   ``reset_sync`` lane-side first stage stuck at 1   Survives, and changes no output. The core side of the lane
                                                     FIFOs and the ports' lane state leave reset one or two
                                                     clk_core cycles after their pins rise, a cycle earlier than
                                                     stated under Resets. The same pins hold the lane FIFO's
                                                     write side in reset for two or three receive cycles, in
                                                     which the lane pushes nothing, so the FIFO is still empty
                                                     in that cycle. After a core reset, the port is still
                                                     held in that cycle by the core reset's own synchronizer.
   ``out_assembler`` clear without the core reset    Survives, and is equivalent. The assemblers' link reset
                                                     comes from ``rst_core_n`` and ``rst_tx_n`` together, through
                                                     a synchronizer on clk_core like the core reset's own, or
                                                     straight through in test mode. It is asserted whenever the
                                                     core reset is and released no earlier, so the clear does not
                                                     change.
   ================================================  ============================================================

The errors run also covers the hand-over that waits for its compares. Each lane sends a duplicate behind a run of
marks, then a one-word fragment whose END entry comes one receive cycle closer to the hand-over on every try, until
it waits past the stall limit and is dropped as a window drop. The try before that queues the END entry in the cycle
after the hand-over. With the wait removed, that fragment is judged on the duplicate's compares and dropped as a
duplicate, and the run fails on the port counters. After a check step that waited for grants and then passes, the
next hand-over comes with the acknowledge two cycles later, when the compares already describe the queued fragment.
The wait matters there only when the waiting step finds its fragment late because the head passed its event during
the wait, and no run arranges that.

The window run reaches P2. On each lane in turn, the lane loses its fragment of an event, which times out with the
source marked absent, and the next event goes out on the other lanes' empty fragments alone. The lane's one-word
fragment of that event ends one receive cycle later on each of six tries, so that it lands in the first tries and is
dropped as late in the last. Each lane's tries start 242 receive cycles after the previous lane's, which shifts them
by 113 ps against the core clock, so that on some lanes the end entry is taken in the cycle the head moves. A copy of
the RTL that reports each check step where the first write event of the fix and the RTL's own would differ found two
to four such lanes with seeds 1 to 6. The event after every try must arrive whole, and every port's counters must
match exactly at the end of the run. Without the fix of P2 the first such try marks 127 events missing for its lane,
the next event goes out without its fragments, and the run fails on the scoreboard. With assertions off and the error
limit raised, it also fails on the port counters (missing_marked 127 where 0 to 1 are expected). With the fix in
``in_port``, all twelve runs pass.
