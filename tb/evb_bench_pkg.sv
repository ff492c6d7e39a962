// Testbench package of the event-builder slice

package evb_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import evb_pkg::*;

  // Lane block sync codes
  localparam bit [1:0] SYNC_DATA = 2'b01;
  localparam bit [1:0] SYNC_CONTROL = 2'b10;
  localparam bit [63:0] IDLE_BLOCK = 64'h1e00_0000_0000_0000;

  // Register addresses
  localparam bit [8:0] ADDR_ID = 9'h000;
  localparam bit [8:0] ADDR_EXPECTED = 9'h001;
  localparam bit [8:0] ADDR_TIMEOUT = 9'h002;
  localparam bit [8:0] ADDR_PRIORITY = 9'h003;
  localparam bit [8:0] ADDR_HEAD_EVENT = 9'h004;
  localparam bit [8:0] ADDR_STATUS = 9'h005;
  localparam bit [8:0] ADDR_DISPATCHED = 9'h006;
  localparam bit [8:0] ADDR_TIMEOUTS = 9'h007;
  localparam bit [8:0] ADDR_LINK_EVENTS = 9'h008;
  localparam bit [8:0] ADDR_PORT_COUNTERS = 9'h040;
  localparam bit [31:0] ID_VALUE = 32'h4556_4231;

  // Register reset values
  localparam bit [31:0] EXPECTED_RESET = 32'h0000_00ff;
  localparam bit [31:0] TIMEOUT_RESET = 32'h0000_0020;

  // Pages each port holds while idle (current and prefetched)
  localparam int IDLE_FREE_PAGES = PAGES - 2 * LANES;

  // Ring node latency in clk_ring cycles
  localparam int RING_LATENCY = 6;

  // Block attributes set by a test
  localparam int ATTR_RACY = 1;
  localparam int ATTR_TRUNCATE = 2;
  localparam int ATTR_WINDOW_DROP = 4;
  localparam int ATTR_LATE = 8;
  localparam int ATTR_MARKS = 16;
  localparam int ATTR_HELD = 32;

  // Receive state of the lane model
  localparam int RX_HUNT = 0;
  localparam int RX_IDLE = 1;
  localparam int RX_PAYLOAD = 2;
  localparam int RX_TRAILER = 3;

  // Fate of a lane block or lane entry around a reset
  localparam int MODE_KEPT = 0;
  localparam int MODE_LOST = 1;
  localparam int MODE_MAYBE = 2;

  // Receive clock period in ns
  localparam real RX_PERIOD = 2.56;

  // Longest check step that a window drop may follow, in receive cycles, before any missing marks
  // It covers the hand-over, the head's way to the port's compares after a core reset, the bank grants of the beats
  // queued before the judgement, and the descriptor write. Longer fragments than a few words cannot end in that time.
  localparam int SLOW_CHECK_BLOCKS = 16;

  // Core cycles per missing mark for a port that loses every conflict to its partner
  localparam int MARK_CYCLES = 4;

  // Core cycles from a judgement to its hand-over, and per fragment judged by a port that takes turns with its partner
  localparam real HAND_OVER_CYCLES = 2.0;
  localparam real JUDGE_CYCLES = 3.5;

  // Debug output and the error count that stops a run
  bit verbose = 1'b0;
  int error_limit = 40;

  // Random numbers (xorshift)
  class Random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low) begin
        return low;
      end
      value = next();
      return low + int'(value % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Lane word checks
  class Codec;

    // Header check, CRC-8 0x07 over bits 63..8, MSB first
    static function bit [7:0] header_check(bit [63:0] word);
      bit [7:0] crc;
      bit feedback;
      crc = 8'h00;
      for (int i = 63; i >= 8; i--) begin
        feedback = crc[7] ^ word[i];
        crc = {crc[6:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 8'h07;
        end
      end
      return crc;
    endfunction

    // CRC-32 0x04C11DB7 over one word, MSB first
    static function bit [31:0] crc32_word(bit [31:0] crc_in, bit [63:0] word);
      bit [31:0] crc;
      bit feedback;
      crc = crc_in;
      for (int i = 63; i >= 0; i--) begin
        feedback = crc[31] ^ word[i];
        crc = {crc[30:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 32'h04c1_1db7;
        end
      end
      return crc;
    endfunction

    static function bit [63:0] make_header(bit [31:0] number, int source, int count, bit [5:0] flags);
      bit [63:0] word;
      word = {number, 8'(source), 10'(count), flags, 8'h00};
      word[7:0] = header_check(word);
      return word;
    endfunction
  endclass

  function automatic bit earlier(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  // Half the number range away reads as before, because its difference a - b has bit 31 set
  function automatic bit after(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference;
    difference = a - b;
    return difference != 0 && !difference[31];
  endfunction

  // One lane block as driven at the pins
  typedef struct {
    bit valid;
    bit [1:0] sync;
    bit [63:0] data;
    int attributes;
  } lane_block_t;

  lane_block_t lane_queue[LANES][$];

  // A fragment as the port sees it
  class Fragment;
    int lane;
    bit [31:0] number;
    int count;
    bit [63:0] words[$];
    bit crc_ok;
    bit maybe;
    int attributes;
    int epoch;
    realtime first_time;
    realtime last_time;
    int window_blocks;
    int last_bank;
    bit duplicate;
    bit intact;
    bit used;
    bit truncated;
    bit window_dropped;

    function bit certain();
      return !maybe && (attributes & (ATTR_RACY | ATTR_WINDOW_DROP | ATTR_LATE | ATTR_HELD)) == 0;
    endfunction
  endclass

  // Counter range per port
  class CounterRange;
    int low[PORT_COUNTERS];
    int high[PORT_COUNTERS];

    function void add(int index, bit maybe);
      high[index]++;
      if (!maybe) begin
        low[index]++;
      end
    endfunction

    function void clear();
      foreach (low[i]) begin
        low[i] = 0;
        high[i] = 0;
      end
    endfunction
  endclass

  // Events of one core-reset epoch
  class Epoch;
    int index;
    bit head_known;
    bit [31:0] head;
    bit final_known;
    bit [31:0] final_event;
    Fragment fragments[LANES][$];
    bit seen[bit [31:0]];
    realtime seen_time[bit [31:0]];
    bit [7:0] seen_present[bit [31:0]];
    int seen_link[bit [31:0]];
    bit [127:0] seen_beats[bit [31:0]][$];
    int seen_count;
    int link_events[LINKS];
    realtime first_judged;
    bit any_judged;
    bit last_valid[LANES];
    bit [31:0] last_number[LANES];
  endclass

  typedef class Scoreboard;

  // Receive lane and input port of one lane, at the entry level
  class LaneModel;
    int lane;
    int state;
    int remaining;
    bit [31:0] crc;
    bit uncertain;
    Fragment current;
    Fragment recent[$];
    CounterRange counters;
    int stored_beats;
    Scoreboard board;

    function new(int lane_number, Scoreboard owner);
      lane = lane_number;
      state = RX_HUNT;
      counters = new;
      board = owner;
    endfunction

    // Apply one sampled block
    function void sample(lane_block_t block, realtime now, int rx_mode, int entry_mode, bit in_window);
      int mode;
      if (!block.valid) begin
        return;
      end
      if (rx_mode == MODE_LOST) begin
        state = RX_HUNT;
        uncertain = 1'b0;
        return;
      end

      // Only a control block matters to a lane leaving reset in hunt
      if (rx_mode == MODE_MAYBE) begin
        if (state == RX_HUNT && block.sync == SYNC_CONTROL) begin
          state = RX_IDLE;
          uncertain = 1'b1;
        end
        return;
      end

      mode = entry_mode;
      if (uncertain && mode == MODE_KEPT) begin
        mode = MODE_MAYBE;
      end
      receive(block, now, mode, in_window);
      if (uncertain && block.sync != SYNC_DATA) begin
        uncertain = 1'b0;
      end
    endfunction

    // Receive state machine
    function void receive(lane_block_t block, realtime now, int mode, bit in_window);
      bit data_block;
      bit control_block;
      data_block = block.sync == SYNC_DATA;
      control_block = block.sync == SYNC_CONTROL;
      case (state)
        RX_HUNT: begin
          if (control_block) begin
            state = RX_IDLE;
          end
        end
        RX_IDLE: begin
          if (data_block) begin
            if (Codec::header_check(block.data) == block.data[7:0] && int'(block.data[31:24]) == lane) begin
              remaining = int'(block.data[23:14]);
              crc = Codec::crc32_word(32'hffff_ffff, block.data);
              if (remaining != 0) begin
                state = RX_PAYLOAD;
              end
              entry_head(block, now, mode, in_window);
            end else begin
              entry_error(ERROR_HEADER, mode);
              state = RX_HUNT;
            end
          end else if (!control_block) begin
            entry_error(ERROR_FRAMING, mode);
            state = RX_HUNT;
          end
        end
        RX_PAYLOAD: begin
          if (data_block) begin
            crc = Codec::crc32_word(crc, block.data);
            remaining--;
            if (remaining == 0) begin
              state = RX_TRAILER;
            end
            entry_data(block, now, mode, in_window);
          end else if (control_block) begin
            entry_error(ERROR_CUT, mode);
            state = RX_IDLE;
          end else begin
            entry_error(ERROR_FRAMING, mode);
            state = RX_HUNT;
          end
        end
        default: begin
          if (data_block) begin
            state = RX_IDLE;
            entry_end(block, now, mode, in_window, block.data[63:32] == 0 && block.data[31:0] == crc);
          end else if (control_block) begin
            entry_error(ERROR_CUT, mode);
            state = RX_IDLE;
          end else begin
            entry_error(ERROR_FRAMING, mode);
            state = RX_HUNT;
          end
        end
      endcase
    endfunction

    // Input port entries
    function void entry_head(lane_block_t block, realtime now, int mode, bit in_window);
      if (mode == MODE_LOST) begin
        return;
      end
      if (current != null) begin
        counters.add(COUNT_CUT, current.maybe || mode == MODE_MAYBE);
        current = null;
      end
      current = new;
      current.lane = lane;
      current.number = block.data[63:32];
      current.count = int'(block.data[23:14]);
      current.words.push_back(block.data);
      current.maybe = mode == MODE_MAYBE;
      current.attributes = block.attributes;
      current.first_time = now;
      current.last_time = now;
      current.window_blocks = int'(in_window);
      if (current.count == 0) begin
        judge(1'b1);
      end
    endfunction

    function void entry_data(lane_block_t block, realtime now, int mode, bit in_window);
      if (mode == MODE_LOST || current == null) begin
        return;
      end
      current.words.push_back(block.data);
      current.attributes |= block.attributes;
      current.last_time = now;
      current.window_blocks += int'(in_window);
    endfunction

    function void entry_end(lane_block_t block, realtime now, int mode, bit in_window, bit ok);
      if (mode == MODE_LOST || current == null) begin
        return;
      end
      current.attributes |= block.attributes;
      current.last_time = now;
      current.window_blocks += int'(in_window);
      judge(ok);
    endfunction

    function void entry_error(logic [1:0] code, int mode);
      if (mode == MODE_LOST) begin
        return;
      end
      case (code)
        ERROR_FRAMING: counters.add(COUNT_FRAMING_ERROR, mode == MODE_MAYBE);
        ERROR_HEADER: counters.add(COUNT_HEADER_ERROR, mode == MODE_MAYBE);
        default: counters.add(COUNT_CUT, mode == MODE_MAYBE);
      endcase

      // A framing error inside a fragment counts as a framing error only
      if (current != null && code != ERROR_HEADER) begin
        current = null;
      end
    endfunction

    function void judge(bit ok);
      Fragment fragment;
      fragment = current;
      current = null;
      fragment.crc_ok = ok;
      if (fragment.count > 0) begin
        stored_beats += (fragment.count + 2) / 2;
        fragment.last_bank = (stored_beats - 1) % BANKS;
      end else begin
        fragment.last_bank = -1;
      end
      recent.push_back(fragment);
      if (recent.size() > 4) begin
        void'(recent.pop_front());
      end
      if (!ok) begin
        counters.add(COUNT_CRC_ERROR, fragment.maybe);
      end else begin
        board.add_fragment(fragment);
      end
    endfunction

    // Receive reset asserted: the lane hunts and the port aborts its fragment
    function void rx_reset(realtime now, realtime look_back);
      state = RX_HUNT;
      uncertain = 1'b0;
      if (current != null) begin
        counters.add(COUNT_CUT, current.maybe || current.first_time > now - look_back);
        current = null;
      end
      foreach (recent[i]) begin
        if (recent[i].last_time > now - look_back && !recent[i].maybe) begin
          recent[i].maybe = 1'b1;
          if (!recent[i].crc_ok) begin
            counters.low[COUNT_CRC_ERROR]--;
          end
        end
      end
    endfunction

    // Core reset asserted: the port forgets everything
    function void core_reset();
      current = null;
      stored_beats = 0;
      recent.delete();
      counters.clear();
    endfunction
  endclass

  // Expected events and counters
  class Scoreboard;
    int errors;
    int checked_events;
    LaneModel lanes[LANES];
    Epoch epoch;
    Epoch old_epochs[$];

    // Expected-source mask and its change over the ring
    bit [7:0] mask;
    bit [7:0] mask_before;
    bit mask_changing;
    realtime mask_settled;

    // Per-link order
    bit link_last_valid[LINKS];
    bit [31:0] link_last[LINKS];

    // Link resets
    int loss_budget;

    // Measurements
    bit measure_latency;
    real latency_max;
    int latency_count;
    bit [7:0] latency_lanes;
    bit [7:0] latency_banks;
    realtime window_start;
    realtime window_end;

    // Reset pins as the lanes see them
    bit rx_low;
    realtime rx_rise;
    bit core_low;
    realtime core_rise;

    // Core clock period in ns, set by the run
    real core_period = 0.8889;

    function new();
      for (int k = 0; k < LANES; k++) begin
        lanes[k] = new(k, this);
      end
      mask = 8'hff;
      mask_before = 8'hff;
      epoch = new;
      epoch.index = 0;
      window_start = -1.0;
      window_end = -1.0;
      rx_low = 1'b1;
      core_low = 1'b1;
    endfunction

    // One block sampled by the slice, with its fate around resets
    function void sample_lane(int lane, lane_block_t block, realtime now);
      int rx_mode;
      int entry_mode;
      bit in_window;
      rx_mode = MODE_KEPT;
      entry_mode = MODE_KEPT;
      if (rx_low) begin
        rx_mode = MODE_LOST;
      end else if (rx_rise > 0 && now - rx_rise <= 6.0 * RX_PERIOD) begin
        rx_mode = MODE_MAYBE;
      end
      if (core_low) begin
        entry_mode = MODE_LOST;
      end else if (core_rise > 0 && now - core_rise <= 6.0 * RX_PERIOD) begin
        entry_mode = MODE_MAYBE;
      end
      in_window = window_start >= 0 && now >= window_start && now < window_end;
      lanes[lane].sample(block, now, rx_mode, entry_mode, in_window);
    endfunction

    function void rx_reset_fall(realtime now);
      rx_low = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        lanes[k].rx_reset(now, 6.0 * RX_PERIOD);
      end
    endfunction

    function void rx_reset_rise(realtime now);
      rx_low = 1'b0;
      rx_rise = now;
    endfunction

    function void core_reset_fall();
      core_low = 1'b1;
      core_reset();
    endfunction

    function void core_reset_rise(realtime now);
      core_low = 1'b0;
      core_rise = now;
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, text);
      if (errors >= error_limit) begin
        $display("stopping after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void add_fragment(Fragment fragment);
      int lane;
      if (verbose) begin
        $display("%0.3f ns: lane %0d judged event %08h, %0d words, from %0.3f ns", $realtime, fragment.lane,
                 fragment.number, fragment.count, fragment.first_time);
      end
      lane = fragment.lane;
      fragment.epoch = epoch.index;
      if (epoch.last_valid[lane] && !after(fragment.number, epoch.last_number[lane])) begin
        fragment.duplicate = 1'b1;
      end else if ((fragment.attributes & (ATTR_WINDOW_DROP | ATTR_LATE)) == 0) begin
        epoch.last_valid[lane] = 1'b1;
        epoch.last_number[lane] = fragment.number;
      end
      epoch.fragments[fragment.lane].push_back(fragment);
      if (!epoch.any_judged || fragment.last_time < epoch.first_judged) begin
        epoch.first_judged = fragment.last_time;
        epoch.any_judged = 1'b1;
      end
    endfunction

    function void set_final(bit [31:0] number);
      epoch.final_known = 1'b1;
      epoch.final_event = number;
    endfunction

    // Expected-source mask written over the ring
    function void mask_write_start(bit [7:0] value);
      mask_before = mask;
      mask = value;
      mask_changing = 1'b1;
    endfunction

    function void mask_write_done(realtime settle);
      mask_settled = settle;
    endfunction

    // Core reset asserted: every event not yet received is lost
    function void core_reset();
      old_epochs.push_back(epoch);
      epoch = new;
      epoch.index = old_epochs.size();
      for (int k = 0; k < LANES; k++) begin
        lanes[k].core_reset();
      end
      for (int j = 0; j < LINKS; j++) begin
        link_last_valid[j] = 1'b0;
      end
      mask = 8'hff;
      mask_before = 8'hff;
      mask_changing = 1'b0;
    endfunction

    // Each link can lose the event it sends and the next one in its FIFO
    function void tx_reset();
      loss_budget += 2 * LINKS;
    endfunction

    // A partial event left on a link by a reset
    function void event_cut(int link, bit [127:0] header);
      bit [31:0] number;
      number = header[63:32];
      $display("%0.3f ns: link %0d event %08h cut by a reset", $realtime, link, number);
    endfunction

    function Fragment candidate(int lane, bit [31:0] number);
      foreach (epoch.fragments[lane][i]) begin
        Fragment fragment;
        fragment = epoch.fragments[lane][i];
        if (fragment.number == number && !fragment.used && !fragment.duplicate) begin
          return fragment;
        end
      end
      return null;
    endfunction

    // Check one complete event from a link
    function void check_event(int link, bit [127:0] beats[$], realtime header_time);
      bit [63:0] words[$];
      bit [31:0] number;
      bit [7:0] present;
      bit [7:0] missing;
      bit [7:0] error_mask;
      bit [15:0] total;
      int position;
      int expected_beats;
      bit mask_ok;
      bit aligned;
      int last_lane;
      realtime last_word;
      string name;

      number = beats[0][63:32];
      present = beats[0][31:24];
      missing = beats[0][23:16];
      error_mask = beats[0][15:8];
      total = beats[0][79:64];
      name = $sformatf("link %0d event %08h", link, number);
      checked_events++;

      // Header beat format
      if (beats[0][7:0] != 8'h00 || beats[0][127:80] != 0) begin
        error($sformatf("%s: reserved header bits set (%032h)", name, beats[0]));
      end
      expected_beats = (int'(total) + 1) / 2;
      if (beats.size() != expected_beats) begin
        error($sformatf("%s: %0d beats for total_words %0d", name, beats.size(), total));
      end
      for (int i = 1; i < beats.size(); i++) begin
        words.push_back(beats[i][63:0]);
        words.push_back(beats[i][127:64]);
      end

      // Order within the epoch and on the link
      // Two links can finish out of order, so the first event is the lowest seen
      if (!epoch.head_known || earlier(number, epoch.head)) begin
        epoch.head_known = 1'b1;
        epoch.head = number;
      end
      if (epoch.seen.exists(number)) begin
        error($sformatf("%s: sent twice", name));
      end
      if (link_last_valid[link] && !earlier(link_last[link], number)) begin
        error($sformatf("%s: after event %08h on the same link", name, link_last[link]));
      end
      link_last_valid[link] = 1'b1;
      link_last[link] = number;
      epoch.seen[number] = 1'b1;
      epoch.seen_time[number] = header_time;
      epoch.seen_present[number] = present;
      epoch.seen_link[number] = link;
      epoch.seen_beats[number] = beats;
      epoch.seen_count++;
      epoch.link_events[link]++;

      // Missing mask against the expected-source mask
      mask_ok = missing == (mask & ~present);
      if (mask_changing) begin
        if (missing == (mask_before & ~present) && !mask_ok) begin
          mask_ok = 1'b1;
        end else if (mask_ok && header_time > mask_settled && mask_settled > 0) begin
          mask_changing = 1'b0;
        end
      end
      if (!mask_ok) begin
        error($sformatf("%s: missing %02h, present %02h, expected mask %02h", name, missing, present, mask));
      end

      // Latency from the last word sampled to the header at the pins
      last_word = 0;
      last_lane = -1;
      for (int k = 0; k < LANES; k++) begin
        Fragment fragment;
        fragment = candidate(k, number);
        if (present[k] && fragment != null && fragment.last_time > last_word) begin
          last_word = fragment.last_time;
          last_lane = k;
        end
      end
      if (verbose) begin
        $display("%0.3f ns: %s present %02h missing %02h error %02h, %0d beats in %0.1f ns, header %0.1f ns after its last word",
                 $realtime, name, present, missing, error_mask, beats.size(), $realtime - header_time, header_time - last_word);
      end
      if (measure_latency && present != 0) begin
        real latency;
        latency = header_time - last_word;
        latency_count++;
        if (last_lane >= 0) begin
          Fragment fragment;
          fragment = candidate(last_lane, number);
          latency_lanes[last_lane] = 1'b1;
          if (fragment.last_bank >= 0) begin
            latency_banks[fragment.last_bank] = 1'b1;
          end
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end

      // Sources in order; after a mismatch the rest are only marked as sent
      position = 0;
      aligned = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        Fragment fragment;
        fragment = candidate(k, number);
        if (present[k]) begin
          if (fragment == null) begin
            error($sformatf("%s: source %0d present without a fragment", name, k));
            aligned = 1'b0;
            continue;
          end
          if ((fragment.attributes & (ATTR_WINDOW_DROP | ATTR_LATE)) != 0) begin
            error($sformatf("%s: source %0d present, its fragment should have been dropped", name, k));
          end
          if (aligned && !compare_words(name, fragment, error_mask[k], words, position)) begin
            aligned = 1'b0;
          end
          fragment.intact = aligned && !error_mask[k];
          if (error_mask[k]) begin
            fragment.truncated = 1'b1;
          end
          fragment.used = 1'b1;
        end else begin
          if (error_mask[k]) begin
            error($sformatf("%s: error bit of absent source %0d", name, k));
          end
          if (fragment != null && fragment.crc_ok && fragment.certain()) begin
            string reason;
            if (window_drop_allowed(fragment, reason)) begin
              fragment.window_dropped = 1'b1;
              $display("%0.3f ns: %s: source %0d taken as a window drop, %s", $realtime, name, k, reason);
            end else begin
              error($sformatf("%s: source %0d not present, its fragment ended at %0.3f ns, and no window drop fits: %s",
                              name, k, fragment.last_time, reason));
            end
          end
        end
      end
      if (!aligned) begin
        return;
      end

      // Words used up and padding
      if (position + 2 != int'(total)) begin
        error($sformatf("%s: total_words %0d, fragments give %0d", name, total, position + 2));
      end
      if (position < words.size() && words.size() == position + 1 && words[position] != 0) begin
        error($sformatf("%s: padding word %016h", name, words[position]));
      end

    endfunction

    // Window drop: a fragment judged while an earlier one of the same port still waits
    // The port holds one judged fragment behind the one it is writing, and a finished fragment waits in its entry
    // register for at most two core cycles behind that. A drop therefore needs the lane's two fragments before it
    // still in the port. The older one is still being written when the lane's fragments came faster than the port
    // judges them, or when its check step waits: the first fragment of the epoch for the head, a fragment for its
    // missing marks, or beats queued before the judgement for a bank. Drops at the window's far edge and beside a
    // partner's run of marks are not taken here, because the runs that make them mark the fragments themselves.
    function bit window_drop_allowed(Fragment fragment, output string reason);
      Fragment previous[$];
      Fragment older;
      Fragment newer;
      Fragment prior;
      bit first;
      bit beats;
      int marks;
      real limit;
      real finish_older;
      real finish_newer;
      bit [31:0] gap;

      // Find the fragments of the lane that entered the port before this one
      foreach (epoch.fragments[fragment.lane][i]) begin
        Fragment earlier_fragment;
        earlier_fragment = epoch.fragments[fragment.lane][i];
        if (earlier_fragment == fragment) begin
          break;
        end
        if ((earlier_fragment.attributes & ATTR_WINDOW_DROP) == 0 && !earlier_fragment.window_dropped) begin
          previous.push_back(earlier_fragment);
        end
      end
      if (previous.size() < 2) begin
        reason = $sformatf("%0d earlier fragment of the lane in the port", previous.size());
        return 1'b0;
      end
      newer = previous[previous.size() - 1];
      older = previous[previous.size() - 2];
      prior = previous.size() > 2 ? previous[previous.size() - 3] : null;

      // Require both still in the port: an event sent before the fragment ended had its descriptors written
      for (int i = previous.size() - 2; i < previous.size(); i++) begin
        Fragment held;
        held = previous[i];
        if (held.used && epoch.seen_time.exists(held.number) && epoch.seen_time[held.number] < fragment.last_time) begin
          reason = $sformatf("event %08h of the lane was sent at %0.3f ns, before the fragment ended", held.number,
                             epoch.seen_time[held.number]);
          return 1'b0;
        end
      end

      // Replay the lane's fragments through a port that judges one every JUDGE_CYCLES
      // A lane entry reaches the port up to a core cycle early or late, which the last compare allows for.
      finish_older = 0.0;
      finish_newer = 0.0;
      foreach (previous[i]) begin
        real start;
        start = previous[i].last_time + HAND_OVER_CYCLES * core_period;
        if (start < finish_newer) begin
          start = finish_newer;
        end
        finish_older = finish_newer;
        finish_newer = start + JUDGE_CYCLES * core_period;
      end
      if (finish_older > fragment.last_time + (HAND_OVER_CYCLES - 1.0) * core_period) begin
        reason = $sformatf("judged %0.3f ns behind events %08h and %08h, which came faster than the port judges them",
                           fragment.last_time - older.last_time, older.number, newer.number);
        return 1'b1;
      end

      // Name the wait of the older one's check step
      // The first fragments of an epoch wait for the head that they set. A port's first fragment marks from the head,
      // and any later one from the event after its previous fragment.
      first = older.last_time < epoch.first_judged + 12.0;
      beats = older.count > 0 || (prior != null && prior.count > 0);
      if (prior == null) begin
        bit [31:0] head_low;
        bit [31:0] head_high;
        head_bounds(older.last_time, head_low, head_high);
        gap = older.number - head_low;
      end else begin
        gap = older.number - prior.number - 1;
      end
      marks = gap[31] ? 0 : int'(gap);
      if (!first && !beats && marks == 0) begin
        reason = $sformatf("the check step of event %08h has nothing to wait for", older.number);
        return 1'b0;
      end

      // Require the drop within that check step
      limit = real'(SLOW_CHECK_BLOCKS) * RX_PERIOD + real'(MARK_CYCLES * marks) * core_period;
      if (fragment.last_time - older.last_time > limit) begin
        reason = $sformatf("it ended %0.3f ns after event %08h, beyond the %0.3f ns that its check step can take",
                           fragment.last_time - older.last_time, older.number, limit);
        return 1'b0;
      end
      reason = $sformatf("judged %0.3f ns behind events %08h and %08h, the first with %0d words and %0d marks",
                         fragment.last_time - older.last_time, older.number, newer.number, older.count, marks);
      if (first) begin
        reason = {reason, ", in the first event of the epoch"};
      end
      return 1'b1;
    endfunction

    // Words of one source: all of them, or a prefix when truncated
    function bit compare_words(string name, Fragment fragment, bit truncated, bit [63:0] words[$], inout int position);
      int stored;
      if (!truncated) begin
        if (fragment.count == 0) begin
          return 1'b1;
        end
        for (int i = 0; i <= fragment.count; i++) begin
          if (position + i >= words.size()) begin
            error($sformatf("%s: source %0d runs past the event", name, fragment.lane));
            return 1'b0;
          end
          if (words[position + i] != fragment.words[i]) begin
            error($sformatf("%s: source %0d word %0d is %016h, expected %016h", name, fragment.lane, i,
                            words[position + i], fragment.words[i]));
            if (verbose) begin
              foreach (words[j]) begin
                $display("  word %0d %016h", j, words[j]);
              end
              foreach (fragment.words[j]) begin
                $display("  source %0d expected word %0d %016h", fragment.lane, j, fragment.words[j]);
              end
            end
            return 1'b0;
          end
        end
        position += fragment.count + 1;
        return 1'b1;
      end

      // Truncated: no words at all, or the header and fewer payload words
      if ((fragment.attributes & ATTR_TRUNCATE) == 0) begin
        error($sformatf("%s: source %0d truncated", name, fragment.lane));
      end
      fragment.truncated = 1'b1;
      if (position >= words.size() || words[position] != fragment.words[0]) begin
        return 1'b1;
      end
      stored = 0;
      while (stored < fragment.count && position + 1 + stored < words.size()
             && words[position + 1 + stored] == fragment.words[1 + stored]) begin
        stored++;
      end
      if (stored == 0 || stored >= fragment.count) begin
        error($sformatf("%s: source %0d truncated with %0d of %0d words", name, fragment.lane, stored, fragment.count));
      end
      position += stored + 1;
      return 1'b1;
    endfunction

    // The first event of an epoch comes from one of the first fragments judged
    function void check_head(bit [31:0] number);
      bit found;
      found = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        foreach (epoch.fragments[k][i]) begin
          Fragment fragment;
          fragment = epoch.fragments[k][i];
          if (fragment.crc_ok && fragment.number == number && fragment.last_time < epoch.first_judged + 12.0) begin
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        error($sformatf("first event %08h of epoch %0d is not among the first fragments judged", number, epoch.index));
      end
    endfunction

    // Every event up to the last one was sent
    function int unseen_events();
      int count;
      bit [31:0] number;
      count = 0;
      if (!epoch.head_known || !epoch.final_known) begin
        return 0;
      end
      number = epoch.head;
      while (!earlier(epoch.final_event, number)) begin
        if (!epoch.seen.exists(number)) begin
          count++;
        end
        number++;
      end
      return count;
    endfunction

    function void check_complete();
      int unseen;
      if (!epoch.final_known) begin
        error("no last event named by the test");
        return;
      end
      if (!epoch.head_known) begin
        error($sformatf("no event sent in epoch %0d", epoch.index));
        return;
      end
      check_head(epoch.head);
      unseen = unseen_events();
      if (unseen > loss_budget) begin
        bit [31:0] number;
        number = epoch.head;
        while (!earlier(epoch.final_event, number)) begin
          if (!epoch.seen.exists(number)) begin
            error($sformatf("event %08h never sent", number));
          end
          number++;
        end
      end else if (unseen > 0) begin
        $display("%0.3f ns: %0d events lost to link resets (at most %0d allowed)", $realtime, unseen, loss_budget);
      end
      foreach (epoch.seen[number]) begin
        if (earlier(epoch.final_event, number)) begin
          error($sformatf("event %08h after the last event %08h", number, epoch.final_event));
        end
      end
    endfunction

    // Expected port counters of the current epoch
    function void port_expectation(int lane, ref int low[PORT_COUNTERS], ref int high[PORT_COUNTERS]);
      bit last_valid;
      bit [31:0] last;
      bit [31:0] expected;
      bit [31:0] gap;
      LaneModel model;
      model = lanes[lane];
      foreach (low[i]) begin
        low[i] = model.counters.low[i];
        high[i] = model.counters.high[i];
      end
      last_valid = 1'b0;
      last = 0;
      foreach (epoch.fragments[lane][i]) begin
        Fragment fragment;
        bit racy;
        fragment = epoch.fragments[lane][i];
        racy = (fragment.attributes & (ATTR_RACY | ATTR_MARKS)) != 0;
        if (fragment.used || (!fragment.duplicate && event_lost(fragment.number))) begin
          bit [31:0] head_low;
          bit [31:0] head_high;
          bit [31:0] start_low;
          bit [31:0] start_high;
          int marks_low;
          int marks_high;
          head_bounds(fragment.last_time + 8.0, head_low, head_high);
          expected = last_valid ? last + 1 : head_low;
          start_low = earlier(expected, head_low) ? head_low : expected;
          expected = last_valid ? last + 1 : head_high;
          start_high = earlier(expected, head_high) ? head_high : expected;
          gap = fragment.number - start_low;
          marks_high = gap[31] ? 0 : int'(gap);
          gap = fragment.number - start_high;
          marks_low = gap[31] ? 0 : int'(gap);
          if (racy || fragment.maybe) begin
            marks_low = 0;
          end
          low[COUNT_MISSING_MARKED] += marks_low;
          high[COUNT_MISSING_MARKED] += marks_high;
          high[COUNT_LATE] += marks_high - marks_low;
          last_valid = 1'b1;
          last = fragment.number;
          low[COUNT_GOOD]++;
          high[COUNT_GOOD]++;
          if (fragment.truncated) begin
            low[COUNT_TRUNCATED]++;
            high[COUNT_TRUNCATED]++;
          end
        end else begin
          int index;
          // A held fragment that did not land can only have waited too long behind the queued one
          if ((fragment.attributes & (ATTR_WINDOW_DROP | ATTR_HELD)) != 0 || fragment.window_dropped) begin
            index = COUNT_WINDOW_DROP;
          end else if (fragment.duplicate || (last_valid && (fragment.number == last || earlier(fragment.number, last)))) begin
            index = COUNT_DUPLICATE;
          end else begin
            index = COUNT_LATE;
          end

          // A fragment that passed its checks counts as good, also when it is then dropped
          high[index]++;
          high[COUNT_GOOD]++;
          if (!fragment.maybe) begin
            low[index]++;
            low[COUNT_GOOD]++;
          end
        end
      end
    endfunction

    // Window drops that the scoreboard took, for the report
    function int taken_window_drops(int lane);
      int count;
      count = 0;
      foreach (epoch.fragments[lane][i]) begin
        if (epoch.fragments[lane][i].window_dropped) begin
          count++;
        end
      end
      return count;
    endfunction

    // An event dispatched but cut or lost by a link reset
    function bit event_lost(bit [31:0] number);
      if (!epoch.head_known || !epoch.final_known || epoch.seen.exists(number)) begin
        return 1'b0;
      end
      return !earlier(number, epoch.head) && !earlier(epoch.final_event, number);
    endfunction

    // Bounds of the head event at a time, from the events seen on the links
    function void head_bounds(realtime at, output bit [31:0] low, output bit [31:0] high);
      low = epoch.head;
      high = epoch.head;
      foreach (epoch.seen_time[number]) begin
        if (epoch.seen_time[number] < at && earlier(low, number + 1)) begin
          low = number + 1;
        end
        if (epoch.seen_time[number] < at + 80.0 && earlier(high, number + 1)) begin
          high = number + 1;
        end
      end
    endfunction

    // Fragments left over at the end must have a reason
    function void check_leftovers();
      for (int k = 0; k < LANES; k++) begin
        foreach (epoch.fragments[k][i]) begin
          Fragment fragment;
          fragment = epoch.fragments[k][i];
          if (fragment.used || !fragment.certain()) begin
            continue;
          end
          if (epoch.head_known && earlier(fragment.number, epoch.head)) begin
            continue;
          end
          if (epoch.seen_time.exists(fragment.number) && epoch.seen_time[fragment.number] < fragment.last_time) begin
            continue;
          end
          if (epoch.seen.exists(fragment.number)) begin
            continue;
          end
          if (epoch.final_known && earlier(epoch.final_event, fragment.number)) begin
            error($sformatf("lane %0d fragment for event %08h is after the last event", k, fragment.number));
          end
        end
      end
    endfunction

    // Throughput: lane bits of fragments delivered intact, over the window
    function real throughput_gbps();
      real bits;
      bits = 0.0;
      for (int k = 0; k < LANES; k++) begin
        foreach (epoch.fragments[k][i]) begin
          if (epoch.fragments[k][i].used && epoch.fragments[k][i].intact) begin
            bits += 64.0 * real'(epoch.fragments[k][i].window_blocks);
          end
        end
      end
      if (window_end <= window_start) begin
        return 0.0;
      end
      return bits / (window_end - window_start);
    endfunction
  endclass

  Scoreboard board;

  // Stimulus
  localparam int FAULT_NONE = 0;
  localparam int FAULT_FLIP = 1;
  localparam int FAULT_SYNC = 2;
  localparam int FAULT_STOP = 3;

  // Lane traffic as queued for the drivers
  class Stimulus;
    Random random;
    int since_control[LANES];

    function new(bit [63:0] seed);
      random = new(seed);
    endfunction

    function void block(int lane, bit valid, bit [1:0] sync, bit [63:0] data, int attributes);
      lane_block_t item;
      item.valid = valid;
      item.sync = sync;
      item.data = data;
      item.attributes = attributes;
      lane_queue[lane].push_back(item);
      if (valid && sync == SYNC_CONTROL) begin
        since_control[lane] = 0;
      end else if (valid) begin
        since_control[lane]++;
      end
    endfunction

    function void control(int lane, int count = 1);
      for (int i = 0; i < count; i++) begin
        block(lane, 1'b1, SYNC_CONTROL, IDLE_BLOCK, 0);
      end
    endfunction

    function void gap(int lane, int count);
      for (int i = 0; i < count; i++) begin
        block(lane, 1'b0, SYNC_DATA, 64'h0, 0);
      end
    endfunction

    // One fragment, with an optional fault, keeping a control block at least every 1,024 blocks
    function void fragment(int lane, bit [31:0] number, int count, int attributes = 0, int fault = FAULT_NONE,
                           int fault_block = 0, int fault_value = 0, int source = -1);
      bit [63:0] blocks[$];
      bit [1:0] syncs[$];
      bit [31:0] crc;
      int length;
      blocks.push_back(Codec::make_header(number, source < 0 ? lane : source, count, 6'(random.range(0, 63))));
      for (int i = 0; i < count; i++) begin
        blocks.push_back(random.next());
      end
      if (count > 0) begin
        crc = 32'hffff_ffff;
        foreach (blocks[i]) begin
          crc = Codec::crc32_word(crc, blocks[i]);
        end
        blocks.push_back({32'h0, crc});
      end
      foreach (blocks[i]) begin
        syncs.push_back(SYNC_DATA);
      end

      // Faults
      length = blocks.size();
      case (fault)
        FAULT_FLIP: blocks[fault_block][fault_value] = ~blocks[fault_block][fault_value];
        FAULT_SYNC: syncs[fault_block] = 2'(fault_value);
        FAULT_STOP: length = fault_block;
        default: ;
      endcase

      if (since_control[lane] + length > 1023) begin
        control(lane);
      end
      for (int i = 0; i < length; i++) begin
        block(lane, 1'b1, syncs[i], blocks[i], attributes);
      end
    endfunction

    // One event from the lanes in a mask
    function void event_fragments(bit [31:0] number, int counts[LANES], bit [7:0] lanes = 8'hff, int attributes = 0);
      for (int k = 0; k < LANES; k++) begin
        if (lanes[k]) begin
          fragment(k, number, counts[k], attributes);
        end
      end
    endfunction

    function void same_counts(int count, output int counts[LANES]);
      for (int k = 0; k < LANES; k++) begin
        counts[k] = count;
      end
    endfunction

    // Sizes around a common base, as a detector's occupancy
    function void spread_counts(int low, int high, int spread, int empty_percent, output int counts[LANES]);
      int base;
      base = random.range(low, high);
      for (int k = 0; k < LANES; k++) begin
        counts[k] = base + random.range(-spread, spread);
        if (counts[k] < 0) begin
          counts[k] = 0;
        end
        if (counts[k] > 1000) begin
          counts[k] = 1000;
        end
        if (random.chance(empty_percent)) begin
          counts[k] = 0;
        end
      end
    endfunction

    function int queued_min();
      int smallest;
      smallest = lane_queue[0].size();
      for (int k = 1; k < LANES; k++) begin
        if (lane_queue[k].size() < smallest) begin
          smallest = lane_queue[k].size();
        end
      end
      return smallest;
    endfunction

    function bit lanes_empty();
      for (int k = 0; k < LANES; k++) begin
        if (lane_queue[k].size() != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Pad every lane with control blocks to the longest queue
    function void align_lanes(int extra = 0);
      int longest;
      longest = 0;
      for (int k = 0; k < LANES; k++) begin
        if (lane_queue[k].size() > longest) begin
          longest = lane_queue[k].size();
        end
      end
      for (int k = 0; k < LANES; k++) begin
        control(k, longest - lane_queue[k].size() + extra);
      end
    endfunction
  endclass

  Stimulus stimulus;

endpackage
