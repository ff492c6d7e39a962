// Event completion tracker

module completion_tracker
  import evb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [7:0]                 expected,
  input  logic [15:0]                timeout,
  input  logic [LANES-1:0]           head_init_req,
  input  logic [LANES*32-1:0]        head_init_event,
  input  logic [LANES-1:0]           land_valid,
  input  logic [LANES*SLOT_BITS-1:0] land_slot,
  input  logic [LANES-1:0]           good_fragment,
  input  logic                       advance_head,
  input  logic [LANES-1:0]           mark_absent,
  input  logic                       advance_tail,
  output logic                       head_valid,
  output logic [31:0]                head_event,
  output logic [SLOT_BITS-1:0]       head_slot,
  output logic [31:0]                tail_event,
  output logic [SLOT_BITS-1:0]       tail_slot,
  output logic                       head_ready,
  output logic                       head_by_timeout,
  output logic [LANES-1:0]           head_arrived,
  output logic [LANES-1:0]           tail_arrived,
  output logic                       tail_pending,
  output logic [LANES-1:0]           absent
);

  // Slot after a given one
  function automatic logic [SLOT_BITS-1:0] following(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // Take the head from the lowest requesting port
  logic        head_init;
  logic [31:0] init_event;

  assign head_init = ~head_valid & |head_init_req;

  always_comb begin
    init_event = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (head_init_req[k]) begin
        init_event = head_init_event[32*k +: 32];
      end
    end
  end

  // Advance the head and the tail
  logic [SLOT_BITS-1:0] head_slot_next;
  logic [SLOT_BITS-1:0] head_following;

  // Step the head event from a registered upper part
  // Only the low byte is added in the cycle of the step. The head never moves in the cycle before a step, because
  // dispatches are at least three cycles apart and the first one comes well after the init.
  logic [31:8] head_upper_plus;
  logic [31:0] head_stepped;

  always_ff @(posedge clk) begin
    head_upper_plus <= head_event[31:8] + 24'd1;
  end

  assign head_stepped[7:0] = head_event[7:0] + 8'd1;
  assign head_stepped[31:8] = (head_event[7:0] == 8'hFF) ? head_upper_plus : head_event[31:8];

  // Slots start at 0 after reset, and head_valid falls only at reset, so an init loads event numbers alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_event <= '0;
      head_slot <= '0;
      head_following <= following('0);
    end else if (head_init) begin
      head_valid <= 1'b1;
      head_event <= init_event;
    end else if (advance_head) begin
      head_event <= head_stepped;
      head_slot <= head_following;
      head_following <= following(head_following);
    end
  end

  assign head_slot_next = advance_head ? head_following : head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_event <= '0;
      tail_slot <= '0;
    end else if (head_init) begin
      tail_event <= init_event;
    end else if (advance_tail) begin
      tail_event <= tail_event + 32'd1;
      tail_slot <= following(tail_slot);
    end
  end

  // Count events dispatched and not yet retired
  logic [SLOT_BITS:0] dispatched;
  logic [SLOT_BITS:0] dispatched_next;

  always_comb begin
    dispatched_next = dispatched;
    if (advance_head && !advance_tail) begin
      dispatched_next = dispatched + 1'b1;
    end
    if (advance_tail && !advance_head) begin
      dispatched_next = dispatched - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatched <= '0;
      tail_pending <= 1'b0;
    end else begin
      dispatched <= dispatched_next;
      tail_pending <= dispatched_next != '0;
    end
  end

  // Record arrivals
  // A landing wins over the retire clear, which the landing assertion below rules out anyway.
  logic [SLOTS-1:0][LANES-1:0] arrived;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [LANES-1:0] landing;

    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        landing[k] = land_valid[k] & (land_slot[SLOT_BITS*k +: SLOT_BITS] == SLOT_BITS'(s));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived[s] <= '0;
      end else if (advance_tail && tail_slot == SLOT_BITS'(s)) begin
        arrived[s] <= landing;
      end else begin
        arrived[s] <= arrived[s] | landing;
      end
    end
  end

  assign tail_arrived = arrived[tail_slot];

  // Build the head slot's next row
  // Include this cycle's landings and clears, so that a landing reaches head_ready at the same edge as its arrived
  // bit.
  logic [LANES-1:0] head_row_next;

  always_comb begin
    head_row_next = advance_head ? arrived[head_following] : arrived[head_slot];
    if (advance_tail && tail_slot == head_slot_next) begin
      head_row_next = '0;
    end
    for (int k = 0; k < LANES; k++) begin
      if (land_valid[k] && land_slot[SLOT_BITS*k +: SLOT_BITS] == head_slot_next) begin
        head_row_next[k] = 1'b1;
      end
    end
  end

  // Mark absent sources
  // A good fragment clears its source's mark even when a timeout sets it in the same cycle.
  logic [LANES-1:0] absent_next;

  assign absent_next = (absent | mark_absent) & ~good_fragment;

  // Time the head
  // The counter stops at all ones, above the largest threshold of 16'hFFFF x 16 cycles.
  logic [19:0] wait_count;
  logic        timed_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (advance_head) begin
      wait_count <= '0;
    end else if (head_valid && |head_arrived && wait_count != '1) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  assign timed_out = (timeout != '0) && (wait_count[19:4] >= timeout) && !advance_head;

  // Judge the head for the next cycle
  logic complete_next;
  logic window_next;
  logic ready_next;

  assign complete_next = &(head_row_next | absent_next | ~expected);
  assign window_next = dispatched_next < (SLOT_BITS + 1)'(SLOTS);
  assign ready_next = (head_valid | head_init) & |head_row_next & window_next & (complete_next | timed_out);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_arrived <= '0;
      head_ready <= 1'b0;
      head_by_timeout <= 1'b0;
      absent <= '0;
    end else begin
      head_arrived <= head_row_next;
      head_ready <= ready_next;
      head_by_timeout <= ready_next & ~complete_next;
      absent <= absent_next;
    end
  end

  // Check landings and commands
  // A slot from tail_slot up to head_slot has been dispatched, and the head slot is being dispatched while
  // advance_head is high.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        if (land_valid[k]) begin
          assert (((int'(land_slot[SLOT_BITS*k +: SLOT_BITS]) - int'(tail_slot) + SLOTS) % SLOTS) >= int'(dispatched))
            else $error("completion_tracker: source %0d landed in dispatched slot %0d", k,
                        land_slot[SLOT_BITS*k +: SLOT_BITS]);
          assert (!(advance_head && land_slot[SLOT_BITS*k +: SLOT_BITS] == head_slot))
            else $error("completion_tracker: source %0d landed in head slot %0d during its dispatch", k, head_slot);
        end
      end
      if (advance_head) begin
        assert (head_stepped == head_event + 32'd1)
          else $error("completion_tracker: head event %0d stepped from a stale upper part", head_event);
        assert (head_valid && int'(dispatched) < SLOTS && |arrived[head_slot])
          else $error("completion_tracker: head event %0d advanced while not dispatchable", head_event);
      end
      if (advance_tail) begin
        assert (dispatched != '0)
          else $error("completion_tracker: tail advanced past the head");
      end
      assert (head_arrived == arrived[head_slot])
        else $error("completion_tracker: head row copy differs from slot %0d", head_slot);
    end
  end

endmodule
