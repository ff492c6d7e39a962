// Event-builder slice testbench

module evb_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import evb_pkg::*;
  import evb_bench_pkg::*;

  // Pins
  logic         clk_core;
  logic         clk_rx;
  logic         clk_tx;
  logic         clk_ring;
  logic         clk_test;
  logic         rst_core_n;
  logic         rst_rx_n;
  logic         rst_tx_n;
  logic         rst_ring_n;
  logic         test_mode;
  logic         scan_enable;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;
  logic [511:0] rx_data;
  logic [15:0]  rx_sync;
  logic [7:0]   rx_valid;
  logic [255:0] tx_data;
  logic [1:0]   tx_valid;
  logic [1:0]   tx_first;
  logic [1:0]   tx_last;
  logic [1:0]   tx_ready;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;

  evb_slice dut (
    .clk_core       (clk_core),
    .clk_rx         (clk_rx),
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .clk_test       (clk_test),
    .rst_core_n     (rst_core_n),
    .rst_rx_n       (rst_rx_n),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_data        (rx_data),
    .rx_sync        (rx_sync),
    .rx_valid       (rx_valid),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_first       (tx_first),
    .tx_last        (tx_last),
    .tx_ready       (tx_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Lanes, links and the ring
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lane_driver #(
      .LANE (k)
    ) u_driver (
      .clk_rx (clk_rx),
      .valid  (rx_valid[k]),
      .sync   (rx_sync[2*k+1:2*k]),
      .data   (rx_data[64*k+63:64*k])
    );
  end

  for (genvar j = 0; j < LINKS; j++) begin : g_link
    link_monitor #(
      .LINK (j)
    ) u_monitor (
      .clk_tx     (clk_tx),
      .rst_tx_n   (rst_tx_n),
      .rst_core_n (rst_core_n),
      .valid      (tx_valid[j]),
      .first      (tx_first[j]),
      .last       (tx_last[j]),
      .data       (tx_data[128*j+127:128*j]),
      .ready      (tx_ready[j])
    );
  end

  ring_master u_ring (
    .clk_ring  (clk_ring),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  real core_period = 0.8889;
  bit setup_done = 1'b0;
  Random random;
  int core_high_ps = 444;
  int core_low_ps = 445;
  int offset_ps[5] = '{0, 0, 0, 0, 0};
  bit [31:0] next_event = 0;
  int timeouts_low = 0;
  int timeouts_high = 0;
  real watchdog_ns = 100000.0;
  realtime test_start = 0.0;
  bit capture_clock = 1'b0;

  // Tries of the absent sweep on each lane
  localparam int ABSENT_TRIES = 6;

  // Core reset pulse, three cycles of the slowest clock that it resets
  localparam real CORE_RESET_NS = 30.0;

  // Receive time from a 200-word fragment's header to its trailer, and core reset steps across that trailer
  localparam real TRAILER_NS = 201.0 * RX_PERIOD;
  localparam int TRAILER_STEPS = 9;

  // Fragment sizes that the one-word mix of the bank run draws beside one-word fragments
  localparam int MIX_COUNTS[4] = '{17, 33, 49, 59};

  // Offsets from a wrap phase's center of the events that the ports expect next
  localparam int WRAP_OFFSETS[LANES] = '{-1, 0, 1, 2, 4, 8, 16, 32};

  // Set up the seeds, scoreboard and clock phases of a test
  function automatic void set_up_test();
    bit [63:0] mix;

    // Seed from the test's name and the run's seed
    mix = 64'(seed) * 64'h0000_0100_0000_01b3;
    for (int i = 0; i < test_name.len(); i++) begin
      mix = (mix ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
    end
    random = new(mix);
    stimulus = new(mix ^ 64'h5bd1_e995_5bd1_e995);

    board = new;
    board.core_period = core_period;
    core_high_ps = int'(core_period * 1000.0 + 0.5) / 2;
    core_low_ps = int'(core_period * 1000.0 + 0.5) - core_high_ps;
    offset_ps[0] = random.range(0, core_high_ps + core_low_ps - 1);
    offset_ps[1] = random.range(0, 2559);
    offset_ps[2] = random.range(0, 1279);
    offset_ps[3] = random.range(0, 9999);
    offset_ps[4] = random.range(0, 4999);
    $display("test %s, seed %0d, clk_core period %0d ps, phases %0d %0d %0d %0d %0d ps", test_name, seed,
             core_high_ps + core_low_ps, offset_ps[0], offset_ps[1], offset_ps[2], offset_ps[3], offset_ps[4]);
  endfunction

  initial begin
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_ring_n = 1'b0;
    clk_core = 1'b0;
    clk_rx = 1'b0;
    clk_tx = 1'b0;
    clk_ring = 1'b0;
    clk_test = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    set_up_test();
    setup_done = 1'b1;
  end

  // Clocks with random relative phases
  // A clock stops at the end of its period while setup_done is low, and starts again at its own phase when it rises.
  initial begin
    forever begin
      wait (setup_done);
      #(offset_ps[0] * 1ps);
      while (setup_done) begin
        clk_core = 1'b1;
        #(core_high_ps * 1ps);
        clk_core = 1'b0;
        #(core_low_ps * 1ps);
      end
    end
  end

  initial begin
    forever begin
      wait (setup_done);
      #(offset_ps[1] * 1ps);
      while (setup_done) begin
        clk_rx = 1'b1;
        #1280ps;
        clk_rx = 1'b0;
        #1280ps;
      end
    end
  end

  initial begin
    forever begin
      wait (setup_done);
      #(offset_ps[2] * 1ps);
      while (setup_done) begin
        clk_tx = 1'b1;
        #640ps;
        clk_tx = 1'b0;
        #640ps;
      end
    end
  end

  initial begin
    forever begin
      wait (setup_done);
      #(offset_ps[3] * 1ps);
      while (setup_done) begin
        clk_ring = 1'b1;
        #5000ps;
        clk_ring = 1'b0;
        #5000ps;
      end
    end
  end

  initial begin
    forever begin
      wait (setup_done && !capture_clock);
      #(offset_ps[4] * 1ps);
      while (setup_done && !capture_clock) begin
        clk_test = 1'b1;
        #2500ps;
        clk_test = 1'b0;
        #2500ps;
      end
    end
  end

  // Capture mode runs clk_test at 100 MHz in step with the ring master, which drives and samples on falling edges
  always @(clk_ring) begin
    if (capture_clock) begin
      clk_test = clk_ring;
    end
  end

  // Watchdog, started again with a second test
  initial begin
    wait (setup_done);
    while ($realtime - test_start < watchdog_ns) begin
      #1us;
    end
    $display("ERROR %0.3f ns: watchdog, the run did not finish", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------
  // Resets

  task automatic release_all();
    #50ns;
    rst_ring_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_rx_n = 1'b1;
    board.rx_reset_rise($realtime);
    #3ns;
    rst_core_n = 1'b1;
    board.core_reset_rise($realtime);
    #150ns;
    u_ring.received.delete();
    u_ring.tolerate = 1'b0;
  endtask

  task automatic pulse_core_reset(real length_ns);
    $display("%0.3f ns: core reset for %0.1f ns", $realtime, length_ns);
    rst_core_n = 1'b0;
    board.core_reset_fall();
    #(length_ns * 1ns);
    rst_core_n = 1'b1;
    board.core_reset_rise($realtime);
  endtask

  task automatic assert_rx_reset();
    $display("%0.3f ns: receive reset asserted", $realtime);
    rst_rx_n = 1'b0;
    board.rx_reset_fall($realtime);
  endtask

  task automatic release_rx_reset();
    $display("%0.3f ns: receive reset released", $realtime);
    rst_rx_n = 1'b1;
    board.rx_reset_rise($realtime);
  endtask

  task automatic pulse_tx_reset(real length_ns);
    $display("%0.3f ns: transmit reset for %0.1f ns", $realtime, length_ns);
    board.tx_reset();
    rst_tx_n = 1'b0;
    #(length_ns * 1ns);
    rst_tx_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Register ring

  task automatic ring_read(input bit [8:0] address, output bit [31:0] value);
    bit rejected;
    bit returned;
    u_ring.access(1'b0, address, 32'h0, 4'd0, 1'b0, value, rejected, returned);
    if (rejected) begin
      board.error($sformatf("read of register %03h rejected", address));
    end
  endtask

  task automatic ring_write(input bit [8:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit rejected;
    bit returned;
    u_ring.access(1'b1, address, value, 4'd0, 1'b0, unused, rejected, returned);
    if (rejected) begin
      board.error($sformatf("write of register %03h rejected", address));
    end
  endtask

  task automatic expect_register(input bit [8:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    ring_read(address, value);
    if (value != expected) begin
      board.error($sformatf("register %s (%03h) is %08h, expected %08h", name, address, value, expected));
    end
  endtask

  function automatic string outcome(bit returned, bit rejected);
    if (!returned) begin
      return "lost";
    end
    return rejected ? "rejected" : "served";
  endfunction

  task automatic write_expected(input bit [7:0] value);
    board.mask_write_start(value);
    ring_write(ADDR_EXPECTED, {24'h0, value});
    board.mask_write_done($realtime + 300.0);
  endtask

  // ------------------------------------------------------------------
  // Traffic

  function automatic int queued_blocks();
    int longest;
    longest = 0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_queue[k].size() > longest) begin
        longest = lane_queue[k].size();
      end
    end
    return longest;
  endfunction

  // Last event of the run, sent by every lane after a control block
  function automatic void put_final(int count = 1);
    int counts[LANES];
    stimulus.same_counts(count, counts);
    for (int k = 0; k < LANES; k++) begin
      stimulus.control(k);
    end
    stimulus.event_fragments(next_event, counts);
    board.set_final(next_event);
    next_event++;
  endfunction

  task automatic wait_lanes();
    while (!stimulus.lanes_empty()) begin
      @(negedge clk_rx);
    end
    repeat (4) @(negedge clk_rx);
  endtask

  task automatic wait_event(input bit [31:0] number, input real limit_ns);
    realtime limit;
    limit = $realtime + limit_ns;
    while (!board.epoch.seen.exists(number) && $realtime < limit) begin
      @(negedge clk_tx);
    end
    if (!board.epoch.seen.exists(number)) begin
      board.error($sformatf("event %08h not sent within %0.1f ns", number, limit_ns));
    end
  endtask

  task automatic wait_all_sent(input real limit_ns);
    realtime limit;
    limit = $realtime + limit_ns;
    while ((!board.epoch.head_known || board.unseen_events() > 0) && $realtime < limit) begin
      @(negedge clk_tx);
    end
    repeat (40) @(negedge clk_tx);
  endtask

  task automatic drain(input real limit_ns = 5000.0);
    wait_lanes();
    wait_all_sent(limit_ns);
    board.check_complete();
    board.check_leftovers();
  endtask

  // Start every run with one event of the same size on every lane, which fixes the first event
  task automatic start_traffic(input bit [31:0] first_event);
    int counts[LANES];
    next_event = first_event;
    stimulus.same_counts(3, counts);
    stimulus.event_fragments(next_event, counts);
    next_event++;
  endtask

  // ------------------------------------------------------------------
  // Checks at the end of a run

  // Lanes outside the run's set still have their window drops read, so that every drop the scoreboard took is held
  // to the port's own count.
  task automatic check_port_counters(input bit [7:0] lanes, input bit [PORT_COUNTERS-1:0] selected = '1);
    int low[PORT_COUNTERS];
    int high[PORT_COUNTERS];
    bit [31:0] value;
    string names[PORT_COUNTERS];
    names = '{"good", "crc_error", "framing_error", "header_error", "cut", "truncated", "late", "duplicate",
              "window_drop", "missing_marked"};
    for (int k = 0; k < LANES; k++) begin
      bit [PORT_COUNTERS-1:0] read;
      read = lanes[k] ? selected : PORT_COUNTERS'(1 << COUNT_WINDOW_DROP);
      board.port_expectation(k, low, high);
      for (int c = 0; c < PORT_COUNTERS; c++) begin
        bit [15:0] offset;
        if (!read[c]) begin
          continue;
        end
        ring_read(ADDR_PORT_COUNTERS + 9'(16 * k + c), value);
        if (c == COUNT_WINDOW_DROP && board.taken_window_drops(k) > 0) begin
          $display("%0.3f ns: port %0d window_drop reads %0d, %0d to %0d expected with %0d taken by the scoreboard",
                   $realtime, k, value, low[c], high[c], board.taken_window_drops(k));
        end
        offset = value[15:0] - 16'(low[c]);
        if (value[31:16] != 0 || int'(offset) > high[c] - low[c]) begin
          board.error($sformatf("port %0d counter %s is %0d, expected %0d to %0d", k, names[c], value, low[c], high[c]));
        end
      end
    end
  endtask

  task automatic check_registers(input bit [7:0] absent = 8'h00);
    bit [31:0] value;
    bit [31:0] dispatched;
    int unseen;
    unseen = board.unseen_events();
    dispatched = board.epoch.final_event - board.epoch.head + 1;
    expect_register(ADDR_HEAD_EVENT, board.epoch.final_event + 1, "HEAD_EVENT");
    expect_register(ADDR_DISPATCHED, dispatched, "DISPATCHED");
    ring_read(ADDR_TIMEOUTS, value);
    if (int'(value) < timeouts_low || int'(value) > timeouts_high) begin
      board.error($sformatf("register TIMEOUTS is %0d, expected %0d to %0d", value, timeouts_low, timeouts_high));
    end
    for (int j = 0; j < LINKS; j++) begin
      ring_read(ADDR_LINK_EVENTS + 9'(j), value);
      if (int'(value) < board.epoch.link_events[j] || int'(value) > board.epoch.link_events[j] + unseen) begin
        board.error($sformatf("register LINK%0d_EVENTS is %0d, expected %0d to %0d", j, value,
                              board.epoch.link_events[j], board.epoch.link_events[j] + unseen));
      end
    end
    ring_read(ADDR_STATUS, value);
    if (value[8] != 1'b1 || value[22:16] != 7'(IDLE_FREE_PAGES) || value[31:23] != 0 || value[15:9] != 0) begin
      board.error($sformatf("register STATUS is %08h: head valid %0d, %0d free pages (expected %0d)", value, value[8],
                            value[22:16], IDLE_FREE_PAGES));
    end
    if (value[7:0] != absent) begin
      board.error($sformatf("register STATUS absent mask %02h at the end, expected %02h", value[7:0], absent));
    end
  endtask

  task automatic expect_absent(input bit [7:0] expected);
    bit [31:0] value;
    ring_read(ADDR_STATUS, value);
    if (value[7:0] != expected) begin
      board.error($sformatf("absent mask %02h, expected %02h", value[7:0], expected));
    end
  endtask

  task automatic finish_run();
    $display("%0.3f ns: %0d events checked, %0d errors", $realtime, board.checked_events, board.errors);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Runs

  // Every lane at line rate, control blocks only as the format requires
  task automatic test_workload();
    int counts[LANES];
    realtime start;
    bit [31:0] first;
    // Raise port 4 above the others
    ring_write(ADDR_PRIORITY, 32'h0000_0100);
    first = 32'(stimulus.random.next());
    start_traffic(first);
    start = $realtime;
    while (stimulus.queued_min() < int'(6200.0 / RX_PERIOD)) begin
      stimulus.spread_counts(29, 60, 6, 8, counts);
      for (int k = 0; k < LANES; k++) begin
        if (counts[k] != 0) begin
          counts[k] = counts[k] < 29 ? 29 : counts[k] > 60 ? 60 : counts[k];
        end
        if (!stimulus.random.chance(2)) begin
          stimulus.fragment(k, next_event, counts[k]);
        end
      end
      next_event++;
    end
    put_final();
    board.window_start = start + 1000.0;
    board.window_end = start + 5000.0;
    $display("workload: %0d events queued, measurement window from %0.1f ns to %0.1f ns", next_event - first,
             board.window_start, board.window_end);
    $display("FIGURE window_start_ns %0.1f", board.window_start);
    $display("FIGURE window_end_ns %0.1f", board.window_end);
    drain(8000.0);
    $display("FIGURE throughput_gbps %0.2f", board.throughput_gbps());
    $display("workload: link busy %0.1f%% and %0.1f%% of cycles", 100.0 * g_link[0].u_monitor.busy_cycles / g_link[0].u_monitor.cycles,
             100.0 * g_link[1].u_monitor.busy_cycles / g_link[1].u_monitor.cycles);
    check_registers();
    check_port_counters(8'hff);
  endtask

  // One event at a time, the last fragment on a different lane each time
  task automatic test_latency();
    int counts[LANES];
    int length[LANES];
    int last;
    int beats;
    int longest;
    start_traffic(32'(stimulus.random.next()));
    wait_all_sent(2000.0);
    board.measure_latency = 1'b1;
    for (int i = 0; i < 48; i++) begin
      stimulus.spread_counts(0, 24, 12, 20, counts);

      // Last fragment on every lane, its last beat in every bank, and some empty
      last = (i + i / LANES) % LANES;
      if (i % 6 == 5) begin
        counts[last] = 0;
      end else begin
        beats = (i % BANKS - board.lanes[last].stored_beats) % BANKS;
        if (beats < 0) begin
          beats += BANKS;
        end
        beats += 1 + BANKS * random.range(0, 1);
        counts[last] = 2 * beats - 1 - random.range(0, beats > 1 ? 1 : 0);
      end
      longest = 0;
      for (int k = 0; k < LANES; k++) begin
        length[k] = counts[k] == 0 ? 1 : counts[k] + 2;
        if (k != last && length[k] > longest) begin
          longest = length[k];
        end
      end
      for (int k = 0; k < LANES; k++) begin
        if (k == last) begin
          stimulus.control(k, longest - length[k] + random.range(4, 10));
        end
        stimulus.fragment(k, next_event, counts[k]);
      end
      wait_event(next_event, 2000.0);
      #(random.range(1000, 30000) * 1ps);
      next_event++;
    end
    board.set_final(next_event - 1);
    drain();
    $display("latency: %0d events, largest %0.3f ns, last fragment on lanes %08b, last beat in banks %08b",
             board.latency_count, board.latency_max, board.latency_lanes, board.latency_banks);
    if (board.latency_lanes != 8'hff || board.latency_banks != 8'hff) begin
      board.error("the latency run did not end events on every lane and every bank");
    end
    $display("FIGURE latency_ns %0.3f", board.latency_max);
    // Report the same figure under the name of the specification's latency goal
    $display("FIGURE max_latency_ns %0.3f", board.latency_max);
    board.measure_latency = 1'b0;

    // Check descriptor writes beside runs of missing marks, each side of every memory in turn
    storm_latency(1'b0);
    storm_latency(1'b1);
    storm_turns(1'b0);
    storm_turns(1'b1);
    board.set_final(next_event - 1);
    drain();
    check_registers();
    check_port_counters(8'hff);
  endtask

  // One port of each descriptor memory jumps ahead while the other ends the head event
  // The marks take a write cycle each, so the other port's descriptor lands only if the two take turns. The jump
  // stays inside the window, because marks towards an event beyond it go out one at a time and leave gaps.
  // Behind the jump, one fragment is held while the marks run and the next is dropped as a window drop. The long
  // fragment after them arrives whole only if the dropped one left the lane FIFO within two cycles.
  task automatic storm_latency(input bit marks_high);
    bit [31:0] head;
    real latency;
    int jump;
    wait_lanes();
    wait_all_sent(2000.0);
    #100ns;
    head = next_event;
    jump = SLOTS - 8;
    stimulus.align_lanes(1);
    for (int k = 0; k < LANES; k++) begin
      if (k % 2 == int'(marks_high)) begin
        stimulus.fragment(k, head + jump, 0, ATTR_MARKS);
        stimulus.fragment(k, head + jump + 1, 0);
        stimulus.fragment(k, head + jump + 2, 1, ATTR_WINDOW_DROP);
        stimulus.fragment(k, head + jump + 3, 30);
      end else begin
        stimulus.fragment(k, head, 1);
        stimulus.control(k, 40);
        for (int i = 1; i <= jump + 3; i++) begin
          stimulus.fragment(k, head + i, 0);
        end
      end
    end
    next_event = head + jump + 4;
    wait_lanes();
    wait_event(next_event - 1, 3000.0);
    for (int k = int'(!marks_high); k < LANES; k += 2) begin
      Fragment fragment;
      fragment = null;
      foreach (board.epoch.fragments[k][i]) begin
        if (board.epoch.fragments[k][i].number == head && !board.epoch.fragments[k][i].duplicate) begin
          fragment = board.epoch.fragments[k][i];
        end
      end
      if (fragment == null || !board.epoch.seen_time.exists(head)) begin
        board.error($sformatf("event %08h or its fragment from lane %0d is missing", head, k));
        continue;
      end
      latency = board.epoch.seen_time[head] - fragment.last_time;
      if (latency > 32.0) begin
        board.error($sformatf("event %08h sent %0.3f ns after the last word of lane %0d beside a run of marks", head,
                              latency, k));
      end
    end
    $display("%0.3f ns: event %08h beside marks on the %s ports, header %0.3f ns after its last word", $realtime, head,
             marks_high ? "odd" : "even", latency);
  endtask

  // One port of each descriptor memory writes a run of marks while the other judges a stream of empty fragments
  // The two take turns on every conflict, so the streaming port judges a fragment about every 3.5 core cycles for as
  // long as the run lasts. Empty fragments in groups of four, each group followed by a control block, arrive every
  // 3.6 core cycles on average, so all of them land. A port that lost every conflict would need four cycles for each,
  // and its lane would fall behind until fragments were dropped as window drops.
  task automatic storm_turns(input bit marks_high);
    bit [31:0] head;
    int jump;
    wait_lanes();
    wait_all_sent(2000.0);
    #100ns;
    head = next_event;
    jump = SLOTS - 8;
    stimulus.align_lanes(1);
    for (int k = 0; k < LANES; k++) begin
      if (k % 2 == int'(marks_high)) begin
        stimulus.fragment(k, head + jump, 0, ATTR_MARKS);
      end else begin
        for (int i = 0; i <= jump; i++) begin
          stimulus.fragment(k, head + i, 0);
          if (i % 4 == 3) begin
            stimulus.control(k);
          end
        end
      end
    end
    next_event = head + jump + 1;
    wait_lanes();
    wait_event(next_event - 1, 3000.0);
    $display("%0.3f ns: events %08h to %08h sent with marks on the %s ports beside empty fragments", $realtime, head,
             next_event - 1, marks_high ? "odd" : "even");
  endtask

  // Lanes back from absent, each ending its fragment of an event around that event's dispatch
  // Each try loses the lane's fragment of one event, which times out with the source marked absent, so the next
  // event goes out on the other lanes' empty fragments alone. The lane's one-word fragment of that event ends one
  // receive cycle later on every try and so crosses the head's move. In one core cycle of that crossing the late
  // compare still sees the old head while the first write event could take the new one (finding P2 in the
  // specification). A receive cycle is nearly three core cycles, so each lane's tries start 242 receive cycles after
  // the previous lane's. That moves the receive edges 113 ps against the core clock from lane to lane, so the eight
  // lanes come within 113 ps of every phase of it.
  task automatic absent_sweep();
    int counts[LANES];
    int landed[LANES];
    int dropped[LANES];
    bit [31:0] first;
    $display("%0.3f ns: absent sweep from event %08h", $realtime, next_event);
    ring_write(ADDR_TIMEOUT, 32'h1);
    stimulus.align_lanes(1);
    stimulus.same_counts(1, counts);
    first = next_event;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int delay = 0; delay < ABSENT_TRIES; delay++) begin
        bit [31:0] head;
        int start;
        head = next_event;
        start = lane_queue[0].size();

        // Lose the lane's fragment, then end its next one delay - 1 receive cycles after the other lanes' header
        for (int k = 0; k < LANES; k++) begin
          if (k == lane) begin
            stimulus.control(k, 8 + delay);
            stimulus.fragment(k, head + 1, 1, ATTR_RACY);
          end else begin
            stimulus.fragment(k, head, 0);
            stimulus.control(k, 10);
            stimulus.fragment(k, head + 1, 0);
          end
          stimulus.control(k, start + 20 - lane_queue[k].size());
        end

        // Send the following event from every lane
        stimulus.event_fragments(head + 2, counts);
        stimulus.align_lanes(17);
        next_event = head + 3;
        timeouts_low += 1;
        timeouts_high += 2;
      end
      stimulus.align_lanes(2);
    end
    wait_lanes();
    wait_event(next_event - 1, 3000.0);

    // Require both outcomes on every lane, and the following event whole
    for (int lane = 0; lane < LANES; lane++) begin
      for (int delay = 0; delay < ABSENT_TRIES; delay++) begin
        bit [31:0] head;
        head = first + 32'(3 * (ABSENT_TRIES * lane + delay));
        if (board.epoch.seen_present.exists(head + 1) && board.epoch.seen_present[head + 1][lane]) begin
          landed[lane]++;
        end else begin
          dropped[lane]++;
        end
        if (!board.epoch.seen_present.exists(head + 2) || board.epoch.seen_present[head + 2] != 8'hff) begin
          board.error($sformatf("event %08h after lane %0d came back from absent is not whole", head + 2, lane));
        end
      end
      $display("%0.3f ns: lane %0d, fragment after a timeout landed %0d times and was dropped %0d times", $realtime,
               lane, landed[lane], dropped[lane]);
      if (landed[lane] == 0 || dropped[lane] == 0) begin
        board.error($sformatf("the absent sweep on lane %0d did not reach both outcomes", lane));
      end
    end
  endtask

  // A long event held on link 0 while short ones pass on link 1, every page rewritten, and releases met by the walker
  task automatic test_order();
    int counts[LANES];
    bit [31:0] long_event;

    // Program TIMEOUT to 0x80 (1.8 us), because the lanes' fragments of one event lie up to about 800 ns apart
    // here: a 200-word fragment ends 520 ns after the empty ones beside it, and sizes drift apart under
    // back-pressure. The reset value would time those heads out and drop the long fragments as late.
    ring_write(ADDR_TIMEOUT, 32'h0000_0080);
    $display("%0.3f ns: TIMEOUT programmed to 80", $realtime);
    start_traffic(32'(stimulus.random.next()));
    wait_all_sent(2000.0);

    g_link[0].u_monitor.ready_percent = 0;
    long_event = next_event;
    stimulus.same_counts(200, counts);
    stimulus.event_fragments(next_event, counts);
    next_event++;
    for (int i = 0; i < 30; i++) begin
      stimulus.spread_counts(0, 3, 1, 20, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
    end
    wait_lanes();
    #600ns;
    if (board.epoch.seen.exists(long_event)) begin
      board.error("the long event was sent while its link was held");
    end
    $display("%0.3f ns: %0d short events sent while link 0 is held", $realtime, board.epoch.seen_count - 1);
    g_link[0].u_monitor.ready_percent = 100;
    wait_event(long_event, 3000.0);
    if (board.epoch.seen_link.exists(long_event) && board.epoch.seen_link[long_event] != 0) begin
      board.error("the long event did not go to link 0, the first idle link");
    end

    // Every page written at least twice, with back-pressure on both links
    $display("%0.3f ns: back-pressure on both links from event %08h", $realtime, next_event);
    g_link[0].u_monitor.ready_percent = 85;
    g_link[1].u_monitor.ready_percent = 85;
    for (int i = 0; i < 60; i++) begin
      stimulus.spread_counts(10, 60, 4, 5, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
      for (int k = 0; k < LANES; k++) begin
        stimulus.gap(k, 8);
      end
    end
    put_final();
    drain(8000.0);
    g_link[0].u_monitor.ready_percent = 100;
    g_link[1].u_monitor.ready_percent = 100;
    for (int k = 0; k < LANES; k++) begin
      release_while_walking(k);
    end
    board.set_final(next_event - 1);
    drain();
    check_registers();
    check_port_counters(8'h81);
  endtask

  // A port's last release request arrives while the walker frees its pages
  // The lane's long fragment of one event spans four pages, and an event of empty fragments follows it. The short
  // event leaves first on the other link and retires three core cycles after the long one. The port's retire
  // request and its release with nothing outstanding then come while the walker still frees the long fragment's
  // pages, one on every other cycle, and the last of them replaces the target in a cycle that frees a page. With
  // every page behind the write position freed, STATUS must read the free-page count at rest after each try.
  task automatic release_while_walking(input int lane);
    int counts[LANES];
    bit [31:0] value;
    wait_lanes();
    wait_all_sent(2000.0);
    stimulus.align_lanes(1);
    stimulus.same_counts(0, counts);
    counts[lane] = 200;
    stimulus.event_fragments(next_event, counts);
    stimulus.align_lanes(1);
    stimulus.same_counts(0, counts);
    stimulus.event_fragments(next_event + 1, counts);
    next_event += 2;
    wait_lanes();
    wait_event(next_event - 1, 3000.0);
    #200ns;
    ring_read(ADDR_STATUS, value);
    $display("%0.3f ns: lane %0d released its pages while they were walked, %0d pages free", $realtime, lane,
             value[22:16]);
    if (value[22:16] != 7'(IDLE_FREE_PAGES)) begin
      board.error($sformatf("%0d pages free after lane %0d released its pages while they were walked, expected %0d",
                            value[22:16], lane, IDLE_FREE_PAGES));
    end
  endtask

  // A lane at the far edge of the window, a fragment outliving the timeout, and sweeps of late arrivals
  task automatic test_window();
    int counts[LANES];
    bit [31:0] base;
    int landed;
    int dropped;
    start_traffic(32'(stimulus.random.next()));
    wait_all_sent(2000.0);

    // Lane 5 waits at the far edge while both links are held
    ring_write(ADDR_TIMEOUT, 32'h0);
    base = next_event;
    g_link[0].u_monitor.ready_percent = 0;
    g_link[1].u_monitor.ready_percent = 0;
    for (int i = 0; i < 4; i++) begin
      stimulus.same_counts(i < 2 ? 20 : 1, counts);
      stimulus.event_fragments(base + i, counts);
    end
    stimulus.control(5);
    stimulus.fragment(5, base + SLOTS, 0);
    stimulus.control(5, 4);
    stimulus.fragment(5, base + SLOTS + 1, 0, ATTR_WINDOW_DROP);
    for (int i = 4; i < SLOTS; i++) begin
      stimulus.spread_counts(0, 1, 0, 30, counts);
      stimulus.event_fragments(base + i, counts, 8'hdf);
    end
    wait_lanes();
    #200ns;
    $display("%0.3f ns: window full, releasing the links", $realtime);
    g_link[0].u_monitor.ready_percent = 100;
    g_link[1].u_monitor.ready_percent = 100;
    wait_event(base + 1, 2000.0);
    #100ns;
    for (int i = SLOTS; i < SLOTS + 4; i++) begin
      stimulus.same_counts(2, counts);
      stimulus.event_fragments(base + i, counts, i < SLOTS + 2 ? 8'hdf : 8'hff);
    end
    next_event = base + SLOTS + 4;
    wait_lanes();
    wait_event(next_event - 1, 3000.0);

    // A long fragment still arriving when its event times out
    $display("%0.3f ns: lane 7 fragment outlives the timeout of event %08h", $realtime, next_event);
    ring_write(ADDR_TIMEOUT, 32'h4);
    stimulus.same_counts(2, counts);
    stimulus.event_fragments(next_event, counts, 8'h7f);
    stimulus.fragment(7, next_event, 200, ATTR_LATE);
    next_event++;
    wait_lanes();
    #100ns;
    timeouts_low += 1;
    timeouts_high += 1;
    for (int i = 0; i < 4; i++) begin
      stimulus.same_counts(3, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
    end
    wait_lanes();
    wait_event(next_event - 1, 2000.0);

    // Lane 7 arriving around the timeout of its event
    $display("%0.3f ns: timeout sweep from event %08h", $realtime, next_event);
    ring_write(ADDR_TIMEOUT, 32'h1);
    landed = 0;
    dropped = 0;
    for (int d = 0; d <= 24; d++) begin
      bit [31:0] number;
      int delay;
      number = next_event;
      delay = d < 24 ? d : 0;
      stimulus.same_counts(0, counts);
      stimulus.event_fragments(number, counts, 8'h7f);
      stimulus.control(7, delay);
      stimulus.fragment(7, number, 0, ATTR_RACY);
      next_event++;
      wait_event(number, 2000.0);
      wait_lanes();
      #(random.range(15000, 25000) * 1ps);
      if (board.epoch.seen_present.exists(number) && board.epoch.seen_present[number][7]) begin
        landed++;
      end else begin
        dropped++;
      end
    end
    $display("%0.3f ns: timeout sweep, lane 7 landed in %0d events and was dropped as late in %0d", $realtime, landed, dropped);
    if (landed == 0 || dropped == 0) begin
      board.error("the timeout sweep did not reach both outcomes");
    end
    timeouts_high += 25;
    absent_sweep();

    // The slots of the sweep come round again with lane 7 arriving last
    $display("%0.3f ns: slots of the sweep reused from event %08h", $realtime, next_event);
    ring_write(ADDR_TIMEOUT, 32'h0);
    stimulus.control(7, 12);
    for (int i = 0; i < SLOTS + 4; i++) begin
      stimulus.same_counts(0, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
      for (int k = 0; k < LANES; k++) begin
        stimulus.control(k);
      end
    end
    put_final();
    drain();
    check_registers();
    check_port_counters(8'hff);
  endtask

  // Short fragments at full load, then events of 320 and 80 output beats in turn
  task automatic test_short();
    int counts[LANES];
    realtime start;
    bit [31:0] big;
    int busy[LINKS];
    int cycles[LINKS];
    real share[LINKS];
    start_traffic(32'(stimulus.random.next()));
    start = $realtime;
    for (int i = 0; i < 330; i++) begin
      stimulus.same_counts(1, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
    end
    board.window_start = start + 200.0;
    board.window_end = start + 2400.0;
    wait_lanes();
    wait_all_sent(3000.0);
    $display("%0.3f ns: short fragments, %0.2f Gb/s accepted", $realtime, board.throughput_gbps());

    big = next_event;
    for (int i = 0; i < 20; i++) begin
      for (int k = 0; k < LANES; k++) begin
        if (i % 2 == 0) begin
          counts[k] = k < 6 ? 79 : 78;
        end else begin
          counts[k] = k < 6 ? 19 : 18;
        end
      end
      stimulus.event_fragments(next_event, counts);
      next_event++;
    end

    // Both links must stay busy once the first event is out
    wait_event(big, 2000.0);
    #300ns;
    busy[0] = g_link[0].u_monitor.busy_cycles;
    busy[1] = g_link[1].u_monitor.busy_cycles;
    cycles[0] = g_link[0].u_monitor.cycles;
    cycles[1] = g_link[1].u_monitor.cycles;
    while (queued_blocks() > 130) begin
      @(negedge clk_rx);
    end
    share[0] = 100.0 * real'(g_link[0].u_monitor.busy_cycles - busy[0]) / real'(g_link[0].u_monitor.cycles - cycles[0]);
    share[1] = 100.0 * real'(g_link[1].u_monitor.busy_cycles - busy[1]) / real'(g_link[1].u_monitor.cycles - cycles[1]);
    $display("%0.3f ns: 320 and 80 beat events, links busy %0.1f%% and %0.1f%%", $realtime, share[0], share[1]);
    if (share[0] + share[1] < 190.0) begin
      board.error($sformatf("links busy %0.1f%% and %0.1f%% with events of 320 and 80 beats at full input rate", share[0], share[1]));
    end
    wait_lanes();
    wait_event(next_event - 1, 3000.0);

    // The same size on every lane, so every port writes the same bank at once
    big = next_event;
    for (int i = 0; i < 12; i++) begin
      stimulus.same_counts(90, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
    end
    wait_event(big, 2000.0);
    #300ns;
    busy[0] = g_link[0].u_monitor.busy_cycles;
    busy[1] = g_link[1].u_monitor.busy_cycles;
    cycles[0] = g_link[0].u_monitor.cycles;
    cycles[1] = g_link[1].u_monitor.cycles;
    while (queued_blocks() > 100) begin
      @(negedge clk_rx);
    end
    share[0] = 100.0 * real'(g_link[0].u_monitor.busy_cycles - busy[0]) / real'(g_link[0].u_monitor.cycles - cycles[0]);
    share[1] = 100.0 * real'(g_link[1].u_monitor.busy_cycles - busy[1]) / real'(g_link[1].u_monitor.cycles - cycles[1]);
    $display("%0.3f ns: equal sizes on every lane, links busy %0.1f%% and %0.1f%%", $realtime, share[0], share[1]);
    if (share[0] + share[1] < 170.0) begin
      board.error($sformatf("links busy %0.1f%% and %0.1f%% with equal sizes on every lane at full input rate", share[0], share[1]));
    end
    wait_lanes();
    wait_event(next_event - 1, 3000.0);

    // Tiny fragments, with empty ones back to back after a longer one
    $display("%0.3f ns: tiny fragments from event %08h", $realtime, next_event);
    for (int i = 0; i < 200; i++) begin
      for (int k = 0; k < LANES; k++) begin
        int sizes[4];
        sizes = '{0, 1, 2, 4};
        stimulus.fragment(k, next_event, sizes[stimulus.random.range(0, 3)]);
      end
      next_event++;
    end
    put_final();
    drain();
    check_registers();
    check_port_counters(8'h41);
  endtask

  // A lane stopped and resumed, and the absent mark cleared by late and duplicate fragments
  task automatic test_lane_stop();
    int counts[LANES];
    bit [31:0] stop;
    bit [31:0] event_q;
    int stopped_blocks;
    start_traffic(32'(stimulus.random.next()));

    // The timeout outlasts the gap between two events on every lane, about 80 ns
    ring_write(ADDR_TIMEOUT, 32'd16);

    // Lane 3 stops for 20 events and comes back 4 events ahead
    $display("%0.3f ns: lane 3 stops", $realtime);
    for (int i = 0; i < 8; i++) begin
      stimulus.spread_counts(8, 30, 0, 0, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
    end
    stop = next_event;
    stopped_blocks = 0;
    for (int i = 0; i < 20; i++) begin
      stimulus.spread_counts(8, 30, 0, 0, counts);
      stimulus.event_fragments(next_event, counts, 8'hf7);
      stopped_blocks += counts[0] + 2;
      next_event++;
    end
    stimulus.control(3, lane_queue[0].size() - lane_queue[3].size());
    for (int i = 0; i < 14; i++) begin
      stimulus.spread_counts(8, 30, 0, 0, counts);
      stimulus.event_fragments(next_event, counts, 8'hf7);
      if (i < 10) begin
        stimulus.fragment(3, next_event + 4, counts[3], i == 0 ? ATTR_MARKS : 0);
      end
      next_event++;
    end
    wait_lanes();
    wait_event(next_event - 1, 3000.0);
    timeouts_low += 1;
    timeouts_high += 1;

    // Lane 6 misses an event and times out
    $display("%0.3f ns: lane 6 misses event %08h", $realtime, next_event);
    event_q = next_event - 1;
    stimulus.same_counts(4, counts);
    stimulus.event_fragments(event_q + 1, counts, 8'hbf);
    wait_lanes();
    wait_event(event_q + 1, 2000.0);
    stimulus.event_fragments(event_q + 2, counts, 8'hbf);
    stimulus.event_fragments(event_q + 3, counts, 8'hbf);
    wait_lanes();
    wait_event(event_q + 3, 2000.0);
    expect_absent(8'h40);

    // A late fragment clears the absent mark
    $display("%0.3f ns: lane 6 sends a late fragment", $realtime);
    stimulus.fragment(6, event_q + 1, 4, ATTR_LATE);
    wait_lanes();
    #100ns;
    expect_absent(8'h00);

    // So the next event waits for lane 6 again
    stimulus.event_fragments(event_q + 4, counts, 8'hbf);
    wait_lanes();
    wait_event(event_q + 4, 2000.0);
    expect_absent(8'h40);

    // A duplicate clears it too
    $display("%0.3f ns: lane 6 sends a duplicate", $realtime);
    stimulus.fragment(6, event_q - 0, 4);
    wait_lanes();
    #100ns;
    expect_absent(8'h00);

    stimulus.fragment(6, event_q + 6, 4, ATTR_MARKS);
    wait_lanes();
    #100ns;
    stimulus.event_fragments(event_q + 5, counts, 8'hbf);
    stimulus.event_fragments(event_q + 6, counts, 8'hbf);
    next_event = event_q + 7;
    timeouts_low += 2;
    timeouts_high += 2;
    board.set_final(event_q + 6);
    drain();
    check_registers();
    check_port_counters(8'h48);
  endtask

  // Every lane near line rate, then one stops in mid-fragment with TIMEOUT at its reset value
  // The stalled event must time out before the seven live lanes fill the free pages, so that every fragment they
  // send after the stop leaves whole. The dead lane then stays absent and no later event waits for it.
  task automatic test_dead_lane();
    int counts[LANES];
    int dead;
    bit [7:0] live;
    bit [31:0] first;
    bit [31:0] stalled;
    bit [31:0] value;
    int silent_blocks;
    int shortest;
    int fewest;
    int sent;
    int whole;
    realtime stop_time;
    realtime earliest_end;
    realtime previous_header;
    real timeout_ns;

    // Reset value of TIMEOUT, which the run never writes
    ring_read(ADDR_TIMEOUT, value);
    if (value != TIMEOUT_RESET) begin
      board.error($sformatf("register TIMEOUT is %08h after reset, expected %08h", value, TIMEOUT_RESET));
    end
    timeout_ns = 16.0 * real'(TIMEOUT_RESET) * core_period;
    dead = random.range(0, LANES - 1);
    live = 8'hff & ~(8'h01 << dead);
    $display("%0.3f ns: TIMEOUT reads %0h, a head should time out after %0.1f ns; lane %0d will stop", $realtime,
             value, timeout_ns, dead);

    // Every lane at line rate
    first = 32'(stimulus.random.next());
    start_traffic(first);
    while (stimulus.queued_min() < int'(1500.0 / RX_PERIOD)) begin
      stimulus.spread_counts(29, 60, 6, 0, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
    end

    // The dead lane stops halfway through its fragment of the stalled event
    stalled = next_event;
    stimulus.spread_counts(29, 60, 6, 0, counts);
    stimulus.event_fragments(stalled, counts, live);
    stimulus.fragment(dead, stalled, counts[dead], 0, FAULT_STOP, 1 + counts[dead] / 2);
    next_event++;

    // The seven live lanes go on
    do begin
      stimulus.spread_counts(29, 60, 6, 0, counts);
      stimulus.event_fragments(next_event, counts, live);
      next_event++;
      shortest = lane_queue[(dead + 1) % LANES].size();
      for (int k = 0; k < LANES; k++) begin
        if (live[k] && lane_queue[k].size() < shortest) begin
          shortest = lane_queue[k].size();
        end
      end
    end while (shortest < lane_queue[dead].size() + int'(3000.0 / RX_PERIOD));
    for (int k = 0; k < LANES; k++) begin
      if (live[k]) begin
        stimulus.control(k);
      end
    end
    stimulus.same_counts(1, counts);
    stimulus.event_fragments(next_event, counts, live);
    board.set_final(next_event);
    next_event++;

    // Keep the dead lane silent until the others have finished
    // Its idle blocks after that cut the open fragment, which the port counts.
    silent_blocks = queued_blocks() - lane_queue[dead].size() + 200;
    stimulus.gap(dead, silent_blocks);
    $display("%0.3f ns: %0d events queued, lane %0d stops in event %08h, %0d events before the end", $realtime,
             next_event - first, dead, stalled, next_event - stalled - 1);

    // Stop
    while (lane_queue[dead].size() > silent_blocks) begin
      @(negedge clk_rx);
    end
    stop_time = $realtime;
    $display("%0.3f ns: lane %0d stopped in the middle of event %08h", stop_time, dead, stalled);
    expect_register(ADDR_TIMEOUTS, 32'h0, "TIMEOUTS");

    // Free pages until the backlog behind the stalled event has had time to leave
    fewest = PAGES;
    while ($realtime < stop_time + 2000.0) begin
      ring_read(ADDR_STATUS, value);
      if (int'(value[22:16]) < fewest) begin
        fewest = int'(value[22:16]);
      end
    end
    $display("%0.3f ns: fewest free pages read in the 2 us after the stop: %0d", $realtime, fewest);

    // Stalled event out by timeout
    if (board.epoch.seen_time.exists(stalled)) begin
      $display("%0.3f ns: event %08h sent %0.1f ns after the stop, present %02h", $realtime, stalled,
               board.epoch.seen_time[stalled] - stop_time, board.epoch.seen_present[stalled]);
    end else begin
      board.error($sformatf("event %08h not sent within 2000 ns of the stop", stalled));
    end
    expect_register(ADDR_TIMEOUTS, 32'h1, "TIMEOUTS");
    expect_absent(8'h01 << dead);

    // Remaining traffic
    // Wait up to 20 us, beyond a TIMEOUT of 0x400 (14.6 us), so that a slice whose head waits too long still sends
    // its events and shows what it lost.
    drain(20000.0);
    $display("%0.3f ns: %0d events sent since the start, up to %08h", $realtime, board.epoch.seen_count,
             board.epoch.final_event);

    // Wait of the stalled event
    // Its counter starts at the first landing, so the event leaves no earlier than one timeout after its first
    // fragment ended. It leaves at most one timeout after the later of that and the previous header, plus 64 ns for
    // the dispatch and the link.
    earliest_end = 0.0;
    for (int k = 0; k < LANES; k++) begin
      foreach (board.epoch.fragments[k][i]) begin
        Fragment fragment;
        fragment = board.epoch.fragments[k][i];
        if (fragment.number == stalled && (earliest_end == 0.0 || fragment.last_time < earliest_end)) begin
          earliest_end = fragment.last_time;
        end
      end
    end
    if (board.epoch.seen_time.exists(stalled) && board.epoch.seen_time.exists(stalled - 1)) begin
      previous_header = board.epoch.seen_time[stalled - 1];
      $display("%0.3f ns: event %08h sent %0.1f ns after its first fragment ended and %0.1f ns after event %08h",
               $realtime, stalled, board.epoch.seen_time[stalled] - earliest_end,
               board.epoch.seen_time[stalled] - previous_header, stalled - 1);
      if (board.epoch.seen_time[stalled] < earliest_end + timeout_ns) begin
        board.error($sformatf("event %08h sent %0.1f ns after its first fragment ended, before the timeout of %0.1f ns",
                              stalled, board.epoch.seen_time[stalled] - earliest_end, timeout_ns));
      end
      if (board.epoch.seen_time[stalled] > (previous_header > earliest_end ? previous_header : earliest_end)
                                           + timeout_ns + 64.0) begin
        board.error($sformatf("event %08h sent %0.1f ns after its first fragment ended and %0.1f ns after event %08h, over the timeout of %0.1f ns",
                              stalled, board.epoch.seen_time[stalled] - earliest_end,
                              board.epoch.seen_time[stalled] - previous_header, stalled - 1, timeout_ns));
      end
    end

    // Every event from the stalled one on has the dead lane missing and no error
    for (bit [31:0] number = stalled; !earlier(board.epoch.final_event, number); number++) begin
      bit [127:0] header;
      if (!board.epoch.seen_beats.exists(number)) begin
        continue;
      end
      header = board.epoch.seen_beats[number][0];
      if (header[31:24] != live || header[23:16] != ~live || header[15:8] != 8'h00) begin
        board.error($sformatf("event %08h after lane %0d stopped has present %02h, missing %02h, error %02h; expected %02h, %02h, 00",
                              number, dead, header[31:24], header[23:16], header[15:8], live, ~live));
      end
    end

    // Every fragment of the live lanes from the stalled event on arrived whole
    sent = 0;
    whole = 0;
    for (int k = 0; k < LANES; k++) begin
      if (!live[k]) begin
        continue;
      end
      foreach (board.epoch.fragments[k][i]) begin
        Fragment fragment;
        fragment = board.epoch.fragments[k][i];
        if (earlier(fragment.number, stalled)) begin
          continue;
        end
        sent++;
        if (fragment.used && fragment.intact && !fragment.truncated) begin
          whole++;
        end else if (!fragment.used) begin
          board.error($sformatf("lane %0d fragment of event %08h (%0d words, ended %0.1f ns after the stop) not delivered",
                                k, fragment.number, fragment.count, fragment.last_time - stop_time));
        end else begin
          board.error($sformatf("lane %0d fragment of event %08h (%0d words, ended %0.1f ns after the stop) truncated or damaged",
                                k, fragment.number, fragment.count, fragment.last_time - stop_time));
        end
      end
    end
    $display("%0.3f ns: %0d of %0d fragments of the live lanes from event %08h on delivered whole", $realtime, whole,
             sent, stalled);

    // One timeout in all, and the dead lane still absent
    timeouts_low = 1;
    timeouts_high = 1;
    check_registers(8'h01 << dead);
    check_port_counters(8'hff);
  endtask

  // Core reset in mid-traffic, across both event-number boundaries
  task automatic test_reset_core();
    int counts[LANES];
    int partial;
    bit [31:0] head;
    bit [31:0] value;
    bit rejected;
    bit returned;
    realtime start;
    realtime last_word;
    start_traffic(32'h7fff_fffa);
    for (int i = 0; i < 12; i++) begin
      stimulus.spread_counts(2, 20, 3, 10, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
    end
    board.set_final(next_event - 1);
    drain();
    check_port_counters(8'h01);
    ring_write(ADDR_PRIORITY, 32'h0000_aaaa);
    ring_write(ADDR_TIMEOUT, 32'h0000_0300);

    // Two long events, the reset in the middle of the second
    stimulus.align_lanes(1);
    start = $realtime;
    stimulus.same_counts(120, counts);
    stimulus.event_fragments(next_event, counts);
    stimulus.event_fragments(next_event + 1, counts);
    stimulus.align_lanes(20);
    head = 32'hffff_fffd;
    stimulus.fragment(0, head, 0);
    for (int k = 1; k < LANES; k++) begin
      stimulus.control(k, 10);
      stimulus.fragment(k, (k == 4 || k == 5) ? head + 3 : head, 2);
    end

    // Send lane 4 back to an event it is marking missing
    stimulus.fragment(4, head + 1, 0);
    for (int i = 1; i <= 6; i++) begin
      stimulus.same_counts(2, counts);
      stimulus.event_fragments(head + i, counts, i <= 3 ? 8'hcf : 8'hff);
    end
    next_event = head + 7;
    #((start + 183.0 * RX_PERIOD - $realtime) * 1ns);
    $display("%0.3f ns: core reset", $realtime);
    rst_core_n = 1'b0;
    board.core_reset_fall();
    #30ns;

    // A ring frame in the first ring cycle after the reset
    @(negedge clk_ring);
    #1ns;
    rst_core_n = 1'b1;
    board.core_reset_rise($realtime);
    board.set_final(head + 6);
    u_ring.tolerate = 1'b1;
    partial = u_ring.partial_frames;
    u_ring.access(1'b1, ADDR_TIMEOUT, 32'h0000_0500, 4'd0, 1'b0, value, rejected, returned, 1'b1);
    u_ring.tolerate = 1'b0;
    $display("%0.3f ns: ring write in the first cycle after the core reset: %s", $realtime, outcome(returned, rejected));
    if (u_ring.partial_frames != partial || u_ring.received.size() != 0) begin
      board.error("the ring sent a broken or extra frame after the core reset");
    end
    drain();
    ring_read(ADDR_TIMEOUT, value);
    if (value != ((returned && !rejected) ? 32'h500 : TIMEOUT_RESET)) begin
      board.error($sformatf("TIMEOUT is %08h after the core reset", value));
    end
    expect_register(ADDR_PRIORITY, 32'h0, "PRIORITY");
    expect_register(ADDR_EXPECTED, EXPECTED_RESET, "EXPECTED");

    // The first event after the reset must not wait for a timeout
    if (board.epoch.head != head) begin
      board.error($sformatf("first event after the core reset is %08h, expected %08h", board.epoch.head, head));
    end
    last_word = 0;
    for (int k = 0; k < LANES; k++) begin
      foreach (board.epoch.fragments[k][i]) begin
        if (board.epoch.fragments[k][i].number == head && board.epoch.fragments[k][i].last_time > last_word) begin
          last_word = board.epoch.fragments[k][i].last_time;
        end
      end
    end
    if (!board.epoch.seen_time.exists(head) || board.epoch.seen_time[head] - last_word > 300.0) begin
      board.error("the first event after the core reset waited");
    end
    check_registers();
    check_port_counters(8'hff);
  endtask

  // Receive reset in mid-fragment, and header errors that force a resynchronisation
  task automatic test_reset_lane();
    int counts[LANES];
    bit [31:0] base;
    realtime start;
    start_traffic(32'(stimulus.random.next()));

    // A flipped word count on lane 2 and a flipped empty header on lane 4
    for (int i = 0; i < 3; i++) begin
      stimulus.same_counts(6, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
    end
    stimulus.align_lanes(1);
    base = next_event;
    stimulus.same_counts(6, counts);
    stimulus.event_fragments(base, counts, 8'heb);
    stimulus.fragment(2, base, 6, 0, FAULT_FLIP, 0, 14 + random.range(0, 9));
    stimulus.fragment(4, base, 0, 0, FAULT_FLIP, 0, random.range(8, 63));
    stimulus.event_fragments(base + 1, counts);
    stimulus.event_fragments(base + 2, counts, 8'heb);
    stimulus.control(2);
    stimulus.control(4);
    stimulus.event_fragments(base + 2, counts, 8'h14);
    stimulus.event_fragments(base + 3, counts);
    next_event = base + 4;
    wait_lanes();
    wait_event(base + 3, 2000.0);

    // Receive reset from the middle of one fragment to the middle of the next
    stimulus.align_lanes(1);
    start = $realtime;
    stimulus.same_counts(100, counts);
    stimulus.event_fragments(next_event, counts);
    stimulus.event_fragments(next_event + 1, counts);
    stimulus.event_fragments(next_event + 2, counts);
    for (int k = 0; k < LANES; k++) begin
      stimulus.control(k);
    end
    stimulus.event_fragments(next_event + 3, counts);
    next_event += 4;
    #((start + 50.0 * RX_PERIOD - $realtime) * 1ns);
    assert_rx_reset();
    #((start + 150.0 * RX_PERIOD - $realtime) * 1ns);
    release_rx_reset();
    wait_lanes();
    wait_event(next_event - 1, 3000.0);

    // A header in the first cycle after the reset is discarded while the lane hunts
    assert_rx_reset();
    #30ns;
    @(posedge clk_rx);
    #200ps;
    stimulus.same_counts(2, counts);
    stimulus.event_fragments(next_event, counts);
    @(negedge clk_rx);
    #200ps;
    release_rx_reset();
    for (int k = 0; k < LANES; k++) begin
      stimulus.control(k, 4);
    end
    next_event++;
    put_final();
    drain();
    check_registers();
    check_port_counters(8'hff);
  endtask

  // Transmit and ring resets in mid-traffic
  task automatic test_reset_link();
    int counts[LANES];
    int partial;
    bit [31:0] value;
    bit rejected;
    bit returned;
    start_traffic(32'(stimulus.random.next()));

    // Transmit reset while both links are busy
    $display("%0.3f ns: traffic for the transmit reset", $realtime);
    for (int i = 0; i < 12; i++) begin
      stimulus.spread_counts(40, 70, 2, 0, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
    end
    #900ns;
    pulse_tx_reset(20.0 + random.range(0, 10));
    wait_lanes();
    wait_event(next_event - 1, 3000.0);

    // Ring reset in the middle of a frame, then a frame in the first cycle after it
    ring_write(ADDR_PRIORITY, 32'h0000_1234);
    ring_write(ADDR_TIMEOUT, 32'h0000_0222);
    for (int i = 0; i < 10; i++) begin
      stimulus.spread_counts(10, 40, 2, 10, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
    end
    u_ring.tolerate = 1'b1;
    fork
      u_ring.access(1'b0, ADDR_ID, 32'h0, 4'd0, 1'b0, value, rejected, returned);
      begin
        repeat (2) @(posedge clk_ring);
        #3ns;
        $display("%0.3f ns: ring reset in the middle of a frame", $realtime);
        rst_ring_n = 1'b0;
        #35ns;
        rst_ring_n = 1'b1;
      end
    join
    wait (!u_ring.busy);
    $display("%0.3f ns: ring reset before a frame", $realtime);
    rst_ring_n = 1'b0;
    #30ns;
    @(negedge clk_ring);
    #1ns;
    rst_ring_n = 1'b1;
    partial = u_ring.partial_frames;
    u_ring.access(1'b1, ADDR_PRIORITY, 32'h0000_4321, 4'd0, 1'b0, value, rejected, returned, 1'b1);
    u_ring.tolerate = 1'b0;
    if (u_ring.partial_frames != partial || u_ring.received.size() != 0) begin
      board.error("the ring sent a broken or extra frame after the ring reset");
    end
    $display("%0.3f ns: ring write in the first cycle after the ring reset: %s", $realtime, outcome(returned, rejected));
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_TIMEOUT, 32'h0000_0222, "TIMEOUT");
    expect_register(ADDR_PRIORITY, (returned && !rejected) ? 32'h4321 : 32'h1234, "PRIORITY");
    put_final();
    drain();
    check_registers();
    check_port_counters(8'h11);
  endtask

  // A duplicate handed over behind a run of marks, and a short fragment queued in the cycle after the hand-over
  // The marks keep the check step busy while an empty duplicate of the jump waits. The END entry of the one-word
  // fragment behind it comes one receive cycle closer to the hand-over on every try, until it waits past the stall
  // limit and is dropped as a window drop. The try before that queues it in the cycle after the hand-over, while the
  // latest compares are still the duplicate's, so it must land there and never be dropped as a duplicate.
  task automatic handover_sweep();
    bit [31:0] expected[LANES];
    bit [31:0] short_events[LANES][$];
    int landed[LANES];
    int dropped[LANES];
    bit [31:0] furthest;
    $display("%0.3f ns: duplicates handed over behind marks from event %08h", $realtime, next_event);
    stimulus.align_lanes(1);
    for (int k = 0; k < LANES; k++) begin
      expected[k] = next_event;
    end

    // Queue the tries, five to eight marks each depending on the lane
    for (int gap = 5; gap >= 0; gap--) begin
      for (int k = 0; k < LANES; k++) begin
        bit [31:0] jump;
        jump = expected[k] + 32'(5 + k % 4);
        stimulus.fragment(k, jump, 1);
        stimulus.fragment(k, jump, 0);
        stimulus.control(k, gap);
        stimulus.fragment(k, jump + 1, 1, ATTR_HELD);
        stimulus.control(k, 30);
        short_events[k].push_back(jump + 1);
        expected[k] = jump + 2;
      end
    end
    furthest = next_event;
    for (int k = 0; k < LANES; k++) begin
      if (earlier(furthest, expected[k])) begin
        furthest = expected[k];
      end
    end
    next_event = furthest;
    put_final();
    drain();

    // Tell a window drop from a stale duplicate judgement
    check_port_counters(8'hff, PORT_COUNTERS'((1 << COUNT_DUPLICATE) | (1 << COUNT_WINDOW_DROP)));

    // Require both outcomes on every lane
    for (int k = 0; k < LANES; k++) begin
      foreach (short_events[k][i]) begin
        bit [31:0] number;
        number = short_events[k][i];
        if (board.epoch.seen_present.exists(number) && board.epoch.seen_present[number][k]) begin
          landed[k]++;
        end else begin
          dropped[k]++;
        end
      end
      $display("%0.3f ns: lane %0d, short fragment behind a duplicate landed %0d times and was dropped %0d times",
               $realtime, k, landed[k], dropped[k]);
      if (landed[k] == 0 || dropped[k] == 0) begin
        board.error($sformatf("the hand-over sweep on lane %0d did not reach both outcomes", k));
      end
    end
  endtask

  // Bit errors, framing errors, duplicates, truncation, and lanes that never deliver
  task automatic test_errors();
    int counts[LANES];
    bit pending[LANES];
    int lost[LANES];
    int faults;
    bit [31:0] first;
    int late_counts[12];
    start_traffic(32'(stimulus.random.next()));

    // Let the first event set the head before the faults start
    // Its fragments wait in the check step until the head they set reaches the ports' compares, so two empty
    // fragments straight behind one of them may be dropped as window drops.
    wait_all_sent(2000.0);

    // Single faults on random lanes
    faults = 0;
    for (int i = 0; i < 40; i++) begin
      stimulus.spread_counts(0, 24, 4, 15, counts);
      for (int k = 0; k < LANES; k++) begin
        int kind;
        kind = stimulus.random.chance(14) ? stimulus.random.range(0, 11) : -1;
        if (kind >= 0) begin
          faults++;
        end

        // Header, empty header, payload, trailer, bad sync, control inside, wrong source, framing between
        // fragments, stopped fragment, duplicate, older number
        case (kind)
          0: stimulus.fragment(k, next_event, counts[k] + 1, 0, FAULT_FLIP, 0, stimulus.random.range(0, 63));
          1: stimulus.fragment(k, next_event, 0, 0, FAULT_FLIP, 0, stimulus.random.range(0, 63));
          2: stimulus.fragment(k, next_event, counts[k] + 1, 0, FAULT_FLIP, stimulus.random.range(1, counts[k] + 1),
                               stimulus.random.range(0, 63));
          3: stimulus.fragment(k, next_event, counts[k] + 1, 0, FAULT_FLIP, counts[k] + 2, stimulus.random.range(0, 31));
          4: stimulus.fragment(k, next_event, counts[k] + 1, 0, FAULT_FLIP, counts[k] + 2, stimulus.random.range(32, 63));
          5: stimulus.fragment(k, next_event, counts[k] + 1, 0, FAULT_SYNC, stimulus.random.range(0, counts[k] + 2),
                               stimulus.random.chance(50) ? 0 : 3);
          6: stimulus.fragment(k, next_event, counts[k] + 1, 0, FAULT_SYNC, stimulus.random.range(1, counts[k] + 2), 2);
          7: stimulus.fragment(k, next_event, counts[k], 0, FAULT_NONE, 0, 0, (k + stimulus.random.range(1, 7)) % LANES);
          8: begin
            stimulus.block(k, 1'b1, stimulus.random.chance(50) ? 2'b00 : 2'b11, stimulus.random.next(), 0);
            stimulus.fragment(k, next_event, counts[k]);
          end
          9: begin
            stimulus.fragment(k, next_event, counts[k] + 2, 0, FAULT_STOP, stimulus.random.range(1, counts[k] + 2));
            stimulus.control(k);
          end
          10: begin
            stimulus.fragment(k, next_event, counts[k]);
            stimulus.fragment(k, next_event, counts[k] + 1);
          end
          11: begin
            stimulus.fragment(k, next_event, counts[k]);
            stimulus.fragment(k, next_event - 2, 1);
          end
          default: stimulus.fragment(k, next_event, counts[k]);
        endcase

        // Leave room behind the first good fragment after a loss
        // Its missing marks are written one every two core cycles, so two empty fragments straight behind it may
        // be dropped as window drops. A control block per lost event, and one more, keeps them clear of the marks.
        if ((kind >= 0 && kind <= 9) || pending[k]) begin
          lost[k]++;
        end else if (lost[k] > 0) begin
          stimulus.control(k, lost[k] + 1);
          lost[k] = 0;
        end

        // Resynchronise at once, or after losing one more fragment
        if (pending[k]) begin
          stimulus.control(k);
          pending[k] = 1'b0;
        end
        if (kind >= 0 && kind <= 8) begin
          if (stimulus.random.chance(60)) begin
            stimulus.control(k);
          end else begin
            pending[k] = 1'b1;
          end
        end
      end
      next_event++;
    end
    for (int k = 0; k < LANES; k++) begin
      stimulus.control(k);
    end
    $display("errors: %0d faults in 40 events", faults);
    put_final();
    drain();

    // Page exhaustion truncates while both links are held
    $display("%0.3f ns: page exhaustion from event %08h", $realtime, next_event);
    ring_write(ADDR_TIMEOUT, 32'h0);
    g_link[0].u_monitor.ready_percent = 0;
    g_link[1].u_monitor.ready_percent = 0;
    for (int i = 0; i < 7; i++) begin
      stimulus.same_counts(120, counts);
      stimulus.event_fragments(next_event, counts, 8'hff, ATTR_TRUNCATE);
      next_event++;
    end
    wait_lanes();
    #300ns;
    g_link[0].u_monitor.ready_percent = 100;
    g_link[1].u_monitor.ready_percent = 100;
    wait_event(next_event - 1, 4000.0);
    put_final();
    drain();
    handover_sweep();

    // Lane 2 fails every CRC for more than the buffer: one timeout, and its pages come back
    $display("%0.3f ns: lane 2 fails every CRC from event %08h", $realtime, next_event);
    ring_write(ADDR_TIMEOUT, 32'd16);
    stimulus.align_lanes(1);
    first = next_event;
    while (stimulus.queued_min() < int'(6000.0 / RX_PERIOD)) begin
      stimulus.spread_counts(20, 80, 3, 0, counts);
      stimulus.event_fragments(next_event, counts, 8'hfb);
      for (int k = 0; k < LANES; k++) begin
        if (k != 2) begin
          stimulus.gap(k, counts[k] / 3);
        end
      end
      next_event++;
      while (lane_queue[2].size() < lane_queue[0].size()) begin
        stimulus.fragment(2, first, 200, 0, FAULT_FLIP, stimulus.random.range(1, 200), stimulus.random.range(0, 63));
        first++;
      end
    end
    wait_lanes();
    wait_event(next_event - 1, 3000.0);
    ring_write(ADDR_TIMEOUT, 32'h0);
    stimulus.fragment(2, next_event, 2);
    wait_lanes();
    #100ns;
    stimulus.same_counts(2, counts);
    stimulus.event_fragments(next_event, counts, 8'hfb);
    next_event++;
    timeouts_low += 1;
    timeouts_high += 1;
    wait_lanes();
    wait_event(next_event - 1, 3000.0);

    // Lane 3 out of the mask and always late
    $display("%0.3f ns: lane 3 late from event %08h", $realtime, next_event);
    write_expected(8'hf7);
    stimulus.align_lanes(1);
    for (int i = 0; i < 12; i++) begin
      stimulus.spread_counts(20, 60, 3, 0, counts);
      stimulus.event_fragments(next_event + i, counts, 8'hf7);
      late_counts[i] = counts[3];
    end
    stimulus.control(3, lane_queue[0].size() / 2);
    for (int i = 0; i < 12; i++) begin
      stimulus.fragment(3, next_event + i, late_counts[i], ATTR_LATE);
    end
    next_event += 12;
    wait_lanes();
    wait_event(next_event - 1, 3000.0);
    #200ns;
    write_expected(8'hff);
    put_final();
    drain();
    check_registers();
    check_port_counters(8'hff);
  endtask

  // Registers, ring forwarding, and configuration written while traffic runs
  task automatic test_config();
    int counts[LANES];
    bit [31:0] value;
    bit [31:0] previous;
    bit rejected;
    bit returned;
    bit [15:0] priority_value;
    bit [8:0] unmapped[9];

    // Reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_EXPECTED, EXPECTED_RESET, "EXPECTED");
    expect_register(ADDR_TIMEOUT, TIMEOUT_RESET, "TIMEOUT");
    expect_register(ADDR_PRIORITY, 32'h0, "PRIORITY");
    expect_register(ADDR_STATUS, {9'h0, 7'(IDLE_FREE_PAGES), 16'h0000}, "STATUS");
    expect_register(ADDR_DISPATCHED, 32'h0, "DISPATCHED");
    expect_register(ADDR_TIMEOUTS, 32'h0, "TIMEOUTS");
    expect_register(ADDR_LINK_EVENTS, 32'h0, "LINK0_EVENTS");
    expect_register(ADDR_LINK_EVENTS + 1, 32'h0, "LINK1_EVENTS");
    expect_register(ADDR_PORT_COUNTERS + 9'd16 * 3 + 9'd0, 32'h0, "port 3 good");

    // Field widths, read-only and unmapped addresses
    ring_write(ADDR_EXPECTED, 32'hffff_ff5a);
    expect_register(ADDR_EXPECTED, 32'h0000_005a, "EXPECTED");
    ring_write(ADDR_EXPECTED, 32'h0000_00ff);
    ring_write(ADDR_TIMEOUT, 32'habcd_1234);
    expect_register(ADDR_TIMEOUT, 32'h0000_1234, "TIMEOUT");
    ring_write(ADDR_PRIORITY, 32'hffff_9c63);
    expect_register(ADDR_PRIORITY, 32'h0000_9c63, "PRIORITY");
    ring_write(ADDR_ID, 32'h1234_5678);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    ring_write(ADDR_DISPATCHED, 32'h0000_0077);
    expect_register(ADDR_DISPATCHED, 32'h0, "DISPATCHED");
    ring_write(ADDR_PORT_COUNTERS + 9'd16 * 2 + 9'd1, 32'h0000_0005);
    expect_register(ADDR_PORT_COUNTERS + 9'd16 * 2 + 9'd1, 32'h0, "port 2 crc_error");
    ring_write(9'h0aa, 32'h5555_5555);
    unmapped = '{9'h00a, 9'h03f, 9'h04a, 9'h04f, 9'h0aa, 9'h0bf, 9'h0c0, 9'h100, 9'h1ff};
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, $sformatf("unmapped %03h", unmapped[i]));
    end

    // Frames for other slices pass through, and done frames pass unchanged
    for (int hop = 1; hop < 16; hop += 7) begin
      u_ring.access(1'b1, ADDR_EXPECTED, 32'h0000_0011, 4'(hop), 1'b0, value, rejected, returned);
      u_ring.access(1'b0, ADDR_ID, 32'hdead_beef, 4'(hop), 1'b0, value, rejected, returned);
    end
    u_ring.access(1'b1, ADDR_EXPECTED, 32'h0000_0022, 4'd0, 1'b1, value, rejected, returned);
    u_ring.access(1'b0, ADDR_ID, 32'h0bad_cafe, 4'd3, 1'b1, value, rejected, returned);
    expect_register(ADDR_EXPECTED, 32'h0000_00ff, "EXPECTED");

    // Traffic with priority and timeout writes and counter reads
    $display("%0.3f ns: traffic with configuration writes", $realtime);
    ring_write(ADDR_TIMEOUT, 32'h0000_0400);
    start_traffic(32'(stimulus.random.next()));
    for (int i = 0; i < 30; i++) begin
      stimulus.spread_counts(4, 50, 6, 10, counts);
      stimulus.event_fragments(next_event, counts);
      next_event++;
    end
    previous = 0;
    for (int i = 0; i < 6; i++) begin
      priority_value = 16'(32'(stimulus.random.next()));
      ring_write(ADDR_PRIORITY, {16'h0, priority_value});
      ring_write(ADDR_TIMEOUT, 32'(stimulus.random.range(256, 65535)));
      ring_read(ADDR_PORT_COUNTERS, value);
      if (value < previous) begin
        board.error($sformatf("port 0 good counter went back from %0d to %0d", previous, value));
      end
      previous = value;
    end
    expect_register(ADDR_PRIORITY, {16'h0, priority_value}, "PRIORITY");
    wait_lanes();
    wait_event(next_event - 1, 3000.0);

    // Lane 7 leaves the mask and comes back while traffic runs
    $display("%0.3f ns: lane 7 leaves the expected mask", $realtime);
    for (int i = 0; i < 24; i++) begin
      stimulus.spread_counts(4, 30, 0, 0, counts);
      stimulus.event_fragments(next_event, counts, 8'h7f);
      stimulus.fragment(7, next_event, counts[7], ATTR_RACY | ATTR_MARKS);
      next_event++;
    end
    #300ns;
    write_expected(8'h7f);
    #500ns;
    write_expected(8'hff);
    wait_lanes();
    wait_event(next_event - 1, 3000.0);
    #200ns;
    ring_write(ADDR_PRIORITY, 32'h0000_e4e4);
    put_final();
    drain();
    expect_register(ADDR_PRIORITY, 32'h0000_e4e4, "PRIORITY");

    // Repeat lane 7's last event until its duplicate counter passes 4,096
    $display("%0.3f ns: lane 7 sends 4,100 duplicates of event %08h", $realtime, board.epoch.final_event);
    for (int i = 0; i < 4100; i++) begin
      stimulus.fragment(7, board.epoch.final_event, 0);
    end
    wait_lanes();
    #100ns;
    check_registers();
    check_port_counters(8'h81);
    test_capture_ring();
  endtask

  // Both sides of the register handshake follow the ring reset in capture mode
  // The core runs at the ring's rate here, too slowly for a read's answer to meet the frame, so only writes are used.
  task automatic test_capture_ring();
    bit [31:0] value;
    bit rejected;
    bit returned;
    $display("%0.3f ns: capture mode, every domain on clk_test", $realtime);
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_ring_n = 1'b0;
    #20ns;
    test_mode = 1'b1;
    capture_clock = 1'b1;
    #50ns;
    @(negedge clk_ring);
    #1ns;
    rst_ring_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_ring);

    // Leave the handshake toggles odd before the ring reset
    ring_write(ADDR_PRIORITY, 32'h0000_0155);
    ring_write(ADDR_TIMEOUT, 32'h0000_0033);
    ring_write(ADDR_EXPECTED, 32'h0000_00f0);
    $display("%0.3f ns: ring reset in capture mode", $realtime);
    rst_ring_n = 1'b0;
    #35ns;
    @(negedge clk_ring);
    #1ns;
    rst_ring_n = 1'b1;

    // Write once the acknowledge has had time to cross
    repeat (4) @(negedge clk_ring);
    u_ring.access(1'b1, ADDR_TIMEOUT, 32'h0000_0044, 4'd0, 1'b0, value, rejected, returned);
    $display("%0.3f ns: ring write after the ring reset: %s", $realtime, outcome(returned, rejected));
    if (!returned || rejected) begin
      board.error($sformatf("ring write after a ring reset in capture mode %s", outcome(returned, rejected)));
    end

    // Write a few cycles after a one-cycle ring reset, with the toggles odd each time
    // A core side that missed the reset still answers the last access, and the ring side rejects the frame meanwhile.
    for (int delay = 0; delay <= 4; delay++) begin
      ring_write(ADDR_PRIORITY, 32'h0000_0155);
      ring_write(ADDR_EXPECTED, 32'h0000_00f0);
      @(negedge clk_ring);
      #1ns;
      rst_ring_n = 1'b0;
      @(negedge clk_ring);
      #1ns;
      rst_ring_n = 1'b1;
      repeat (delay) @(negedge clk_ring);
      u_ring.access(1'b1, ADDR_TIMEOUT, 32'(delay), 4'd0, 1'b0, value, rejected, returned, 1'b1);
      $display("%0.3f ns: ring write %0d cycles after a short ring reset: %s", $realtime, delay, outcome(returned, rejected));
      if (!returned || rejected) begin
        board.error($sformatf("ring write %0d cycles after a ring reset in capture mode %s", delay,
                              outcome(returned, rejected)));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Losses that every port must count

  task automatic read_port_counter(input int lane, input int counter, output int value);
    bit [31:0] word;
    ring_read(ADDR_PORT_COUNTERS + 9'(16 * lane + counter), word);
    value = int'(word);
  endtask

  // Account for a lane's fragments of events first to last, one each, all of which passed their checks
  // A fragment that did not land leaves its event with the source missing, and only a window drop or a late drop
  // may explain that. The lane FIFO never overflows, because the port holds a finished fragment for at most two
  // core cycles.
  task automatic check_burst_accounting(input int lane, input bit [31:0] first, input bit [31:0] last,
                                        input int good_sent);
    int good;
    int cut;
    int late;
    int duplicate;
    int window_drop;
    int landed;
    int missing;
    int sent;

    // Read the port's counters
    read_port_counter(lane, COUNT_GOOD, good);
    read_port_counter(lane, COUNT_CUT, cut);
    read_port_counter(lane, COUNT_LATE, late);
    read_port_counter(lane, COUNT_DUPLICATE, duplicate);
    read_port_counter(lane, COUNT_WINDOW_DROP, window_drop);

    // Count the events that left with and without the lane
    landed = 0;
    missing = 0;
    sent = int'(last - first) + 1;
    for (bit [31:0] number = first; !earlier(last, number); number++) begin
      if (!board.epoch.seen_present.exists(number)) begin
        continue;
      end
      if (board.epoch.seen_present[number][lane]) begin
        landed++;
      end else begin
        missing++;
      end
    end
    $display("%0.3f ns: lane %0d, %0d fragments: %0d landed, %0d left missing; good %0d of %0d, window_drop %0d, late %0d, cut %0d",
             $realtime, lane, sent, landed, missing, good, good_sent, window_drop, late, cut);
    if (good != good_sent) begin
      board.error($sformatf("port %0d counted %0d good fragments, the lane sent %0d", lane, good, good_sent));
    end
    if (cut != 0 || duplicate != 0) begin
      board.error($sformatf("port %0d counted %0d cut and %0d duplicate fragments, expected none", lane, cut,
                            duplicate));
    end
    if (missing != window_drop + late) begin
      board.error($sformatf("%0d events left without source %0d, but port %0d counted %0d window drops and %0d late",
                            missing, lane, lane, window_drop, late));
    end
    if (landed + window_drop + late != sent) begin
      board.error($sformatf("lane %0d: %0d fragments landed and %0d were counted as dropped, of %0d sent", lane,
                            landed, window_drop + late, sent));
    end
  endtask

  // Empty fragments back to back, one lane alone and then all eight
  // A lane brings one empty fragment a receive cycle, every 2.88 core cycles, which is faster than a port judges
  // them, so window drops are expected. Every fragment must still be counted good and land or be counted dropped.
  task automatic test_empty_burst();
    int lane;
    bit [31:0] first;
    lane = random.range(0, LANES - 1);
    write_expected(8'h01 << lane);

    // Set the head on the lane alone
    first = 32'(stimulus.random.next());
    next_event = first - 5;
    stimulus.fragment(lane, next_event, 3);
    stimulus.control(lane, 2);
    wait_lanes();
    #300ns;

    // Send 80 empty fragments with no gap
    $display("%0.3f ns: lane %0d sends empty fragments of events %08h to %08h back to back", $realtime, lane, first,
             first + 79);
    for (int i = 0; i < 80; i++) begin
      stimulus.fragment(lane, first + 32'(i), 0, ATTR_RACY);
    end
    stimulus.control(lane);
    stimulus.fragment(lane, first + 80, 2);
    next_event = first + 81;
    board.set_final(first + 80);
    drain();

    // Account for the lane
    check_burst_accounting(lane, first, first + 80, 82);
    check_registers();

    // Repeat on every lane after a core reset
    pulse_core_reset(CORE_RESET_NS);
    #200ns;
    start_traffic(32'(stimulus.random.next()));
    for (int k = 0; k < LANES; k++) begin
      stimulus.control(k, 2);
    end
    wait_lanes();
    #300ns;

    // Send 100 empty fragments on every lane with no gap
    first = next_event;
    $display("%0.3f ns: every lane sends empty fragments of events %08h to %08h back to back", $realtime, first,
             first + 99);
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 100; i++) begin
        stimulus.fragment(k, first + 32'(i), 0, ATTR_RACY);
      end
    end
    next_event = first + 100;
    put_final(2);
    drain();

    // Account for every lane
    for (int k = 0; k < LANES; k++) begin
      check_burst_accounting(k, first, first + 100, 102);
    end
    check_registers();
  endtask

  // Core reset in the middle of a long fragment, the lane's next fragments following without a control block
  // The core reset leaves the receive lane running, so the fragment in progress is cut and the next header is taken.
  // A sweep then moves the reset across the trailer, through the judgement, dispatch and sending of its event.
  task automatic test_reset_core_lane();
    int lane;
    bit [31:0] first;
    lane = random.range(0, LANES - 1);
    write_expected(8'h01 << lane);

    // Set the head on the lane alone
    first = 32'(stimulus.random.next());
    stimulus.fragment(lane, first - 1, 1);
    stimulus.control(lane, 2);
    wait_lanes();
    wait_event(first - 1, 1000.0);

    // Reset the core 130 ns after the header, so that the next header comes 357 ns after the reset
    reset_in_long_fragment(lane, first, 130.0, 8'hff);

    // Sweep the reset from 12 ns before the trailer to 40 ns after it
    for (int step = 0; step < TRAILER_STEPS; step++) begin
      first += 5;
      reset_in_long_fragment(lane, first, TRAILER_NS - 12.0 + 52.0 * real'(step) / real'(TRAILER_STEPS - 1),
                             8'h01 << lane);
    end
  endtask

  // A 200-word fragment with a core reset at a time after its header, then four fragments of 5 words
  // Idle cycles, not control blocks, hold the first 5-word header back until at least 350 ns after the reset ends,
  // so that the EXPECTED write after the reset has landed. The long fragment's event must not leave whole, and the
  // four events after it must leave with the lane present.
  task automatic reset_in_long_fragment(input int lane, input bit [31:0] number, input real reset_ns,
                                        input bit [7:0] checked_lanes);
    realtime header_time;
    int idle;
    int value;
    Epoch cut_epoch;

    // Queue the fragments behind one control block, at a receive edge
    @(posedge clk_rx);
    header_time = $realtime + 2.0 * RX_PERIOD;
    idle = int'($ceil((reset_ns + CORE_RESET_NS + 350.0 - TRAILER_NS - RX_PERIOD) / RX_PERIOD));
    if (idle < 0) begin
      idle = 0;
    end
    stimulus.control(lane);
    stimulus.fragment(lane, number, 200);
    stimulus.gap(lane, idle);
    for (int i = 1; i <= 4; i++) begin
      stimulus.fragment(lane, number + 32'(i), 5);
    end
    $display("%0.3f ns: lane %0d sends event %08h of 200 words, a core reset at %0.1f ns from its trailer, and four of 5 words %0d idle cycles behind it",
             $realtime, lane, number, reset_ns - TRAILER_NS, idle);

    // Reset the core and restore the expected sources
    #((header_time + reset_ns - $realtime) * 1ns);
    cut_epoch = board.epoch;
    pulse_core_reset(CORE_RESET_NS);
    #30ns;
    write_expected(8'h01 << lane);

    // Drain the four events
    next_event = number + 5;
    board.set_final(number + 4);
    drain();

    // Check the events around the reset
    if (board.epoch.head != number + 1) begin
      board.error($sformatf("first event after the core reset is %08h, expected %08h", board.epoch.head, number + 1));
    end
    if (cut_epoch.seen.exists(number) || board.epoch.seen.exists(number)) begin
      board.error($sformatf("event %08h was sent whole although the core reset cut it", number));
    end
    for (bit [31:0] event_number = number + 1; event_number != number + 5; event_number++) begin
      if (!board.epoch.seen_present.exists(event_number) || !board.epoch.seen_present[event_number][lane]) begin
        board.error($sformatf("event %08h did not leave with source %0d present", event_number, lane));
      end
    end

    // Read the port counters after the reset
    read_port_counter(lane, COUNT_GOOD, value);
    if (value != 4) begin
      board.error($sformatf("port %0d counted %0d good fragments after the core reset, expected 4", lane, value));
    end
    read_port_counter(lane, COUNT_CUT, value);
    $display("%0.3f ns: port %0d counted %0d cut fragments after the core reset", $realtime, lane, value);
    if (value > 1) begin
      board.error($sformatf("port %0d counted %0d cut fragments after the core reset, expected 0 or 1", lane, value));
    end
    check_registers();
    check_port_counters(checked_lanes, PORT_COUNTERS'('1 & ~(1 << COUNT_CUT)));
  endtask

  // Put a list in random order
  function automatic void shuffle(ref int values[$]);
    for (int i = values.size() - 1; i > 0; i--) begin
      int other;
      int value;
      other = random.range(0, i);
      value = values[i];
      values[i] = values[other];
      values[other] = value;
    end
  endfunction

  // Check the sources of a sent event
  function automatic void expect_sources(bit [31:0] number, bit [7:0] present);
    if (!board.epoch.seen_present.exists(number) || board.epoch.seen_present[number] != present) begin
      board.error($sformatf("event %08h did not leave with sources %02h present", number, present));
    end
  endfunction

  // Event numbers half the number range from each port's last good event
  // A difference of 2^31 or 2^31 + 1 has bit 31 set, so that event is not after the last good one and is a duplicate.
  // One of 2^31 - 1 is after it, so the port marks the events up to the window's far edge missing and waits there. A
  // port compares event numbers in 16-bit halves, so each phase places the last good events around an edge of the
  // lower half, a different one on every port, and a core reset starts the next phase.
  task automatic test_event_wrap();
    int lanes[$];
    bit [31:0] centers[4];
    bit [7:0] empty_ahead;

    // Pick a holding lane for each phase
    for (int k = 0; k < LANES; k++) begin
      lanes.push_back(k);
    end
    shuffle(lanes);

    // Center the phases on edges of the lower half, the last one at the wrap of the event number
    centers[0] = {16'(random.next()), 16'h0000};
    centers[1] = {16'(random.next()), 16'h8000};
    centers[2] = {16'(random.next()), 16'h7fd0};
    centers[3] = 32'hffff_ffd0;

    // Send the events ahead empty in the first phase and with one word in the second
    // The lanes that held in those get the kind that they missed in the last two phases.
    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: empty_ahead = 8'hff;
        1: empty_ahead = 8'h00;
        default: begin
          empty_ahead = 8'(random.next());
          empty_ahead[lanes[0]] = 1'b1;
          empty_ahead[lanes[1]] = 1'b0;
        end
      endcase
      if (phase > 0) begin
        pulse_core_reset(CORE_RESET_NS);
        #200ns;
      end
      wrap_phase(phase, centers[phase], lanes[phase], empty_ahead);
    end
  endtask

  // One phase of the wrap run
  // Every port gets its own last good event around the center, then duplicates of it, empty and of one word, then two
  // events that every lane sends. Every port but the holding one then gets its own last good event around center + 48
  // and an event 2^31 - 1 after it, which marks the events up to the window's far edge missing. The holding lane stops
  // above those, so that the window stays put, and sends two events that leave with the other sources marked missing.
  task automatic wrap_phase(input int phase, input bit [31:0] center, input int hold, input bit [7:0] empty_ahead);
    int counts[LANES];
    int lanes[$];
    int kinds[$];
    bit [31:0] first;
    bit [31:0] whole;
    bit [31:0] held;
    bit [31:0] before_duplicates[LANES];
    bit [31:0] before_ahead[LANES];
    int value;
    int marks;

    // Turn the timeout off again after a core reset, so that only marks complete an event
    ring_write(ADDR_TIMEOUT, 32'h0);
    stimulus.same_counts(1, counts);

    // Set the head on every lane
    first = center - 3;
    stimulus.event_fragments(first, counts);
    wait_lanes();
    #100ns;

    // Move every port to its own last good event
    for (int k = 0; k < LANES; k++) begin
      lanes.push_back(k);
    end
    shuffle(lanes);
    foreach (lanes[i]) begin
      before_duplicates[lanes[i]] = center + 32'(WRAP_OFFSETS[i]) - 1;
      stimulus.fragment(lanes[i], before_duplicates[lanes[i]], 1);
    end
    $display("%0.3f ns: phase %0d, last good events %08h %08h %08h %08h %08h %08h %08h %08h on lanes 0 to 7", $realtime,
             phase, before_duplicates[0], before_duplicates[1], before_duplicates[2], before_duplicates[3],
             before_duplicates[4], before_duplicates[5], before_duplicates[6], before_duplicates[7]);
    wait_lanes();
    #200ns;

    // Send duplicates 2^31 and 2^31 + 1 after, empty and of one word, in random order
    for (int k = 0; k < LANES; k++) begin
      kinds = '{0, 1, 2, 3};
      shuffle(kinds);
      foreach (kinds[i]) begin
        stimulus.fragment(k, before_duplicates[k] + 32'h8000_0000 + 32'(kinds[i] % 2), kinds[i] / 2);
        stimulus.control(k, 2);
      end
    end
    wait_lanes();
    #100ns;

    // Require the next two events whole
    whole = center + 32;
    stimulus.event_fragments(whole, counts);
    stimulus.event_fragments(whole + 1, counts);
    wait_lanes();
    wait_event(whole + 1, 1000.0);
    expect_sources(whole, 8'hff);
    expect_sources(whole + 1, 8'hff);

    // Move the ports again, the holding one highest
    held = center + 68;
    lanes.delete();
    for (int k = 0; k < LANES; k++) begin
      if (k != hold) begin
        lanes.push_back(k);
      end
    end
    shuffle(lanes);
    before_ahead[hold] = held;
    stimulus.fragment(hold, held, 1);
    foreach (lanes[i]) begin
      before_ahead[lanes[i]] = center + 47 + 32'(WRAP_OFFSETS[i]);
      stimulus.fragment(lanes[i], before_ahead[lanes[i]], 1);
    end
    wait_lanes();
    #100ns;

    // Send events 2^31 - 1 after on every lane but the holding one, lowest first
    // Each waits until its port's last good event has left. An event ahead of the head by 2^31 or more would be late.
    $display("%0.3f ns: lanes %02h send events 2^31 - 1 after their last, %02h of them empty, lane %0d holds at %08h",
             $realtime, ~(8'h01 << hold), empty_ahead & ~(8'h01 << hold), hold, held);
    foreach (lanes[i]) begin
      wait_event(before_ahead[lanes[i]], 1000.0);
      stimulus.fragment(lanes[i], before_ahead[lanes[i]] + 32'h7fff_ffff, empty_ahead[lanes[i]] ? 0 : 1, ATTR_RACY);
      wait_lanes();
    end
    wait_event(held, 1000.0);

    // Complete two events on the holding lane
    stimulus.fragment(hold, held + 1, 1);
    stimulus.fragment(hold, held + 2, 1);
    next_event = held + 3;
    board.set_final(held + 2);
    drain();
    expect_sources(held + 1, 8'h01 << hold);
    expect_sources(held + 2, 8'h01 << hold);

    // Check that no duplicate left
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 2; i++) begin
        bit [31:0] number;
        number = before_duplicates[k] + 32'h8000_0000 + 32'(i);
        if (board.epoch.seen.exists(number)) begin
          board.error($sformatf("event %08h of a duplicate from lane %0d left", number, k));
        end
      end
    end

    // Check the duplicate counts and the marks
    // A port marks every event that it skips, up to the window's far edge once the window moves past the holding
    // lane's two events. That makes the same count on every port but the holding one, wherever it was moved. Ports
    // that share a descriptor memory take turns, so the wait allows four core cycles for each mark of a window.
    repeat (4 * SLOTS) @(posedge clk_core);
    for (int k = 0; k < LANES; k++) begin
      read_port_counter(k, COUNT_DUPLICATE, value);
      if (value != 4) begin
        board.error($sformatf("port %0d duplicate counter is %0d, expected 4", k, value));
      end
      marks = int'(whole - first) - 2 + int'(held - whole) + (k == hold ? -2 : SLOTS);
      read_port_counter(k, COUNT_MISSING_MARKED, value);
      if (value != marks) begin
        board.error($sformatf("port %0d wrote %0d missing marks, expected %0d", k, value, marks));
      end
    end
    $display("%0.3f ns: phase %0d checked, %0d events sent", $realtime, phase, board.epoch.seen_count);
  endtask

  // Ports brought to the same bank after a core reset, then events at line rate
  // After a core reset port k starts at beat k of its first page, so a first fragment of 8 - k beats brings it to
  // bank 0. Later fragments of one event have the same size on every lane, so the ports stay in step.
  task automatic test_bank_step();
    int first_counts[LANES];

    // Bring ports 0 to 3 to bank 0, the others to banks 4 to 7
    first_counts = '{15, 13, 11, 9, 15, 15, 15, 15};
    bank_step_events("ports 0 to 3", first_counts, 120, 1'b0);

    // Bring every port to bank 0 after another core reset
    pulse_core_reset(CORE_RESET_NS);
    #200ns;
    first_counts = '{15, 13, 11, 9, 7, 5, 3, 1};
    bank_step_events("every port", first_counts, 120, 1'b0);

    // Mix one-word fragments into the events of every port in step
    // Short events keep both assemblers reading while all eight ports write one bank, so the writes that a refused
    // read holds back must still leave room in every lane FIFO.
    pulse_core_reset(CORE_RESET_NS);
    #200ns;
    bank_step_events("one-word mix", first_counts, 120, 1'b1);
  endtask

  task automatic bank_step_events(input string name, input int first_counts[LANES], input int events,
                                  input bit one_word_mix);
    int counts[LANES];
    bit [31:0] first;
    bit [31:0] last;
    int truncated;
    int broken;
    int good;
    int cut;
    string good_list;
    string cut_list;
    realtime last_word;
    real latency;
    real bound;
    real link_free[LINKS];
    first = 32'(stimulus.random.next());
    $display("%0.3f ns: %s in step at bank 0, %0d events from %08h at line rate", $realtime, name, events, first + 1);
    // Align the lanes after the first event, so that the ports in step reach each bank in the same cycle
    stimulus.event_fragments(first, first_counts);
    stimulus.align_lanes(0);
    for (int i = 1; i <= events; i++) begin
      int count;
      if (!one_word_mix) begin
        count = 29 + 2 * stimulus.random.range(0, 15);
      end else if (stimulus.random.range(0, 2) == 0) begin
        count = 1;
      end else begin
        count = MIX_COUNTS[stimulus.random.range(0, 3)];
      end
      stimulus.same_counts(count, counts);
      stimulus.event_fragments(first + 32'(i), counts);
    end
    last = first + 32'(events);
    next_event = last + 1;
    board.set_final(last);
    drain();

    // Count truncated fragments and events that did not leave whole
    truncated = 0;
    for (int k = 0; k < LANES; k++) begin
      foreach (board.epoch.fragments[k][i]) begin
        if (board.epoch.fragments[k][i].truncated) begin
          truncated++;
        end
      end
    end
    broken = 0;
    for (bit [31:0] number = first; !earlier(last, number); number++) begin
      if (!board.epoch.seen_beats.exists(number) || board.epoch.seen_beats[number][0][31:8] != 24'hff_0000) begin
        broken++;
      end
    end
    $display("%0.3f ns: %s: %0d fragments truncated, %0d events not whole", $realtime, name, truncated, broken);
    if (truncated != 0 || broken != 0) begin
      board.error($sformatf("%s: %0d fragments truncated and %0d of %0d events not whole", name, truncated, broken,
                            events + 1));
    end

    // Require every fragment counted good and none cut
    good_list = "";
    cut_list = "";
    for (int k = 0; k < LANES; k++) begin
      read_port_counter(k, COUNT_GOOD, good);
      read_port_counter(k, COUNT_CUT, cut);
      good_list = {good_list, $sformatf(" %0d", good)};
      cut_list = {cut_list, $sformatf(" %0d", cut)};
      if (good != events + 1 || cut != 0) begin
        board.error($sformatf("%s: port %0d counted %0d good and %0d cut fragments, the lane sent %0d", name, k, good,
                              cut, events + 1));
      end
    end
    $display("%0.3f ns: %s: good by port%s of %0d sent, cut by port%s", $realtime, name, good_list, events + 1,
             cut_list);
    check_registers();
    check_port_counters(8'hff, PORT_COUNTERS'('1 & ~(1 << COUNT_GOOD) & ~(1 << COUNT_CUT)));

    // The ideal slice below has no cost per event, which events of one-word fragments exceed by a few ns
    if (one_word_mix) begin
      return;
    end

    // Latency of the last event
    // Replay the events through an ideal slice that has each event ready 32 ns after its last word and sends it on
    // the first free link. The last event must leave no later than it does there. Random sizes keep the links busy
    // for long stretches, over which idle transmit cycles inside events add up, and the interface does not bound
    // them. The ideal links are therefore given one idle cycle in a hundred, more than the workload run shows.
    link_free = '{0.0, 0.0};
    bound = 0.0;
    for (bit [31:0] number = first; !earlier(last, number); number++) begin
      int link;
      last_word = 0.0;
      for (int k = 0; k < LANES; k++) begin
        foreach (board.epoch.fragments[k][i]) begin
          if (board.epoch.fragments[k][i].number == number && board.epoch.fragments[k][i].last_time > last_word) begin
            last_word = board.epoch.fragments[k][i].last_time;
          end
        end
      end
      link = link_free[1] < link_free[0] ? 1 : 0;
      bound = last_word + 32.0 > link_free[link] ? last_word + 32.0 : link_free[link];
      if (board.epoch.seen_beats.exists(number)) begin
        link_free[link] = bound + 1.28 * real'(board.epoch.seen_beats[number].size()) / 0.99;
      end
    end
    if (board.epoch.seen_time.exists(last)) begin
      latency = board.epoch.seen_time[last] - last_word;
      $display("%0.3f ns: %s: last event %08h sent %0.3f ns after its last word, %0.3f ns in the ideal slice",
               $realtime, name, last, latency, bound - last_word);
      if (board.epoch.seen_time[last] > bound) begin
        board.error($sformatf("%s: last event %08h sent %0.3f ns after its last word, over the %0.3f ns of the ideal slice",
                              name, last, latency, bound - last_word));
      end
    end
  endtask

  // Directed stimulus and expected output from the reference model
  task automatic test_vectors();
    logic [543:0] lanes_file[0:8191];
    logic [131:0] events_file[0:8191];
    logic [43:0] registers_file[0:511];
    int cycles;
    int beats;
    int registers;
    bit [31:0] first_number;
    bit [31:0] final_number;
    bit [127:0] expected_beats[$];
    int index;
    int compared;
    bit timeout_found;

    $readmemh("tests/cases/evb_vectors_lanes.hex", lanes_file);
    $readmemh("tests/cases/evb_vectors_events.hex", events_file);
    $readmemh("tests/cases/evb_vectors_registers.hex", registers_file);
    cycles = int'(lanes_file[0][31:0]);
    beats = int'(events_file[0][31:0]);
    registers = int'(registers_file[0][31:0]);
    $display("vectors: %0d lane cycles, %0d output beats, %0d register values", cycles, beats, registers);
    if (cycles == 0 || beats == 0 || registers == 0) begin
      board.error("vector files are empty or missing");
      return;
    end
    first_number = events_file[1][63:32];
    final_number = first_number;
    for (int i = 1; i <= beats; i++) begin
      if (events_file[i][128]) begin
        final_number = events_file[i][63:32];
      end
    end

    // Program TIMEOUT from its line in the register file, because the model expects no head to time out and the
    // generator sets a TIMEOUT that covers the lane skew of its stimulus.
    timeout_found = 1'b0;
    for (int i = 1; i <= registers; i++) begin
      if (registers_file[i][40:32] == ADDR_TIMEOUT) begin
        ring_write(ADDR_TIMEOUT, registers_file[i][31:0]);
        $display("%0.3f ns: vectors: TIMEOUT programmed to %0h", $realtime, registers_file[i][31:0]);
        timeout_found = 1'b1;
      end
    end
    if (!timeout_found) begin
      board.error("vectors: no TIMEOUT in the register file");
    end

    // Drive every lane in step
    for (int i = 1; i <= cycles; i++) begin
      for (int k = 0; k < LANES; k++) begin
        logic [67:0] lane;
        lane = lanes_file[i][68*k+:68];
        stimulus.block(k, lane[66], lane[65:64], lane[63:0], 0);
      end
    end
    board.set_final(final_number);
    drain();

    // Compare each expected event with the one sent
    index = 1;
    compared = 0;
    while (index <= beats) begin
      bit [31:0] number;
      expected_beats.delete();
      number = events_file[index][63:32];
      do begin
        expected_beats.push_back(events_file[index][127:0]);
        index++;
      end while (index <= beats && !events_file[index][128]);
      if (!board.epoch.seen_beats.exists(number)) begin
        board.error($sformatf("vectors: event %08h not sent", number));
      end else begin
        bit same;
        same = board.epoch.seen_beats[number].size() == expected_beats.size();
        foreach (expected_beats[i]) begin
          if (same && board.epoch.seen_beats[number][i] != expected_beats[i]) begin
            same = 1'b0;
          end
        end
        if (!same) begin
          board.error($sformatf("vectors: event %08h differs from the model", number));
        end
      end
      compared++;
    end
    if (compared != board.epoch.seen_count) begin
      board.error($sformatf("vectors: %0d events sent, the model expects %0d", board.epoch.seen_count, compared));
    end
    $display("vectors: %0d events compared with the model", compared);

    // Registers and counters from the model
    for (int i = 1; i <= registers; i++) begin
      expect_register(registers_file[i][40:32], registers_file[i][31:0], $sformatf("%03h", registers_file[i][40:32]));
    end
    check_registers();
    check_port_counters(8'hff);
  endtask

  // ------------------------------------------------------------------
  // Sequence

  // Release the resets and run the named test
  task automatic run_test();
    release_all();
    $display("%0.3f ns: out of reset, running %s", $realtime, test_name);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "order": test_order();
      "window": test_window();
      "short": test_short();
      "lane_stop": test_lane_stop();
      "dead_lane": test_dead_lane();
      "reset_core": test_reset_core();
      "reset_lane": test_reset_lane();
      "reset_link": test_reset_link();
      "errors": test_errors();
      "config": test_config();
      "vectors": test_vectors();
      "empty_burst": test_empty_burst();
      "reset_core_lane": test_reset_core_lane();
      "event_wrap": test_event_wrap();
      "bank_step": test_bank_step();
      default: board.error($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // A second test starts as it does alone, from a reset of every domain and with its own seeds and clock phases
  task automatic restart(input string name);
    // Stop at an error of the first test
    $display("%0.3f ns: %s done, %0d events checked, %0d errors", $realtime, test_name, board.checked_events,
             board.errors);
    if (board.errors != 0) begin
      finish_run();
    end

    // Reset every domain with a new scoreboard
    // The ring master bears with frames that the reset cuts, as it does at time zero.
    $display("%0.3f ns: resetting for %s", $realtime, name);
    test_name = name;
    set_up_test();
    u_ring.tolerate = 1'b1;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_ring_n = 1'b0;
    #(CORE_RESET_NS * 1ns);

    // Stop the clocks, which takes at most one clk_ring period
    setup_done = 1'b0;
    #20ns;

    // Clear the lanes, links and test state
    for (int k = 0; k < LANES; k++) begin
      lane_queue[k].delete();
    end
    g_link[0].u_monitor.restart();
    g_link[1].u_monitor.restart();
    next_event = 0;
    timeouts_low = 0;
    timeouts_high = 0;
    capture_clock = 1'b0;
    test_start = $realtime;
    setup_done = 1'b1;
  endtask

  initial begin
    string then_name;
    wait (setup_done);
    run_test();

    // Go on into a second test
    if ($value$plusargs("then=%s", then_name)) begin
      restart(then_name);
      run_test();
    end
    finish_run();
  end

endmodule
