evb_slice design review
=======================

The plan was reviewed against the requirements by reviewers who had no part in it. They worked concrete cases
through it and reported only faults they could show. The first review (R1 to R12) covered the plan before any
design work. The second (S1 to S6) covered the slot, page and lane rules as they were first fixed for the RTL. T1
concerns the register reset values of the RTL. The third (C1 to C13) covered the core clock distribution, given the
requirements and the clocking section of the specification with the figures of trial J7, before run 19. U1 to U5
are the findings of the review of release 1.0. The fourth (V1 to V12) covered the change of trial K9 to the core's
clock gates and the routed ECO's threshold swaps, given the requirements and the clocking sections of the
specification, while run 20 ran. The fifth (W1 to W6) covered the mends of four RTL faults at commit a9fc6b7 (a port
that fell behind empty fragments, a lane that hunted after a core reset, the duplicate compare at 2^31, and reads
starved by ports writing one bank in step), given the requirements, the specification and the interface, with bench
runs of its own cases on that commit and the one before it. Every finding was fixed in the plan or answered. The bench results
are those of commit 07cdd4a on the RTL, except where a commit is named. The runs on the netlists are those of run 10
(commit be09eaf) and run 11 (synthesis at commit e6075b8), the last to reach sign-off, where each is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Pages are freed under a live read when the assemblers finish out of order. Event 40 (200 words a lane, about
       25 pages) goes to assembler A and event 41 (1 word a lane) to B, which finishes first. Retiring 41 moves every
       port's release point past event 40's fragments, so their pages are refilled while A is still sending.
     - serious
     - Events retire in dispatch order. A port releases pages only when an event and every earlier one have been
       sent.
     - Murphi messages model, and its broken variant. Bench run with a long event followed by short ones and
       ``tx_ready`` held low on the long event's link, checked word for word: test=order, passing.
   * - R2
     - A slot is written again before its descriptors are read. Port 5 waits at the window edge with an empty
       fragment for event 1064. The scheduler dispatches event 1000 and clears slot 8, port 5 writes slot 8, and the
       assembler reads it. A fragment still arriving when its event times out fails the same way.
     - serious
     - The scheduler reads the head's descriptors before it clears the slot and advances the head. The arrived bit is
       set when the write lands, and a fragment whose event has been dispatched is late, dropped and counted.
     - Murphi pipeline model. Bench test=window (a lane held at the window edge, a fragment that outlives the
       timeout), passing.
   * - R3
     - Word packing doubles the bank traffic of short fragments. With every fragment one payload word long and each
       page pointer on an odd word, each fragment straddles two beats: 1.85 writes a cycle, and the in-order reads
       fall to 0.77 a cycle, so the output carries 80% of the input.
     - serious
     - Every fragment starts on a beat and its last beat is padded, so it costs ceil(w/2) writes and reads. The
       assembler realigns fragments onto words, and the output is never longer than the input.
     - Bench run test=workload and a run with one-word payloads at full load, both against the throughput goal of
       199 Gb/s: test=workload 199.94 Gb/s, test=short 199.91 Gb/s, passing.
   * - R4
     - One dead lane throttles the slice to one event per timeout. Lane 5 stops but stays expected, each head waits a
       whole timeout, and about 98% of the good data is dropped.
     - serious
     - A source is marked absent when a head times out without it, and completion ignores it until it delivers a
       good fragment again.
     - Exercised by the Murphi messages model, which checks that every event leaves. Bench test=lane_stop, which stops one lane in
       mid-traffic and resumes it, passing.
   * - R5
     - A reset of one domain desynchronizes the window and the FIFOs. A core reset at event 10^8 sets the head to 0
       and the ports mark 10^8 events missing. An rx reset moves a Gray pointer by three bits at once. Event-number
       wrap fails like the core reset.
     - serious
     - Each dual-clock FIFO resets as a whole. After a core reset the head and each port's expected event come from
       the first good fragments. Event numbers are compared modulo 2^32.
     - Bench runs of each of the four resets alone in mid-traffic with an access in the first cycle after it, and a
       run across the event-number wrap: test=reset_core, test=reset_lane, test=reset_link (wrap in test=reset_core
       and test=vectors), passing.
   * - R6
     - Skip marking and the window wait act on a header before its CRC is checked. A flipped bit 5 in lane 3's header
       for H+1 reads H+33 and marks 32 events missing. A flipped bit 20 makes the fragment wait 2^20 events. Empty
       fragments have no trailer.
     - serious
     - The window check, skip marking and arrival wait for the trailer's CRC or for the empty header's own check (a
       CRC-8 over every header). Beats of a failed fragment are passed over at release.
     - Bench error run with single-bit flips in headers of empty and non-empty fragments and in payload and trailer
       words: test=errors and test=vectors, passing.
   * - R7
     - The write bus does not fit. Each channel would take all 1,088 wires into 12 um, and a 33 um north band is 91%
       full.
     - serious
     - Each pair's selects and arbiters sit in the north band above its channel, so only 2 x 138 bits drop into it.
       The band is at least 40 um, for a core of about 320 x 160 um.
     - Congestion map of run 02: four GCells over by one track at placement, at the bank channel
       mouths and in the north band. Run 06: global routing with the clock trees has no overflow, with its peak
       (86%) in the north band and at the channel mouths. Run 10: no overflow, peak 84% at the same places, and
       detailed routing with no violation. Run 11, with the write crossbar's stage register: no overflow at global
       route, detailed routing with no violation, and signoff's routing group passing.
   * - R8
     - The unit totals, the flop count and the chain split were wrong: 56,200 instances and 19,630 flops, and 27
       chains against 24 channels with two bus stages.
     - serious
     - A corrected table (about 52,000 instances, 18,500 flops), one cycle on each bus, two-beat port queues,
       four-word lane FIFOs and 5 rx, 17 core, 1 tx and 1 ring chains.
     - Run 01: 17,755 flops but 96,210 cells, twice the table, so the planned size is corrected
       in the specification. Run 02: 24 chains of at most 783 flops, flushed intact by the scan check. Run 10: 20,440
       flops in chains of at most 910, flushed intact by the scan check on the routed netlist.
   * - R9
     - The latency table left out the write path. The plan's own stages make 29 to 31 ns, not the 25.6 ns claimed.
     - serious
     - The grant goes straight to the port, and the table lists every stage: 27.4 ns in the plan, 28.3 ns with the
       port's lane entry register, leaving 3.7 ns of margin. An assertion checks that no read reaches a bank before
       the write it depends on.
     - Bench test=latency: 20.96 ns against the bound of 32 ns, over every lane and bank. The
       read-after-write assertion holds in every run, and so does the write crossbar's assertion that no read meets
       the row whose write is granted in the same cycle, added with the crossbar's stage register (commit e6075b8).
       The stage register is off the latency path, and the latency is unchanged.
   * - R10
     - More than 64 slots cannot fit the descriptor memories, which have 64 words.
     - minor
     - ``SLOTS`` is set between 48 and 64.
     - Run 01, which set ``SLOTS`` to 48.
   * - R11
     - The locked size bar of 100,000 cells lets synthesis reach three times the planned size.
     - minor
     - Not changed. The locked figure is a ceiling against synthesis settings, which alone move the count by half,
       and the planned size is held by the project's own count against 50,000 placed instances.
     - Cell count of each synthesis in the run records (runs 01, 02, 06, 07 and 10: 107,332 cells at commit be09eaf).
   * - R12
     - The platform's memory models OR each write into the old contents, and the register file's model has one
       address and one clock, so a netlist simulation corrupts every reused page.
     - serious
     - The memory wrappers come with simulation models of their own that match the Liberty views.
     - Bench test=order and test=workload rewrite every page on the RTL, passing. signoff's gate simulation ran
       all twelve runs on run 10's synthesized and routed netlists, from random starts and from all ones, and all 24
       items passed. On run 11's netlists its 24 items passed too.
   * - S1
     - A lane whose fragments all fail their CRC, or all arrive late, never has a descriptor to retire. Its release
       point never moves, its beats take every free page, and the good lanes truncate.
     - serious
     - A port with nothing outstanding releases every page behind its write position after its last closed
       fragment.
     - Murphi messages model (no page held when traffic is over). Bench test=errors, with one lane of CRC-failing fragments and
       one of late fragments, passing.
   * - S2
     - A descriptor write in flight during a dispatch lands in the slot's next event. Head event 100 in slot 5 lacks
       source 3 and times out, port 3's descriptor for event 100 passes the window check in the same cycle, and it
       lands in slot 5 after the head has moved on, where event 164 finds it.
     - serious
     - The descriptor store rechecks every write when it accepts it: a write for an event before the head, or for
       the head while the dispatch freeze is asserted, is dropped as late and counted.
     - Murphi pipeline model, and its broken variant. Bench test=window sweeps a descriptor write across the
       dispatch of a timed-out head, passing.
   * - S3
     - The two-entry retire list idles a link when event sizes differ. With events of 320 and 80 output beats
       alternating at full input rate, link A sends a long event while B finishes two short ones, the list is full,
       dispatch stops, and B idles until the buffer overflows.
     - serious
     - Slots are held until retire, the retire follows dispatch order without a list, and the window's far edge
       counts from the oldest unretired event.
     - Murphi messages model (out-of-order finish, retire order). Bench test=short, with events of unequal sizes at full
       rate (links busy 98.6% and 97.8%), passing.
   * - S4
     - There was no defined resynchronisation after an error or reset. A bit error in a header's word count, or an rx
       reset in mid-fragment, leaves a lane that receives back-to-back fragments without a fragment boundary it can
       trust.
     - serious
     - Senders put control blocks between fragments at least once every 1,026 blocks. After an error or a reset a
       lane discards blocks until a control block.
     - Bench test=reset_lane (a word-count bit error, ``rst_rx_n`` released in mid-fragment)
       and test=vectors, passing.
   * - S5
     - A healthy lane that arrives last can stay excluded after one timeout. Marked absent once, its fragments keep
       arriving just after their events leave, are dropped as late, and never clear the mark.
     - serious
     - Any fragment that passes its check clears its source's absent mark, including one then dropped as late or
       duplicate.
     - Exercised by the Murphi messages model. Bench test=lane_stop, in which a lane marked absent recovers through a late and a
       duplicate fragment, passing.
   * - S6
     - A core reset stalls the first event for a timeout. The head is taken from port 0's first header, event 5000,
       while port 6's first good fragment is 5003. Port 6 expects 5003, so events 5000 to 5002 wait a whole timeout
       for source 6 and the pages fill meanwhile.
     - serious
     - A port whose first good fragment is ahead of the head marks the events from the head up to it missing.
     - Exercised by both Murphi models, which start with the head unset. Bench test=reset_core, passing.
   * - T1
     - A slice left at its reset configuration loses data on every lane when one lane stops. TIMEOUT reset to 0x400,
       16,384 core cycles (14.6 us), while the 48 free pages hold 983 ns of input at full rate. Lane 5 stops in the
       middle of a fragment and the head waits for it. The seven live lanes fill the free pages within about 1 us,
       and their fragments are truncated for about 13 us until the head times out.
     - serious
     - TIMEOUT resets to 0x20, 512 core cycles (455 ns), which the specification derives from the free pages and
       the bench's margin (Completion, timeout and absent sources). A first choice of 0x40 (910 ns) was too long.
     - Bench test=dead_lane, run by signoff's coverage and mutants as an extra bench. It reads TIMEOUT at its reset
       value, stops one lane in mid-fragment at full load, and requires every later fragment of the other seven
       lanes whole, the stopped lane missing from the stalled event on, and TIMEOUTS at 1. On a copy of the RTL with
       the reset value 0x400 it fails: the stalled event is not sent within 2 us of the stop, and when it times out
       every live lane's later fragments arrive truncated. With 0x40 it failed at 7 of 24 seeds (seed 2 among them),
       one or two fragments truncated while the free pages were exhausted. With 0x20 it passes at seeds 1 to 24.
   * - C1
     - The routing margin is not shown. The 14.4 ps left below 350 ps rests on run 18's tree builder (2.6 ps from
       tree database to routed), while the scripted trunk's wires are longer and may route on M4, whose resistance is
       above M5's. A 6% rise over the gated path's 242.5 ps after the root uses it up.
     - fault
     - Measured, not assumed: the routed and extracted database is timed by the project's clock report. Run 19 read
       350.4 ps at SS, 14.8 ps over the estimate, so the finding stands and the limit is missed by 0.4 ps.
     - Run 19, the project's clock report on the routed database with the SPEF of each corner.
   * - C2
     - With the 5% late derate, 335.6 ps becomes 352.4 ps.
     - fault
     - None. Insertion is measured without the derates, as in every run, and the specification says so. The derates
       apply to the paths that sign-off times.
     - The specification, section Core clock distribution. Sign-off's setup and hold groups with the derates, run 19.
   * - C3
     - Both extremes of the core's spread are gated pins, so the skew lies within the gate trunk's feeders, which
       have no trim, and the gate's delay scales differently across corners than a buffer's.
     - fault
     - Judged on the three corners' extracted wires before a trim is added. Run 19: skew 77.5, 71.1 and 69.0 ps at
       SS, TT and FF, both extremes gated registers of the register block. No trim was added.
     - Run 19, the project's clock report at SS, TT and FF.
   * - C4
     - The clock gates' clock pins arrive about 109 ps before the latest launching flops, so the enables lose that
       share of the cycle.
     - risk
     - Judged by timing the enables.
     - Run 19, sign-off's setup at SS and the project's timing report.
   * - C5
     - In shift mode the gates pass the clock and the core's functional skew applies to the chains, so a hop from a
       late leaf to an early gated flop needs hold cells.
     - risk
     - Hold repair under the shift constraints runs after the tree (test_hold) and in the routed ECO.
     - Run 19, hold per mode and corner and the hold-cell share in the project's checks.
   * - C6
     - The memory pins' skew against their own registers is not given.
     - risk
     - The memory pins are among the clock report's pins, so the domain's skew includes them. The memory views are
       typical only, so these figures are estimates.
     - Run 19, the project's clock report (16 memory pins in clk_core).
   * - C7
     - The die's centre lies in bank B3 and the halves' region centres in B0 and B6, so the root and the halves sit
       off their ideal points, and some region centres fall on the banks.
     - fault
     - Each buffer over a bank is moved to the nearer side edge of the bank and then legalized, and the two halves
       are placed at equal distances from the root, so the H's two arms stay equal. The root sits at x 167.0 um and
       the halves at 77.6 and 256.4 um.
     - Run 19's tree stage log (the root's place) and the clock report.
   * - C8
     - The test-mode order must be padded again, because the core's tree is now 51 to 67 ps faster. Pads of an
       earlier run would put the core ahead of clk_tx.
     - fault
     - The tree stage pads the test branches on the built trees, and the routed ECO orders them again on the
       extracted wires. No pad is carried over.
     - Run 19, the ECO's test-mode insertions, capture hold in the project's checks, and sign-off's hold.
   * - C9
     - The plan does not say whether the insertion limit covers the test modes.
     - risk
     - The specification now says that the limit applies to the functional clocks and that the test modes are judged
       by order and hold.
     - The specification, section Core clock distribution.
   * - C10
     - The trunk's segments of 88 to 113 um use the default rule, and no current or slew figure is given.
     - risk
     - Open. A non-default rule of double width and spacing on M6 and M7 was not applied in run 19. The kit's LEF has
       no current limits, so no electromigration check runs. Slew is judged by sign-off's slew group.
     - Run 19, sign-off's slew and capacitance groups. The rule is listed as a weakness in the README.
   * - C11
     - About 1,600 clock buffers come without a power, drop or threshold-share figure.
     - risk
     - The buffers are SLVT, as the tree builder's were, and count in the share.
     - Run 19, sign-off's power and IR groups and the cell mix check.
   * - C12
     - clk_rx reads 81.8 ps of skew on the estimate, above 80 ps, and the core misses the 60 ps and 300 ps targets of
       the specification.
     - fault
     - The receive tree is unchanged from run 18, where it read 77.5 ps routed. The targets are aims below the
       limits, and the figures are reported against both.
     - Run 19, the project's clock report on the routed database.
   * - C13
     - The clocking section said that every tree is rooted on the north side and that the tree builder builds every
       gate's tree.
     - note
     - Both sentences now describe the core's distribution.
     - The specification, sections Floorplan and clocking plan, and Clock gates.
   * - U1
     - CI took 41 minutes alone, against the aim of 20, because the placement stage's congestion estimate runs in
       CI's quick placement.
     - fault
     - The estimate is a stage of its own, which the full flow runs and a quick placement leaves out.
     - CI from a clean clone: 22 minutes, the README's figure. Still 2 minutes over the aim.
   * - U2
     - The release run was started beside make signoff and held so that its record check read the new figures.
     - fault
     - make release refuses a build whose sign-off record is missing, was made on another final database, or whose
       recorded figures are not committed.
     - The release target's guard, seen to fail on each of the three cases.
   * - U3
     - The released layout repeats only at NUM_THREADS=12, while the Makefile's default was 8.
     - fault
     - The default is 12, and the README says that the layout repeats only at that count.
     - The Makefile and the README.
   * - U4
     - The bench's order case at seed 14 and config case at seed 4 showed window drops and were not run.
     - fault
     - Both run as extra benches. The scoreboard takes a drop only under the window-drop rule and checks each port's
       window_drop counter.
     - signoff's coverage and mutant benches. Both fail on a copy of the RTL whose counter leaves out drops after the
       stall limit.
   * - U5
     - The GDS and SPEF carry the time of writing, so the release checksums cannot be reproduced.
     - fault
     - The GDS is written without time stamps and each SPEF with a fixed date.
     - Two writes of run 18's final database give equal checksums for the GDS and the SS SPEF.
   * - V1
     - The lane FIFO gates of clk_rx put about 100 ps of gate, buffer and leaf under a sink of the tree builder, so
       their flops may come out 100 ps after the domain's free flops.
     - fault
     - The tree builder balances the sinks under each gate with the free flops (trees under the lane FIFO gates are
       its own, as before). clk_rx read 71.3 ps of skew routed in run 19, and 76.6, 62.4 and 54.7 ps at SS, TT and
       FF in run 20.
     - Run 20, the project's clock report on the routed database at SS, TT and FF.
   * - V2
     - The test-mode order of 25 ps is set at FF, and the pads are delay cells, whose delay scales differently from
       the trees' wires between corners. The derates of 5% on each side take about 26 ps at FF.
     - risk
     - Hold in shift and capture is judged with the derates at every corner by sign-off and by the project's hold
       check, not by the order alone. The order is set at FF, where hold is tightest. Run 20 shows the risk: after the
       ECO's last route the transmit tree ran 44.9 ps before the core's at FF, and shift hold at the transmit data
       outputs read -16.4 ps. Open.
     - Run 20, sign-off's slack check and the project's hold check in shift and capture at SS, TT and FF.
   * - V3
     - K9's 13 ps below 350 ps rests on run 19's routing increase, measured on a gated path that K9 no longer has as
       its latest.
     - risk
     - Measured on the routed database, as C1. Run 20 read 338.0 ps at SS after the ECO's last route, 15.8 ps over
       the estimate.
     - Run 20, the project's clock report on the routed database.
   * - V4
     - The swap stage's func check does not time the crossings that are short in capture mode.
     - fault
     - The second session reads the shift constraints with the scan enable free, so the functional data inputs are
       timed on clk_test too, the crossings included. Shift and capture have the same hold constraints.
     - Run 20, the stage's log, and sign-off's slack check in capture mode.
   * - V5
     - The stage does not say which cells it may swap, and a faster clock cell or delay cell would spend the clock
       balance or the hold margin.
     - gap
     - Repair works on data paths only, so no clock cell is swapped. The delay cells are kept out by name. Every
       change is checked to be a threshold swap of an existing cell, or the stage stops.
     - Run 20, the stage's list of swaps.
   * - V6
     - The stage's margins of 5 ps (setup) and 3 ps (hold) are not tied to sign-off's extraction and derates.
     - risk
     - The stage reads the SDC with its derates. Its extraction is the one that sign-off matched in run 18 (setup
       +6.37 ps in both). In run 20 the stage read +6.30 ps after five swaps, but its database lost 20 nets' wires,
       and sign-off did not run. Open.
     - Run 20, the stage's figures against sign-off's on the same database.
   * - V7
     - K9 is balanced at SS only, and the ICGx3 is SLVT while the ICGx1 gates are LVT, so skew may move between
       corners.
     - risk
     - The clock buffers are SLVT, as the ICGx3. Skew is measured at every corner: the core read 68.9, 68.6 and
       68.9 ps at SS, TT and FF in run 20.
     - Run 20, the project's clock report at SS, TT and FF.
   * - V8
     - A gate is clocked about 100 ps before its flops, which costs the enable path about 100 ps of setup.
     - risk
     - The gates' enable pins are timing endpoints (clock gating checks) in every setup report.
     - Run 20, sign-off's slack check (setup and gating).
   * - V9
     - The stage has no cap against the 32% SLVT limit, and the power grid was sized before the trees and swaps.
     - gap
     - The stage reports the share. The limit is sign-off's, and the IR drop is measured on the final database.
     - Run 20, sign-off's goals (the SLVT share), power and ir checks.
   * - V10
     - Level-2 quadrant centres may fall on a bank, so those buffers cannot sit at their centres.
     - gap
     - A buffer whose centre falls on a memory moves to the nearer side edge of the memory, as in run 19.
     - Run 20, the project's clock report.
   * - V11
     - The memory clock pins' figures rest on the typical-only views.
     - gap
     - Every figure that includes a memory is marked as an estimate in the run records.
     - Run 20's record.
   * - V12
     - The earliest pin's gate is not named, the ICGx3 is not said to be a post-synthesis change, and 5,600 gated flops
       were taken as 30% of the design's flops.
     - note
     - The earliest gate is named in the specification. The ICGx3 is placed by the tree stage, which the equiv
       check of sign-off and the project's scan shift check follow. The design has about 21,900 flops, so 5,600 are
       about a quarter.
     - The specification, section Core clock distribution, sign-off's equiv check and the project's scan shift
       check in run 20.
   * - W1
     - Eight ports in step at one bank, a third of the events one-word fragments: an assembler reads eight one-beat
       fragments from the bank that the ports' convoy writes, each read is refused by a staged write and holds the
       writes back a cycle, so seven writes take 14 cycles, a port waits 11 and lanes 5 to 7 overflow (cut
       fragments, seed 1). Before the hold-back the same traffic truncated fragments.
     - serious
     - A bank holds back its writes only for a read refused by a staged write, and at most one cycle in three
       (commit c9c7fca). The writes keep two thirds of a contended bank.
     - Bench test=bank_step, phase of eight ports in step with one-word events, requiring no cut and no truncation
       on every port.
   * - W2
     - The hold-back puts the assemblers' request registers (east) and the banks' staged-write registers into the
       write grant loop back to the ports (west), which is one of the two loops that must close in one core cycle.
     - risk
     - Every input of the hold-back is a register, so no combinational loop forms. On run 21's global route the
       path from an assembler's request register through the hold-back to a port's request register read +5.7 ps
       at SS (estimate), behind in_port's compares at -6.06 ps. On run 21's final wires (the flow's extraction
       after the last repairs, SS) the same path, from link 1's ``rd_bank[0]`` to ``g_lane[4].u_in_port.request_bank[0]``,
       reads +13.81 ps, against +6.08 ps for the worst path of the block, and signoff's slack check, which times every
       path in every mode and corner, passed on that layout.
     - Run 21: the global route's setup report, a path report on the final database, and signoff's slack check.
   * - W3
     - An rx reset clears the cuts that a lane still owes for fragments lost to a full lane FIFO, while the
       counters survive it. With every bank's writes held for 80 core cycles (a force in the bench, not at the pins)
       and a 10 ns rx reset while one or two cuts were owed, two or three fragments a lane were counted nowhere.
     - gap
     - Not fixed. Keeping the owed cuts across an rx reset but not a core reset needs a core-only reset in the rx
       domain. The specification states the loss. At equal priority levels no lane FIFO overflows at full load, so
       no cut is owed there.
     - The specification, section Units and data flow.
   * - W4
     - The specification said the owed cut entry is pushed in the lane's next cycle. The RTL waits for a cycle that
       carries no entry and lies outside a fragment, retries while the FIFO refuses it, and lets a header written
       while the port holds the cut fragment settle it.
     - note
     - The specification now states the RTL's rule. Traced for HEAD, DATA, END, ERROR and refused cut entries and
       saturation, with no double or missed count and no ERROR entry inside a fragment.
     - Bench test=empty_burst (every fragment counted good or cut).
   * - W5
     - The fault runs pulsed ``rst_core_n`` for 20 ns, below the 30 ns that the integration notes require.
     - gap
     - The runs reset the core for 30 ns, and the core-reset run sweeps the reset across a long fragment's trailer.
     - Bench test=reset_core_lane.
   * - W6
     - With every lane sending one-word fragments, each link is busy about 77% of its cycles while complete events
       wait. One 100 ns stall of ``tx_ready`` on both links leaves a backlog of about ten events that does not drain
       while the traffic goes on, and a 120 ns stall every 720 ns fills the window and causes window drops. The
       commit before the mends behaves the same.
     - note
     - Not fixed, since the mends add no feature. The output's event rate for the shortest events is not stated in
       the specification. Bank_step's one-word phase is not held to the ideal slice's latency for this reason.
     - Open.
