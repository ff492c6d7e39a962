// Output event assembler

module out_assembler
  import evb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       link_reset,
  input  logic                       start,
  input  logic [31:0]                event_number,
  input  logic [SLOT_BITS-1:0]       event_slot,
  input  logic [7:0]                 present,
  input  logic [7:0]                 missing,
  input  logic [7:0]                 error,
  input  logic [LANES*FRAG_BITS-1:0] fragment,
  output logic                       available,
  output logic                       busy,
  output logic [SLOT_BITS-1:0]       slot,
  output logic                       rd_req,
  output logic [2:0]                 rd_bank,
  output logic [ROW_BITS-1:0]        rd_row,
  input  logic                       rd_grant,
  input  logic                       rd_data_valid,
  input  logic [127:0]               rd_data,
  output logic [PAGE_BITS-1:0]       link_page,
  input  logic [PAGE_BITS-1:0]       link_next,
  output logic                       fifo_write,
  output logic [LINK_ENTRY_BITS-1:0] fifo_entry,
  input  logic [3:0]                 fifo_free,
  output logic                       event_sent
);

  localparam int QUEUE = 4;
  localparam int QUEUE_BITS = 2;

  // A link reset cuts the event and clears the assembler like a core reset
  logic clear;

  assign clear = !rst_n || link_reset;

  // Take the next event once its header is out and every read has been granted at least a cycle ago
  // A start comes a cycle after available at the earliest, so the last read data of this event is taken no later
  // than the capture of the next. Its slot thus leaves the assembler with that data, as the retire order needs.
  logic       idle;
  logic       idle_seen;
  logic       capture;
  logic       pointer_valid;
  logic       spare_valid;
  logic [7:0] remaining;
  logic       header_pending;
  logic [2:0] tag_valid;

  assign idle = !busy
                || (!pointer_valid && remaining == '0 && !rd_req && !spare_valid && !tag_valid[0] && !header_pending);
  assign capture = start && available;

  // Offer the assembler from a register
  // The offer starts the scheduler's dispatch and its freeze, which the descriptor store needs early in the cycle.
  // An idle assembler stays idle until it captures, so the registered offer is never wrong, only a cycle late.
  always_ff @(posedge clk) begin
    if (clear) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= idle && !capture;
    end
  end

  assign available = idle_seen && !link_reset;

  // Sources with stored words in the offered event
  logic [7:0]                     offer_data;
  logic [LANES-1:0][COUNT_BITS:0] offer_words;
  logic [3:0][COUNT_BITS+1:0]     offer_pair;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      offer_data[k] = present[k] && (fragment[FRAG_BITS*k +: COUNT_BITS] != '0);
      offer_words[k] = '0;
      if (offer_data[k]) begin
        offer_words[k] = {1'b0, fragment[FRAG_BITS*k +: COUNT_BITS]} + 1'b1;
      end
    end
    for (int j = 0; j < 4; j++) begin
      offer_pair[j] = {1'b0, offer_words[2*j]} + {1'b0, offer_words[2*j+1]};
    end
  end

  // Event fields
  logic [31:0]                event_q;
  logic [7:0]                 present_q;
  logic [7:0]                 missing_q;
  logic [7:0]                 error_q;
  logic [LANES*FRAG_BITS-1:0] fragment_q;
  logic [3:0][COUNT_BITS+1:0] pair_q;
  logic [15:0]                total_words;
  logic                       no_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      present_q <= '0;
      missing_q <= '0;
      error_q <= '0;
      fragment_q <= '0;
      slot <= '0;
      no_data <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        pair_q[j] <= '0;
      end
    end else if (capture) begin
      event_q <= event_number;
      present_q <= present;
      missing_q <= missing;
      error_q <= error;
      fragment_q <= fragment;
      slot <= event_slot;
      no_data <= offer_data == '0;
      for (int j = 0; j < 4; j++) begin
        pair_q[j] <= offer_pair[j];
      end
    end
  end

  // Add the pair sums one cycle after the capture
  logic sum_pending;
  logic total_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_pending <= 1'b0;
      total_valid <= 1'b0;
      total_words <= '0;
    end else begin
      sum_pending <= capture;
      if (sum_pending) begin
        total_words <= 16'(pair_q[0]) + 16'(pair_q[1]) + 16'(pair_q[2]) + 16'(pair_q[3]) + 16'd2;
        total_valid <= 1'b1;
      end else if (capture) begin
        total_valid <= 1'b0;
      end
    end
  end

  // Next fragment to read, lowest source first
  logic [7:0]                 source_mask;
  logic [LANES*FRAG_BITS-1:0] source_fragment;
  logic [7:0]                 lowest;
  logic [7:0]                 remaining_after;
  logic [FRAG_BITS-1:0]       next_fragment;

  assign source_mask = capture ? offer_data : remaining;
  assign source_fragment = capture ? fragment : fragment_q;
  assign lowest = source_mask & (~source_mask + 8'd1);
  assign remaining_after = source_mask & ~lowest;

  always_comb begin
    next_fragment = '0;
    for (int k = 0; k < LANES; k++) begin
      next_fragment = next_fragment | ({FRAG_BITS{lowest[k]}} & source_fragment[FRAG_BITS*k +: FRAG_BITS]);
    end
  end

  // Read pointer: the beat that is issued next
  logic [PAGE_BITS-1:0]  pointer_page;
  logic [4:0]            pointer_beat;
  logic [COUNT_BITS-2:0] pointer_left;
  logic                  pointer_even;
  logic                  pointer_final;
  logic                  pointer_end;
  logic                  pointer_one_word;
  logic                  pointer_cross;
  logic [PAGE_BITS-1:0]  linked_page;
  logic                  linked_ready;

  assign pointer_one_word = pointer_end && pointer_even;
  assign pointer_cross = !pointer_end && pointer_beat == 5'd31;
  assign link_page = pointer_page;

  // Take the link FIFO's free count from a register
  // The count leaves the FIFO's pointer synchronizer and decode late in the cycle. The registered count less this
  // assembler's own write in that cycle is never above the true count, because the reader only frees entries.
  logic [3:0] free_held;
  logic       wrote;
  logic [3:0] free_seen;

  always_ff @(posedge clk) begin
    if (clear) begin
      free_held <= '0;
      wrote <= 1'b0;
    end else begin
      free_held <= fifo_free;
      wrote <= fifo_write;
    end
  end

  assign free_seen = free_held - 4'(wrote);

  // Issue a read when the request register frees and the queue and link FIFO have room for every beat owed
  logic                flush_pending;
  logic                flush_set;
  logic [QUEUE_BITS:0] queue_count;
  logic [4:0]          beats_owed;
  logic                credit_ok;
  logic                issue;
  logic                load;
  logic                page_change;
  logic                take;

  assign credit_ok = beats_owed < 5'(free_seen) + 5'(QUEUE);
  assign issue = pointer_valid && !spare_valid && credit_ok && !(pointer_cross && !linked_ready);
  assign load = capture || (issue && pointer_end);
  assign page_change = load || (issue && pointer_beat == 5'd31);

  always_ff @(posedge clk) begin
    if (clear) begin
      remaining <= '0;
      pointer_valid <= 1'b0;
      pointer_page <= '0;
      pointer_beat <= '0;
      pointer_left <= '0;
      pointer_end <= 1'b0;
      pointer_even <= 1'b0;
      pointer_final <= 1'b0;
    end else if (load) begin
      remaining <= remaining_after;
      pointer_valid <= source_mask != '0;
      pointer_page <= next_fragment[20:15];
      pointer_beat <= next_fragment[14:10];
      pointer_left <= next_fragment[9:1];
      pointer_end <= next_fragment[9:1] == '0;
      pointer_even <= !next_fragment[0];
      pointer_final <= remaining_after == '0;
    end else if (issue) begin
      pointer_beat <= pointer_beat + 5'd1;
      pointer_left <= pointer_left - 1'b1;
      pointer_end <= pointer_left == 9'd1;
      if (pointer_beat == 5'd31) begin
        pointer_page <= linked_page;
      end
    end
  end

  // Prefetch the link of the pointer page
  always_ff @(posedge clk) begin
    if (clear) begin
      linked_page <= '0;
      linked_ready <= 1'b0;
    end else begin
      linked_page <= link_next;
      linked_ready <= !page_change;
    end
  end

  // Read request register with a spare entry behind it
  // A new read goes to the spare when the request waits for its bank, so the grant, which arrives late, only moves
  // entries forward and never reaches the read pointer.
  logic                request_one_word;
  logic                request_last;
  logic [2:0]          spare_bank;
  logic [ROW_BITS-1:0] spare_row;
  logic                spare_one_word;
  logic                spare_last;
  logic                granted;
  logic                request_free;

  assign granted = rd_req && rd_grant;
  assign request_free = !rd_req || rd_grant;

  // Choose the next request before the grant is known
  // The grant arrives late from the bank arbitration, so it only enables the request register.
  logic                request_next;
  logic [2:0]          bank_next;
  logic [ROW_BITS-1:0] row_next;
  logic                one_word_next;
  logic                last_next;

  assign request_next = spare_valid || issue;
  assign bank_next = spare_valid ? spare_bank : pointer_beat[2:0];
  assign row_next = spare_valid ? spare_row : {pointer_page, pointer_beat[4:3]};
  assign one_word_next = spare_valid ? spare_one_word : pointer_one_word;
  assign last_next = spare_valid ? spare_last : (pointer_end && pointer_final);

  always_ff @(posedge clk) begin
    if (clear) begin
      rd_req <= 1'b0;
      rd_bank <= '0;
      rd_row <= '0;
      request_one_word <= 1'b0;
      request_last <= 1'b0;
    end else if (request_free) begin
      rd_req <= request_next;
      rd_bank <= bank_next;
      rd_row <= row_next;
      request_one_word <= one_word_next;
      request_last <= last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      spare_valid <= 1'b0;
      spare_bank <= '0;
      spare_row <= '0;
      spare_one_word <= 1'b0;
      spare_last <= 1'b0;
    end else if (issue) begin
      spare_valid <= !request_free;
      spare_bank <= pointer_beat[2:0];
      spare_row <= {pointer_page, pointer_beat[4:3]};
      spare_one_word <= pointer_one_word;
      spare_last <= pointer_end && pointer_final;
    end else if (request_free) begin
      spare_valid <= 1'b0;
    end
  end

  // Follow each granted read to its data, three cycles later
  logic [2:0] tag_one_word;
  logic [2:0] tag_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      tag_valid <= '0;
      tag_one_word <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], granted};
      tag_one_word <= {tag_one_word[1:0], request_one_word};
      tag_last <= {tag_last[1:0], request_last};
    end
  end

  // Realign the read beats onto whole words
  logic        take_one_word;
  logic        take_last;
  logic [63:0] word_low;
  logic [63:0] word_high;
  logic        hold_valid;
  logic [63:0] hold_word;
  logic        beat_room;
  logic        flush_make;
  logic        header_make;

  assign take = tag_valid[2] && rd_data_valid;
  assign flush_set = take && hold_valid && !take_one_word && take_last;
  assign take_one_word = tag_one_word[2];
  assign take_last = tag_last[2];
  assign word_low = rd_data[63:0];
  assign word_high = rd_data[127:64];

  // Read data always finds room, because its read was given credit. The flush and the header wait for room in
  // the queue.
  assign flush_make = flush_pending && !take && beat_room;
  assign header_make = header_pending && total_valid && !take && !flush_pending && beat_room;

  logic                       beat_valid;
  logic                       beat_first;
  logic                       beat_last;
  logic                       beat_one_word;
  logic [63:0]                beat_low;
  logic [63:0]                beat_high;
  logic [LINK_ENTRY_BITS-1:0] beat_entry;

  // The beat is chosen without regard to room, to keep the FIFO count off the data path
  always_comb begin
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_last = 1'b0;
    beat_one_word = 1'b0;
    beat_low = hold_valid ? hold_word : word_low;
    beat_high = hold_valid ? word_low : word_high;
    if (take) begin
      beat_valid = hold_valid || !take_one_word || take_last;
      beat_last = take_last && (take_one_word || !hold_valid);
      beat_one_word = take_one_word && !hold_valid;
    end else if (flush_pending) begin
      beat_valid = flush_make;
      beat_last = 1'b1;
      beat_one_word = 1'b1;
      beat_low = hold_word;
    end else begin
      beat_valid = header_make;
      beat_first = 1'b1;
      beat_last = no_data;
      beat_low = {event_q, present_q, missing_q, error_q, 8'h00};
      beat_high = {48'h0, total_words};
    end
    if (beat_one_word) begin
      beat_high = '0;
    end
  end

  assign beat_entry = {beat_last, beat_first, beat_high, beat_low};

  // Hold the odd word of a beat for the next one
  always_ff @(posedge clk) begin
    if (clear) begin
      hold_valid <= 1'b0;
      flush_pending <= 1'b0;
    end else if (take) begin
      hold_valid <= hold_valid ? !take_one_word : take_one_word && !take_last;
      flush_pending <= flush_set;
    end else if (flush_make) begin
      hold_valid <= 1'b0;
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hold_word <= hold_valid ? word_high : word_low;
    end
  end

  // Beat queue in front of the link FIFO
  // Reads run ahead of the FIFO by the queue depth, so the read latency stays out of the FIFO credit loop.
  logic [QUEUE-1:0][LINK_ENTRY_BITS-1:0] queue_entry;
  logic [QUEUE_BITS-1:0]                 queue_head;
  logic [QUEUE_BITS-1:0]                 queue_tail;
  logic                                  queue_empty;
  logic                                  queue_push;
  logic                                  queue_pop;

  assign queue_empty = queue_count == '0;
  assign fifo_write = (!queue_empty || beat_valid) && free_seen != '0;
  assign fifo_entry = queue_empty ? beat_entry : queue_entry[queue_head];
  assign queue_pop = fifo_write && !queue_empty;
  assign queue_push = beat_valid && !(fifo_write && queue_empty);
  assign beat_room = queue_count != (QUEUE_BITS+1)'(QUEUE);

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // Write the tail slot for every beat, also one that bypasses the queue, to keep the FIFO count off its enable
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      queue_entry[queue_tail] <= beat_entry;
    end
  end

  // Count beats owed to the link FIFO: reads issued, beats queued, and a pending header or flush
  // Issue and FIFO write depend on the FIFO count, which comes late, so they only pick among ready sums.
  logic [4:0] owed_base;
  logic [4:0] owed_up;
  logic [4:0] owed_down;

  assign owed_base = beats_owed + 5'(capture) + 5'(flush_set) - 5'(take && !beat_valid);
  assign owed_up = owed_base + 5'd1;
  assign owed_down = owed_base - 5'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      beats_owed <= '0;
    end else if (issue && !fifo_write) begin
      beats_owed <= owed_up;
    end else if (fifo_write && !issue) begin
      beats_owed <= owed_down;
    end else begin
      beats_owed <= owed_base;
    end
  end

  // Event state
  // The event leaves the assembler with its last read data, or with its header when it has no data.
  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= 1'b0;
      header_pending <= 1'b0;
      event_sent <= 1'b0;
    end else begin
      event_sent <= fifo_write && fifo_entry[LINK_ENTRY_BITS-1];
      if (capture) begin
        busy <= 1'b1;
        header_pending <= 1'b1;
      end else begin
        if ((take && take_last) || (header_make && no_data)) begin
          busy <= 1'b0;
        end
        if (header_make) begin
          header_pending <= 1'b0;
        end
      end
    end
  end

  // Check the hand-over, the credit and the order of beats
  always_ff @(posedge clk) begin
    if (rst_n && !link_reset) begin
      assert (!start || available) else $error("out_assembler: event offered while busy");
      assert (free_seen <= fifo_free) else $error("out_assembler: link FIFO room overstated");
      assert (!(queue_push && queue_count == (QUEUE_BITS+1)'(QUEUE) && !queue_pop))
        else $error("out_assembler: beat queue overflow");
      assert (!take || !header_pending) else $error("out_assembler: read data before the event header");
      assert (!tag_valid[2] || rd_data_valid) else $error("out_assembler: read data missing");
      assert (!(take && flush_pending)) else $error("out_assembler: read data during the flush");
      assert (!(capture && tag_valid[1:0] != '0)) else $error("out_assembler: event taken with reads in flight");
    end
  end

endmodule
