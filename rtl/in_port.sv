// Input port

module in_port
  import evb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       lane_reset,
  input  logic                       fifo_valid,
  input  logic [LANE_ENTRY_BITS-1:0] fifo_entry,
  output logic                       fifo_pop,
  output logic                       wr_req,
  output logic [2:0]                 wr_bank,
  output logic [ROW_BITS-1:0]        wr_row,
  output logic [127:0]               wr_data,
  input  logic                       wr_grant,
  output logic                       alloc_req,
  output logic                       alloc_has_current,
  output logic [PAGE_BITS-1:0]       alloc_current,
  input  logic                       alloc_grant,
  input  logic [PAGE_BITS-1:0]       alloc_page,
  output logic                       release_req,
  output logic [PAGE_BITS-1:0]       release_page,
  output logic [4:0]                 release_extra,
  input  logic                       head_valid,
  input  logic [31:0]                head_event,
  input  logic [31:0]                tail_event,
  input  logic [SLOT_BITS-1:0]       tail_slot,
  output logic                       head_init_req,
  output logic [31:0]                head_init_event,
  output logic                       good_fragment,
  output logic                       desc_req,
  output logic [SLOT_BITS-1:0]       desc_slot,
  output logic [31:0]                desc_event,
  output logic [31:0]                desc_data,
  input  logic                       desc_ack,
  input  logic                       desc_late,
  input  logic                       retire_valid,
  input  logic                       retire_present,
  input  logic [FRAG_BITS-1:0]       retire_fragment,
  output logic [PORT_COUNTERS-1:0]   count_pulse
);

  localparam logic [31:0] MISSING_DESCRIPTOR = 32'h0000_0400;
  localparam int OUTSTANDING_BITS = SLOT_BITS + 1;
  localparam logic [4:0] FIRST_BEAT = 5'(PORT % BANKS);
  localparam logic [2:0] STALL_LIMIT = 3'd2;

  typedef enum logic [2:0] {
    JUDGE_IDLE,
    JUDGE_CHECK,
    JUDGE_RUN,
    JUDGE_SETTLE_LOW,
    JUDGE_SETTLE_HIGH,
    JUDGE_ISSUE,
    JUDGE_ACK
  } judge_state_t;

  // Lane entry fields
  logic                       entry_valid;
  logic [LANE_ENTRY_BITS-1:0] entry;
  logic                       entry_pop;
  logic [63:0]                entry_word;
  logic [COUNT_BITS-1:0]      entry_count;
  logic                       entry_head;
  logic                       entry_data;
  logic                       entry_end;
  logic                       entry_error;
  logic                       entry_empty;

  // Register the lane entry
  // The FIFO's pointer compare and read multiplexer leave too little of the cycle for the decode behind them, so
  // the head entry is registered first. The register refills in the cycle it is used, so it costs no throughput.
  assign fifo_pop = fifo_valid & (~entry_valid | entry_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || lane_reset) begin
      entry_valid <= 1'b0;
    end else if (fifo_pop) begin
      entry_valid <= 1'b1;
    end else if (entry_pop) begin
      entry_valid <= 1'b0;
    end
  end

  // Decode the kind and the empty header on the way in
  // The decode feeds the pop and the write enables of the queue, so it is taken from flops of its own.
  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      entry <= fifo_entry;
      entry_head <= (fifo_entry[65:64] == KIND_HEAD);
      entry_data <= (fifo_entry[65:64] == KIND_DATA);
      entry_end <= (fifo_entry[65:64] == KIND_END);
      entry_error <= (fifo_entry[65:64] == KIND_ERROR);
      entry_empty <= (fifo_entry[23:14] == '0);
    end
  end

  assign entry_word = entry[63:0];
  assign entry_count = entry[23:14];

  // Page position
  logic                  page_valid;
  logic [PAGE_BITS-1:0]  current_page;
  logic [4:0]            current_beat;
  logic                  next_valid;
  logic [PAGE_BITS-1:0]  next_page;
  logic                  beat_room;
  logic                  page_done;
  logic [PAGE_BITS-1:0]  page_after;

  // Fragment being received
  logic                  in_fragment;
  logic                  half_beat;
  logic [31:0]           fragment_event;
  logic [COUNT_BITS-1:0] fragment_count;
  logic [PAGE_BITS-1:0]  fragment_page;
  logic [4:0]            fragment_beat;
  logic [COUNT_BITS-1:0] fragment_beats;
  logic                  fragment_truncated;

  // Write queue, two beats in a ring
  logic [1:0]                 queue_valid;
  logic [1:0]                 queue_valid_next;
  logic                       queue_read;
  logic                       queue_write;
  logic [1:0][2:0]            queue_bank;
  logic [1:0][ROW_BITS-1:0]   queue_row;
  logic [1:0][63:0]           queue_low;
  logic [1:0][63:0]           queue_high;
  logic                       queue_full;
  logic                       queue_empty;
  logic                       request_valid;
  logic [2:0]                 request_bank;
  logic                       dequeue;
  logic [1:0]                 queue_count_next;

  // Judged fragments, one queued behind the one being checked
  logic                  queued_valid;
  logic [31:0]           queued_event;
  logic [31:0]           queued_event_next;
  logic [PAGE_BITS-1:0]  queued_page;
  logic [4:0]            queued_beat;
  logic [COUNT_BITS-1:0] queued_count;
  logic                  queued_truncated;
  logic [1:0]            queued_wait;
  logic [1:0]            queued_wait_next;
  judge_state_t          judge_state;
  judge_state_t          judge_state_next;
  logic                  judged_busy;
  logic                  judged_waiting;
  logic [31:0]           judged_event;
  logic [31:0]           judged_following;
  logic [PAGE_BITS-1:0]  judged_page;
  logic [4:0]            judged_beat;
  logic [COUNT_BITS-1:0] judged_count;
  logic                  judged_truncated;
  logic [1:0]            judged_wait;
  logic [1:0]            judged_wait_next;
  logic                  uses_write_event;

  // Window state
  logic [31:0]           write_event;
  logic [31:0]           write_event_next;
  logic [31:0]           expected_event;
  logic                  expected_valid;
  logic                  head_seen;
  logic                  event_late;
  logic                  event_duplicate;
  logic                  window_beyond;
  logic [SLOT_BITS-1:0]  window_slot;
  logic                  desc_final;
  logic                  acknowledged;

  // Release state
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic [PAGE_BITS-1:0]        done_page;
  logic                        released_valid;
  logic [PAGE_BITS-1:0]        released_page;

  // Decide the pop
  logic judging_entry;

  assign judged_busy = (judge_state != JUDGE_IDLE);
  assign queue_full = queue_valid[0] & queue_valid[1];
  assign queue_empty = ~queue_valid[0] & ~queue_valid[1];

  assign judging_entry = (entry_head & entry_empty) | (entry_end & in_fragment & entry_word[0]);

  // A judged entry stays in the entry register while another one is queued, but only for a few cycles in all
  // The lane cannot be stalled, and its FIFO absorbs only about two core cycles of delay. Every held cycle delays
  // the entries behind it too, so the held cycles are summed until the entry register next runs empty, which is when
  // the port has caught up with its lane. Once STALL_LIMIT cycles are spent, judged entries are dropped and counted
  // as window drops until then.
  logic                  holding;
  logic                  stall_expired;
  logic [2:0]            stall_count;

  assign stall_expired = (stall_count == STALL_LIMIT);
  assign holding = entry_valid & page_valid & ~lane_reset & ~queue_full & judging_entry & queued_valid
                 & ~stall_expired;
  assign entry_pop = entry_valid & page_valid & ~lane_reset & ~queue_full
                   & ~(judging_entry & queued_valid & ~stall_expired);

  always_ff @(posedge clk) begin
    if (!rst_n || !entry_valid) begin
      stall_count <= '0;
    end else if (holding) begin
      stall_count <= stall_count + 3'd1;
    end
  end

  // Act on the entry
  logic take_head;
  logic take_data;
  logic take_end;
  logic take_error;
  logic cut;
  logic word_start;
  logic word_finish;
  logic beat_write;
  logic beat_lost;
  logic fragment_closed;
  logic judge_good;
  logic judge_load;
  logic judge_drop;
  logic [63:0] upper_word;

  assign take_head = entry_pop & entry_head;
  assign take_data = entry_pop & entry_data & in_fragment;
  assign take_end = entry_pop & entry_end & in_fragment;
  assign take_error = entry_pop & entry_error;

  assign cut = in_fragment & (take_head | take_error | lane_reset);

  assign word_start = (take_head & ~entry_empty) | (take_data & ~fragment_truncated & ~half_beat);
  assign word_finish = (take_data | take_end) & ~fragment_truncated & half_beat;
  assign beat_write = word_finish & beat_room;
  assign beat_lost = word_finish & ~beat_room;
  assign upper_word = entry_end ? 64'h0 : entry_word;

  assign fragment_closed = take_end | (take_head & entry_empty) | cut;
  assign judge_good = (take_head & entry_empty) | (take_end & entry_word[0]);
  assign judge_load = judge_good & ~judged_waiting & ~queued_valid;
  assign judge_drop = judge_good & (judged_waiting | queued_valid);

  // Track the page position
  // The last beat of a page is written only once the next page is linked. A fragment that ends on a page boundary
  // then ends on a linked page, so a release never walks into a link that does not exist yet.
  assign beat_room = page_valid & ((current_beat != 5'd31) | next_valid);
  assign page_done = beat_write & (current_beat == 5'd31);
  assign page_after = page_done ? next_page : current_page;

  assign alloc_req = ~page_valid | ~next_valid;
  assign alloc_has_current = page_valid;
  assign alloc_current = current_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_valid <= 1'b0;
      next_valid <= 1'b0;
      current_beat <= '0;
    end else begin
      // Start each port on its own bank, so that lanes sending in step do not queue on one bank
      if (alloc_grant && !page_valid) begin
        page_valid <= 1'b1;
        current_beat <= FIRST_BEAT;
      end else if (alloc_grant) begin
        next_valid <= 1'b1;
      end

      if (page_done) begin
        next_valid <= 1'b0;
      end

      if (beat_write) begin
        current_beat <= current_beat + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_grant && !page_valid) begin
      current_page <= alloc_page;
    end else if (page_done) begin
      current_page <= next_page;
    end

    if (alloc_grant && page_valid) begin
      next_page <= alloc_page;
    end
  end

  // Follow the fragment being received
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_fragment <= 1'b0;
      half_beat <= 1'b0;
      fragment_truncated <= 1'b0;
    end else begin
      if (take_head) begin
        in_fragment <= ~entry_empty;
        half_beat <= ~entry_empty;
        fragment_truncated <= 1'b0;
      end else if (take_end || cut) begin
        in_fragment <= 1'b0;
        half_beat <= 1'b0;
      end else if (beat_lost) begin
        half_beat <= 1'b0;
        fragment_truncated <= 1'b1;
      end else if (take_data && !fragment_truncated) begin
        half_beat <= ~half_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_head) begin
      fragment_event <= entry_word[63:32];
      fragment_count <= entry_count;
      fragment_page <= current_page;
      fragment_beat <= current_beat;
      fragment_beats <= '0;
    end else if (beat_write) begin
      fragment_beats <= fragment_beats + 1'b1;
    end
  end

  // Queue beats for the write crossbar
  assign dequeue = request_valid & wr_grant;

  always_comb begin
    queue_valid_next = queue_valid;
    if (dequeue) begin
      queue_valid_next[queue_read] = 1'b0;
    end
    if (beat_write) begin
      queue_valid_next[queue_write] = 1'b1;
    end
  end

  assign queue_count_next = {1'b0, queue_valid_next[0]} + {1'b0, queue_valid_next[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      if (dequeue) begin
        queue_read <= ~queue_read;
      end
      if (beat_write) begin
        queue_write <= ~queue_write;
      end
    end
  end

  // Build each beat in place in the write slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (word_start && (queue_write == 1'(i))) begin
        queue_low[i] <= entry_word;
      end
      if (beat_write && (queue_write == 1'(i))) begin
        queue_high[i] <= upper_word;
        queue_bank[i] <= current_beat[2:0];
        queue_row[i] <= {current_page, current_beat[4:3]};
      end
    end
  end

  // Keep the request and bank of the oldest beat in flops of their own
  // They start the bank arbitration, whose grant must come back within the cycle, so they do not wait for the
  // slot multiplexer. Row and data have the whole cycle to the bank input registers and stay behind it.
  logic       read_next;
  logic [2:0] bank_next;

  assign read_next = queue_read ^ dequeue;
  assign bank_next = (beat_write && (queue_write == read_next)) ? current_beat[2:0] : queue_bank[read_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= queue_valid_next[read_next];
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= bank_next;
  end

  assign wr_req = request_valid;
  assign wr_bank = request_bank;
  assign wr_row = queue_row[queue_read];
  assign wr_data = {queue_high[queue_read], queue_low[queue_read]};

  // Queue the judged fragment
  logic                  end_truncated;
  logic [COUNT_BITS-1:0] stored_count;
  logic                  transfer;
  logic                  queued_drop;

  assign end_truncated = fragment_truncated | beat_lost;
  assign stored_count = (fragment_beats == '0) ? '0 : {fragment_beats[COUNT_BITS-2:0] - 1'b1, 1'b1};
  assign queued_wait_next = (dequeue && (queued_wait != 2'd0)) ? queued_wait - 2'd1 : queued_wait;
  assign judged_wait_next = (dequeue && (judged_wait != 2'd0)) ? judged_wait - 2'd1 : judged_wait;

  // Only one fragment waits at the window edge, so a queued one is dropped behind it
  assign queued_drop = queued_valid & judged_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      queued_wait <= '0;
    end else if (judge_load) begin
      queued_valid <= 1'b1;
      queued_wait <= queue_count_next;
    end else begin
      queued_valid <= queued_valid & ~transfer & ~queued_drop;
      queued_wait <= queued_wait_next;
    end
  end

  always_comb begin
    queued_event_next = queued_event;
    if (judge_load) begin
      queued_event_next = take_head ? entry_word[63:32] : fragment_event;
    end
  end

  always_ff @(posedge clk) begin
    queued_event <= queued_event_next;
  end

  always_ff @(posedge clk) begin
    if (judge_load && take_head) begin
      queued_page <= current_page;
      queued_beat <= current_beat;
      queued_count <= '0;
      queued_truncated <= 1'b0;
    end else if (judge_load) begin
      queued_page <= fragment_page;
      queued_beat <= fragment_beat;
      queued_count <= end_truncated ? stored_count : fragment_count;
      queued_truncated <= end_truncated;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      judged_event <= queued_event;
      judged_following <= queued_event + 32'd1;
      judged_page <= queued_page;
      judged_beat <= queued_beat;
      judged_count <= queued_count;
      judged_truncated <= queued_truncated;
    end
  end

  // Compare against the window
  // The checked fragment is compared while it is in the check step, and the queued one at every other time. The
  // queued one is compared against the expected event that the checked one leaves behind.
  logic                 checking;
  logic                 passing;
  logic                 check_hold;
  logic [31:0]          compare_event;
  logic [31:0]          arriving_event;
  logic                 mark_from_expected;
  logic [31:0]          mark_start;
  logic                 transfer_idle;
  logic                 compare_arriving;
  logic                 compare_queued;
  logic                 compare_settled;

  // Hold the window at the port
  // The head and the tail come from the tracker at the east end, so every 32-bit compare starts from these local
  // copies. A head seen late is safe, because the descriptor store checks each request against the head again, and
  // a tail seen late only keeps a fragment at the window edge longer.
  logic                 window_valid;
  logic [31:0]          window_head;
  logic [31:0]          window_head_previous;
  logic [31:0]          window_tail;
  logic [SLOT_BITS-1:0] window_tail_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_head <= head_event;
    window_head_previous <= window_head;
    window_tail <= tail_event;
    window_tail_slot <= tail_slot;
  end

  assign checking = (judge_state == JUDGE_CHECK);

  // Keep the compared event in a register of its own
  // It holds the checked event while the check step waits, the queued event while there is one, and otherwise the
  // event of the entry register, so that an end entry is already compared in the cycle it is queued. Every select
  // is a register, because the event feeds the carry chains.
  assign arriving_event = entry_head ? entry_word[63:32] : fragment_event;

  always_ff @(posedge clk) begin
    if (!check_hold) begin
      compare_event <= queued_valid ? queued_event : arriving_event;
    end
  end

  // Split each event-number compare over two cycles
  // A 32-bit difference is too long a carry chain for one core cycle. The first cycle forms the borrow of the lower
  // halves and the upper difference, with the few values of the upper difference at which a borrow changes the
  // result. The second cycle applies the borrow.
  typedef struct packed {
    logic borrow;
    logic upper_sign;
    logic upper_zero;
    logic upper_lowest;
  } sign_halves_t;

  typedef struct packed {
    logic borrow;
    logic lower_reach;
    logic upper_sign;
    logic upper_zero;
    logic upper_one;
    logic upper_lowest;
    logic upper_above_lowest;
  } offset_halves_t;

  typedef struct packed {
    sign_halves_t sign;
    logic         lower_ones;
    logic         upper_highest;
  } order_halves_t;

  // Compares of one event against the window and the expected event
  typedef struct packed {
    sign_halves_t         late;
    order_halves_t        duplicate;
    offset_halves_t       offset;
    logic [SLOT_BITS-1:0] slot;
  } event_halves_t;

  function automatic sign_halves_t split_sign(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [15:0] upper;
    upper = minuend[31:16] - subtrahend[31:16];
    split_sign.borrow = (minuend[15:0] < subtrahend[15:0]);
    split_sign.upper_sign = upper[15];
    split_sign.upper_zero = (upper == 16'h0000);
    split_sign.upper_lowest = (upper == 16'h8000);
  endfunction

  function automatic offset_halves_t split_offset(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [16:0] lower;
    logic [15:0] upper;
    lower = {1'b0, minuend[15:0]} - {1'b0, subtrahend[15:0]};
    upper = minuend[31:16] - subtrahend[31:16];
    split_offset.borrow = lower[16];
    split_offset.lower_reach = (lower[15:0] >= 16'(SLOTS));
    split_offset.upper_sign = upper[15];
    split_offset.upper_zero = (upper == 16'h0000);
    split_offset.upper_one = (upper == 16'h0001);
    split_offset.upper_lowest = (upper == 16'h8000);
    split_offset.upper_above_lowest = (upper == 16'h8001);
  endfunction

  // Whether the first operand plus one gives the second, without a carry chain
  // The two differ in a run of low bits, and within it the first has a zero at the top and ones below, or ones
  // throughout when the sum wraps.
  function automatic logic follows(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] differ;
    differ = first ^ second;
    follows = differ[0];
    for (int i = 1; i < 16; i++) begin
      follows = follows & (~differ[i] | differ[i-1]);
    end
    for (int i = 0; i < 15; i++) begin
      follows = follows & (~differ[i] | (differ[i+1] ? first[i] : ~first[i]));
    end
  endfunction

  function automatic order_halves_t split_order(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [15:0] upper;
    upper = minuend[31:16] - subtrahend[31:16];
    split_order.sign = split_sign(minuend, subtrahend);
    split_order.lower_ones = follows(minuend[15:0], subtrahend[15:0]);
    split_order.upper_highest = (upper == 16'h7FFF);
  endfunction

  // The slot needs only the low bits of the offset, because it is used only for an event inside the window
  function automatic logic [SLOT_BITS-1:0] window_slot_of(input logic [SLOT_BITS-1:0] number);
    logic [SLOT_BITS:0] sum;
    sum = {1'b0, window_tail_slot} + {1'b0, SLOT_BITS'(number - window_tail[SLOT_BITS-1:0])};
    window_slot_of = (sum >= (SLOT_BITS + 1)'(SLOTS)) ? SLOT_BITS'(sum - (SLOT_BITS + 1)'(SLOTS)) : sum[SLOT_BITS-1:0];
  endfunction

  function automatic event_halves_t split_event(input logic [31:0] number);
    split_event.late = split_sign(number, window_head);
    split_event.duplicate = split_order(number, expected_event);
    split_event.offset = split_offset(number, window_tail);
    split_event.slot = window_slot_of(number[SLOT_BITS-1:0]);
  endfunction

  // A borrow moves the sign of the upper difference only at 0 and at 0x8000
  function automatic logic joined_sign(input sign_halves_t halves);
    joined_sign = halves.borrow ? (halves.upper_zero | (halves.upper_sign & ~halves.upper_lowest))
                                : halves.upper_sign;
  endfunction

  // Not after the last good event means a difference from the expected event with its sign set, or of 0x7FFFFFFF
  // The expected event is the last good one plus one, which saves a register of the last good event in every port.
  function automatic logic joined_not_after(input order_halves_t halves);
    logic highest;
    highest = halves.lower_ones & (halves.sign.borrow ? halves.sign.upper_lowest : halves.upper_highest);
    joined_not_after = joined_sign(halves.sign) | highest;
  endfunction

  // At or beyond the far edge means that the event minus (tail + SLOTS) has bit 31 clear
  // That is an offset from the tail of at least SLOTS and below 2^31 + SLOTS. The offset's upper half may therefore
  // also be 0x8000 when its lower half is below SLOTS.
  function automatic logic joined_beyond(input offset_halves_t halves);
    logic sign;
    logic zero;
    logic lowest;
    sign = halves.borrow ? (halves.upper_zero | (halves.upper_sign & ~halves.upper_lowest)) : halves.upper_sign;
    zero = halves.borrow ? halves.upper_one : halves.upper_zero;
    lowest = halves.borrow ? halves.upper_above_lowest : halves.upper_lowest;
    joined_beyond = (~sign & (~zero | halves.lower_reach)) | (lowest & ~halves.lower_reach);
  endfunction

  // Form the halves
  // An empty header is compared from the entry register as well, because its event reaches no other register
  // before the cycle it is queued.
  event_halves_t        compare_halves;
  event_halves_t        header_halves;
  sign_halves_t         expected_ahead_halves;
  sign_halves_t         following_ahead_halves;
  offset_halves_t       write_halves;
  logic [SLOT_BITS-1:0] write_slot_halves;
  logic                 header_compared;
  logic                 passing_halves;
  logic                 expected_valid_halves;
  logic                 uses_write_event_halves;

  always_ff @(posedge clk) begin
    compare_halves <= split_event(compare_event);
    header_halves <= split_event(entry_word[63:32]);
    expected_ahead_halves <= split_sign(expected_event, window_head);
    following_ahead_halves <= split_sign(judged_following, window_head);
    write_halves <= split_offset(write_event, window_tail);
    write_slot_halves <= window_slot_of(write_event[SLOT_BITS-1:0]);
    header_compared <= judge_load & take_head & ~check_hold;
    passing_halves <= passing;
    expected_valid_halves <= expected_valid;
    uses_write_event_halves <= uses_write_event;
  end

  // Join the halves
  // Each result describes the operands of two cycles before. A header queued while no check step waits is the only
  // fragment that can be checked two cycles later, so its own halves are used then. In the second cycle after a
  // check step passes its fragment, the start of the marks is taken from the following event, because the halves
  // of the expected event still describe the old one.
  event_halves_t judged_halves;

  assign judged_halves = header_compared ? header_halves : compare_halves;

  always_ff @(posedge clk) begin
    event_late <= joined_sign(judged_halves.late);
    event_duplicate <= expected_valid_halves & joined_not_after(judged_halves.duplicate);
    window_beyond <= uses_write_event_halves ? joined_beyond(write_halves) : joined_beyond(judged_halves.offset);
    window_slot <= uses_write_event_halves ? write_slot_halves : judged_halves.slot;
    mark_from_expected <= passing_halves ? ~joined_sign(following_ahead_halves)
                                         : (expected_valid_halves & ~joined_sign(expected_ahead_halves));
  end

  // See the head once its compares are formed
  logic head_valid_halves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_halves <= 1'b0;
      head_seen <= 1'b0;
    end else begin
      head_valid_halves <= window_valid;
      head_seen <= head_valid_halves;
    end
  end

  // The first write event is the later of the expected event and the head
  // The head is taken from the copy a cycle older, which is the head that the check step's late compare saw. A head
  // that moved in between could pass the fragment, and the first write event would then lie above the fragment's
  // event with a wrapped mark count. The choice is a cycle older than the copy. The head moves by at most one event a
  // cycle, so a stale choice can only start the marks an event or two below the head, and the store drops those as
  // late without counting them.
  assign mark_start = mark_from_expected ? expected_event : window_head_previous;

  // Step through the judgement
  logic                 check_init;
  logic                 check_duplicate;
  logic                 check_late;
  logic                 check_pass;
  logic                 check_marks;
  logic                 check_run;
  logic                 check_slow;
  logic                 check_wait;
  logic                 check_issue;
  logic                 issue;
  logic                 run_start;
  logic                 run_step;
  logic                 fragment_written;
  logic                 judged_free;
  logic                 tracking;
  logic [SLOT_BITS:0]   mark_count;
  logic [SLOT_BITS:0]   first_sum;
  logic [SLOT_BITS-1:0] first_slot;
  logic [SLOT_BITS-1:0] slot_increment;
  logic [SLOT_BITS:0]   marks_left;

  assign check_init = ~head_seen;
  assign check_duplicate = head_seen & event_duplicate;
  assign check_late = head_seen & ~event_duplicate & event_late;
  assign check_pass = head_seen & ~event_duplicate & ~event_late & (judged_wait == 2'd0);
  assign check_marks = check_pass & (write_event != judged_event);
  assign check_run = check_marks & ~window_beyond;
  assign check_slow = check_marks & window_beyond;
  assign check_wait = check_pass & (write_event == judged_event) & window_beyond;
  assign check_issue = check_pass & (write_event == judged_event) & ~window_beyond;
  assign check_hold = checking & ~(check_duplicate | check_late | check_run | check_slow | check_issue);
  assign passing = checking & (check_run | check_slow | check_issue);

  // Marks below an event inside the window are inside it too, so they stream without window checks
  assign mark_count = judged_event[SLOT_BITS:0] - write_event[SLOT_BITS:0];
  assign first_sum = {1'b0, window_slot} + (SLOT_BITS + 1)'(SLOTS) - mark_count;
  assign first_slot = (first_sum >= (SLOT_BITS + 1)'(SLOTS)) ? SLOT_BITS'(first_sum - (SLOT_BITS + 1)'(SLOTS))
                                                             : first_sum[SLOT_BITS-1:0];
  assign slot_increment = (desc_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : desc_slot + 1'b1;

  assign issue = (checking & check_issue) | ((judge_state == JUDGE_ISSUE) & ~window_beyond);
  assign run_start = checking & check_run;
  assign acknowledged = ((judge_state == JUDGE_ACK) | (judge_state == JUDGE_RUN)) & desc_ack;
  assign run_step = (judge_state == JUDGE_RUN) & desc_ack & ~desc_final;
  assign fragment_written = acknowledged & desc_final & ~desc_late;

  // Hand the queued fragment over in the cycle the checked one finishes, so that one is checked every three cycles
  // The queued one's compare results and first write event are ready only while the write event follows it. Its
  // beats may still be waiting for their grants, which the check step then waits for. The acknowledge comes last
  // in the cycle from the descriptor store, so everything else is reduced to two terms before it.
  logic final_open;
  logic transfer_on_ack;

  assign tracking = ~checking & ~uses_write_event;
  assign final_open = ((judge_state == JUDGE_ACK) | (judge_state == JUDGE_RUN)) & desc_final & ~uses_write_event;
  assign transfer_idle = queued_valid & compare_settled & tracking & (judge_state == JUDGE_IDLE);
  assign transfer_on_ack = queued_valid & compare_settled & tracking & final_open;
  assign judged_free = (judge_state == JUDGE_IDLE) | (final_open & desc_ack);
  assign transfer = transfer_idle | (transfer_on_ack & desc_ack);

  // Hand over only a fragment whose compares were formed in the cycle before
  // The check step reads compares formed two cycles before it. They describe the queued fragment if it was an empty
  // header queued then, or if the compared event then was already the queued event or that of an end entry being
  // queued. Only after a check step that waited, or for an end entry queued in the cycle after a transfer, is
  // neither the case, and the hand-over then waits a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_arriving <= 1'b0;
      compare_queued <= 1'b0;
      compare_settled <= 1'b0;
    end else begin
      compare_arriving <= ~check_hold & ~queued_valid;
      compare_queued <= ~check_hold & queued_valid;
      compare_settled <= ((judge_load | queued_valid) & compare_arriving) | (judge_load & take_head & ~check_hold)
                       | (queued_valid & compare_queued);
    end
  end

  always_comb begin
    judge_state_next = judge_state;
    case (judge_state)
      JUDGE_IDLE: begin
        if (transfer) begin
          judge_state_next = JUDGE_CHECK;
        end
      end

      JUDGE_CHECK: begin
        if (check_duplicate || check_late) begin
          judge_state_next = JUDGE_IDLE;
        end else if (check_run) begin
          judge_state_next = JUDGE_RUN;
        end else if (check_slow) begin
          judge_state_next = JUDGE_SETTLE_LOW;
        end else if (check_issue) begin
          judge_state_next = JUDGE_ACK;
        end
      end

      JUDGE_RUN: begin
        if (transfer) begin
          judge_state_next = JUDGE_CHECK;
        end else if (desc_ack && desc_final) begin
          judge_state_next = JUDGE_IDLE;
        end
      end

      // Wait for both halves of the write event's window compare
      JUDGE_SETTLE_LOW: begin
        judge_state_next = JUDGE_SETTLE_HIGH;
      end

      JUDGE_SETTLE_HIGH: begin
        judge_state_next = JUDGE_ISSUE;
      end

      JUDGE_ISSUE: begin
        if (!window_beyond) begin
          judge_state_next = JUDGE_ACK;
        end
      end

      default: begin
        if (transfer) begin
          judge_state_next = JUDGE_CHECK;
        end else if (desc_ack && desc_final) begin
          judge_state_next = JUDGE_IDLE;
        end else if (desc_ack) begin
          judge_state_next = JUDGE_SETTLE_LOW;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judge_state <= JUDGE_IDLE;
      judged_wait <= '0;
      judged_waiting <= 1'b0;
      uses_write_event <= 1'b0;
      expected_valid <= 1'b0;
      desc_req <= 1'b0;
      desc_final <= 1'b0;
      head_init_req <= 1'b0;
      good_fragment <= 1'b0;
    end else begin
      judge_state <= judge_state_next;
      judged_wait <= transfer ? queued_wait_next : judged_wait_next;
      judged_waiting <= (checking & check_wait) | ((judge_state == JUDGE_ISSUE) & window_beyond);
      head_init_req <= checking & check_init;
      good_fragment <= judge_good;

      // The final request names the judged event itself, so the write event is free to follow the queued one
      if (run_start || (checking && check_slow)) begin
        uses_write_event <= 1'b1;
      end else if ((run_step && (marks_left == '0)) || (issue && (write_event == judged_event))) begin
        uses_write_event <= 1'b0;
      end else if (judge_state_next == JUDGE_IDLE) begin
        uses_write_event <= 1'b0;
      end

      if (issue) begin
        desc_req <= 1'b1;
        desc_final <= (write_event == judged_event);
      end else if (run_start) begin
        desc_req <= 1'b1;
        desc_final <= 1'b0;
      end else if (run_step) begin
        desc_final <= (marks_left == '0);
      end else if (desc_ack) begin
        desc_req <= 1'b0;
      end

      if (passing) begin
        expected_valid <= 1'b1;
      end
    end
  end

  // Step the write event from a registered upper part
  // The step follows the acknowledge, so only the low byte is added in that cycle. The upper part plus one is
  // taken from a register of the previous cycle, which is current because the write event never moves in the
  // cycle before a step (steps are two cycles apart, and no load comes just before one).
  logic [31:8] write_upper_plus;
  logic [31:0] write_stepped;

  always_ff @(posedge clk) begin
    write_upper_plus <= write_event[31:8] + 24'd1;
  end

  assign write_stepped[7:0] = write_event[7:0] + 8'd1;
  assign write_stepped[31:8] = (write_event[7:0] == 8'hFF) ? write_upper_plus : write_event[31:8];

  // Follow the first write event of the fragment compared, and step it through the marks
  always_comb begin
    write_event_next = write_event;
    if (tracking || (checking && !check_marks)) begin
      write_event_next = mark_start;
    end else if (acknowledged && uses_write_event) begin
      write_event_next = write_stepped;
    end
  end

  always_ff @(posedge clk) begin
    write_event <= write_event_next;

    // A fragment that passes its checks is the last good one, whether or not its write then lands
    if (passing) begin
      expected_event <= judged_following;
    end

    if (issue) begin
      desc_slot <= window_slot;
    end else if (run_start) begin
      desc_slot <= first_slot;
    end else if (run_step) begin
      desc_slot <= slot_increment;
    end

    if (run_start) begin
      marks_left <= mark_count - 1'b1;
    end else if (run_step) begin
      marks_left <= marks_left - 1'b1;
    end
  end

  assign desc_event = uses_write_event ? write_event : judged_event;
  assign desc_data = desc_final ? {judged_page, judged_beat, judged_count, 1'b0, judged_truncated, 9'h0}
                                : MISSING_DESCRIPTOR;
  assign head_init_event = judged_event;

  // Release pages
  logic                  retire_mine;
  logic [PAGE_BITS-1:0]  retire_page;
  logic [4:0]            retire_beat;
  logic [COUNT_BITS-1:0] retire_count;
  logic [COUNT_BITS-1:0] retire_beats;
  logic [COUNT_BITS-1:0] retire_end;
  logic                  idle_release;

  // Register the retire broadcast
  // It comes from the scheduler at the east end, so it gets a cycle of its own to cross the die. A release one
  // cycle later changes nothing at the pins.
  logic                 retire_valid_held;
  logic                 retire_present_held;
  logic [FRAG_BITS-1:0] retire_fragment_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_held <= 1'b0;
    end else begin
      retire_valid_held <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_present_held <= retire_present;
    retire_fragment_held <= retire_fragment;
  end

  assign retire_mine = retire_valid_held & retire_present_held;
  assign retire_page = retire_fragment_held[20:15];
  assign retire_beat = retire_fragment_held[14:10];
  assign retire_count = retire_fragment_held[9:0];
  assign retire_beats = (retire_count == '0) ? '0 : COUNT_BITS'(({1'b0, retire_count} + 11'd2) >> 1);
  assign retire_end = COUNT_BITS'(retire_beat) + retire_beats;

  // Count written fragments a cycle after their acknowledge
  // The acknowledge arrives late in the cycle from the descriptor store, so the count takes it from a flop. The
  // idle release also waits for that flop, because the fragment's pages are not yet counted as outstanding.
  logic written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= fragment_written;
    end
  end

  // Pages behind the last closed fragment go back once nothing of this port is outstanding
  assign idle_release = ~retire_mine & ~written & (outstanding == '0) & queue_empty & ~judged_busy & ~queued_valid
                      & page_valid & (~released_valid | (released_page != done_page));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      released_valid <= 1'b0;
      release_req <= 1'b0;
    end else begin
      if (written && !(retire_mine && (outstanding != '0))) begin
        outstanding <= outstanding + 1'b1;
      end else if (!written && retire_mine && (outstanding != '0)) begin
        outstanding <= outstanding - 1'b1;
      end

      release_req <= retire_mine | idle_release;

      if (alloc_grant && !page_valid) begin
        released_valid <= 1'b1;
      end else if (retire_mine) begin
        released_valid <= 1'b0;
      end else if (idle_release) begin
        released_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_grant && !page_valid) begin
      done_page <= alloc_page;
      released_page <= alloc_page;
    end else if (fragment_closed) begin
      done_page <= page_after;
    end

    if (retire_mine) begin
      release_page <= retire_page;
      release_extra <= retire_end[9:5];
    end else if (idle_release) begin
      release_page <= done_page;
      release_extra <= '0;
      released_page <= done_page;
    end
  end

  // Carry a second window drop into the next cycle
  // A judged entry dropped behind a fragment at the window edge can meet the drop of the queued one in one cycle.
  // The next cycle can hold no new pair, because the queued fragment is reloaded only in a cycle without a drop.
  logic window_drop_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_drop_carry <= 1'b0;
    end else begin
      window_drop_carry <= (judge_drop & queued_drop) | (window_drop_carry & (judge_drop | queued_drop));
    end
  end

  // Pulse the counters
  logic [PORT_COUNTERS-1:0] count_next;

  always_comb begin
    count_next = '0;
    count_next[COUNT_GOOD] = judge_good;
    count_next[COUNT_CRC_ERROR] = take_end & ~entry_word[0];
    count_next[COUNT_FRAMING_ERROR] = take_error & (entry_word[1:0] == ERROR_FRAMING);
    count_next[COUNT_HEADER_ERROR] = take_error & (entry_word[1:0] == ERROR_HEADER);
    count_next[COUNT_CUT] = (in_fragment & (take_head | lane_reset))
                          | (take_error & (entry_word[1:0] == ERROR_CUT));
    count_next[COUNT_TRUNCATED] = beat_lost & ~fragment_truncated;
    count_next[COUNT_LATE] = (checking & check_late) | (acknowledged & desc_final & desc_late);
    count_next[COUNT_DUPLICATE] = checking & check_duplicate;
    count_next[COUNT_WINDOW_DROP] = judge_drop | queued_drop | window_drop_carry;
    count_next[COUNT_MISSING_MARKED] = acknowledged & ~desc_final & ~desc_late;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pulse <= '0;
    end else begin
      count_pulse <= count_next;
    end
  end

  // Check the handshakes and the split compares
  // The check and issue steps read compares of the window two cycles old, so the window's history is kept to check
  // each result against the whole difference. The expected event is the current one, because the results must
  // already describe it.
  function automatic logic earlier(input logic [31:0] number, input logic [31:0] reference);
    logic [31:0] difference;
    difference = number - reference;
    earlier = difference[31];
  endfunction

  function automatic logic after(input logic [31:0] number, input logic [31:0] reference);
    logic [31:0] difference;
    difference = number - reference;
    after = ~difference[31] & (difference != 32'h0);
  endfunction

  function automatic logic outside(input logic [31:0] number, input logic [31:0] tail);
    logic [31:0] beyond_edge;
    beyond_edge = number - tail - 32'(SLOTS);
    outside = ~beyond_edge[31];
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_of(input logic [31:0] number, input logic [31:0] tail,
                                                   input logic [SLOT_BITS-1:0] tail_slot);
    slot_of = SLOT_BITS'((32'(tail_slot) + (number - tail)) % SLOTS);
  endfunction

  logic [1:0][31:0]          head_history;
  logic [1:0][31:0]          tail_history;
  logic [1:0][SLOT_BITS-1:0] tail_slot_history;
  logic                      checked_inside;
  logic                      written_inside;

  assign checked_inside = ~outside(judged_event, tail_history[1]) & ~earlier(judged_event, tail_history[1]);
  assign written_inside = ~outside(write_event, tail_history[1]) & ~earlier(write_event, tail_history[1]);

  always @(posedge clk) begin
    head_history <= {head_history[0], window_head};
    tail_history <= {tail_history[0], window_tail};
    tail_slot_history <= {tail_slot_history[0], window_tail_slot};
    if (rst_n) begin
      assert (!(wr_grant && !wr_req)) else $error("in_port %0d: write grant without request", PORT);
      assert (!(alloc_grant && !alloc_req)) else $error("in_port %0d: page granted without request", PORT);
      assert (!(desc_ack && !desc_req)) else $error("in_port %0d: descriptor acknowledged without request", PORT);
      assert (!(word_start && queue_valid[queue_write])) else $error("in_port %0d: write queue overrun", PORT);
      assert (!(acknowledged && uses_write_event) || write_stepped == write_event + 32'd1)
        else $error("in_port %0d: write event stepped from a stale upper part", PORT);
      assert (!checking || compare_event == judged_event)
        else $error("in_port %0d: compared event differs from the checked one", PORT);
      assert (checking || !queued_valid || compare_event == queued_event)
        else $error("in_port %0d: compared event differs from the queued one", PORT);
      assert (!(checking && head_seen)
              || (event_late == earlier(judged_event, head_history[1])
                  && event_duplicate == (expected_valid && !after(judged_event, expected_event - 32'd1))
                  && window_beyond == outside(judged_event, tail_history[1])
                  && (!checked_inside || window_slot == slot_of(judged_event, tail_history[1], tail_slot_history[1]))))
        else $error("in_port %0d: check step read compares of another event or window", PORT);
      assert (judge_state != JUDGE_ISSUE
              || (window_beyond == outside(write_event, tail_history[1])
                  && (!written_inside || window_slot == slot_of(write_event, tail_history[1], tail_slot_history[1]))))
        else $error("in_port %0d: issue step read compares of another write event or window", PORT);
      assert (!(checking && check_marks && expected_valid) || !earlier(write_event, expected_event))
        else $error("in_port %0d: missing marks start before the expected event", PORT);
      assert (!(checking && check_marks) || earlier(write_event, judged_event))
        else $error("in_port %0d: missing marks start at or above the checked event", PORT);
      assert (!run_start || (judged_event - write_event) <= 32'(SLOTS))
        else $error("in_port %0d: run of %0d missing marks exceeds the window", PORT, mark_count);
      assert (request_valid == queue_valid[queue_read] && (!request_valid || request_bank == queue_bank[queue_read]))
        else $error("in_port %0d: write request out of step with its queue", PORT);
      assert (stall_count <= 3'(STALL_LIMIT))
        else $error("in_port %0d: judged entries held %0d cycles before the entry register ran empty", PORT,
                    stall_count);
      assert (!(window_drop_carry && judge_drop && queued_drop))
        else $error("in_port %0d: three window drops met in one cycle", PORT);
    end
  end

endmodule
