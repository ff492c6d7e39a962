// Receive lane framing and CRC check

module rx_lane
  import evb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic [1:0]                 in_sync,
  input  logic [63:0]                in_data,
  output logic                       fifo_write,
  output logic [LANE_ENTRY_BITS-1:0] fifo_entry,
  input  logic                       fifo_full,
  input  logic                       fifo_rst_n
);

  localparam logic [31:0] CRC32_POLY = 32'h04C11DB7;
  localparam logic [7:0] CRC8_POLY = 8'h07;
  localparam logic [7:0] SOURCE_ID = 8'(LANE);

  typedef enum logic [1:0] {
    HUNT,
    IDLE,
    PAYLOAD,
    TRAILER
  } lane_state_t;

  // CRC-32 of one word, bit 63 first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int i = 63; i >= 0; i--) begin
      feedback = value[31] ^ word[i];
      value = {value[30:0], 1'b0} ^ (CRC32_POLY & {32{feedback}});
    end
    return value;
  endfunction

  // CRC-8 of the header fields, bit 63 first
  function automatic logic [7:0] crc8_header(input logic [55:0] fields);
    logic [7:0] value;
    logic       feedback;
    value = '0;
    for (int i = 55; i >= 0; i--) begin
      feedback = value[7] ^ fields[i];
      value = {value[6:0], 1'b0} ^ (CRC8_POLY & {8{feedback}});
    end
    return value;
  endfunction

  // Register the inputs
  logic        sample_valid;
  logic [1:0]  sample_sync;
  logic [63:0] sample_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_sync <= in_sync;
    sample_data <= in_data;
  end

  // Check the block
  logic        is_data;
  logic        is_control;
  logic        is_bad;
  logic        header_ok;
  logic        trailer_ok;
  logic [9:0]  header_count;
  logic [31:0] crc_value;
  logic [31:0] crc_update;

  assign is_data = sample_valid & (sample_sync == 2'b01);
  assign is_control = sample_valid & (sample_sync == 2'b10);
  assign is_bad = sample_valid & ((sample_sync == 2'b00) | (sample_sync == 2'b11));
  assign header_count = sample_data[23:14];

  assign header_ok = (crc8_header(sample_data[63:8]) == sample_data[7:0]) & (sample_data[31:24] == SOURCE_ID);
  assign trailer_ok = (sample_data[63:32] == 32'h0) & (sample_data[31:0] == crc_value);

  // Follow the fragment
  lane_state_t state;
  lane_state_t state_next;
  logic [9:0]  remaining;
  logic [9:0]  remaining_next;
  logic        push;
  logic [1:0]  push_kind;
  logic [63:0] push_data;
  logic        in_fragment;
  logic        dropping;
  logic        drop_fragment;
  logic        send_cut;

  // See what became of the last push
  // The FIFO takes the push register a cycle after the push is decided, so a refusal is seen at the next block. A
  // write side held in reset by the core reset refuses every entry, and that is not an overflow.
  logic [1:0] pushed_kind;
  logic       pushed_opens;
  logic       written;
  logic       overflow;
  logic       overflow_in_fragment;

  assign pushed_kind = fifo_entry[65:64];
  assign pushed_opens = (pushed_kind == KIND_HEAD) & (fifo_entry[23:14] != 10'd0);
  assign written = fifo_write & ~fifo_full;
  assign overflow = fifo_write & fifo_full & fifo_rst_n;

  // A refused header or payload word belongs to the fragment that the lane is in now
  assign overflow_in_fragment = overflow & (pushed_opens | (pushed_kind == KIND_DATA));

  // Mark a fragment that lost an entry or met the FIFO's reset
  assign in_fragment = (state == PAYLOAD) | (state == TRAILER);
  assign drop_fragment = dropping | overflow_in_fragment | ~fifo_rst_n;

  assign crc_update = crc32_word((state == IDLE) ? 32'hFFFFFFFF : crc_value, sample_data);

  always_comb begin
    state_next = state;
    remaining_next = remaining;
    push = 1'b0;
    push_kind = KIND_DATA;
    push_data = sample_data;

    case (state)
      HUNT: begin
        if (is_control) begin
          state_next = IDLE;
        end
      end

      IDLE: begin
        if (is_data && header_ok) begin
          push = 1'b1;
          push_kind = KIND_HEAD;
          remaining_next = header_count;
          if (header_count != 10'd0) begin
            state_next = PAYLOAD;
          end
        end else if (is_data) begin
          push = 1'b1;
          push_kind = KIND_ERROR;
          push_data = {62'h0, ERROR_HEADER};
          state_next = HUNT;
        end else if (is_bad) begin
          push = 1'b1;
          push_kind = KIND_ERROR;
          push_data = {62'h0, ERROR_FRAMING};
          state_next = HUNT;
        end
      end

      PAYLOAD: begin
        if (is_data) begin
          push = 1'b1;
          remaining_next = remaining - 10'd1;
          if (remaining == 10'd1) begin
            state_next = TRAILER;
          end
        end else if (is_control) begin
          push = 1'b1;
          push_kind = KIND_ERROR;
          push_data = {62'h0, ERROR_CUT};
          state_next = IDLE;
        end else if (is_bad) begin
          push = 1'b1;
          push_kind = KIND_ERROR;
          push_data = {62'h0, ERROR_FRAMING};
          state_next = HUNT;
        end
      end

      default: begin
        if (is_data) begin
          push = 1'b1;
          push_kind = KIND_END;
          push_data = {63'h0, trailer_ok};
          state_next = IDLE;
        end else if (is_control) begin
          push = 1'b1;
          push_kind = KIND_ERROR;
          push_data = {62'h0, ERROR_CUT};
          state_next = IDLE;
        end else if (is_bad) begin
          push = 1'b1;
          push_kind = KIND_ERROR;
          push_data = {62'h0, ERROR_FRAMING};
          state_next = HUNT;
        end
      end
    endcase

    // Drop the rest of a marked fragment, all but a framing error
    if (in_fragment && drop_fragment && !is_bad) begin
      push = 1'b0;
    end

    // Push nothing into a FIFO in reset
    if (!fifo_rst_n) begin
      push = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      dropping <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      state <= state_next;
      dropping <= ((state_next == PAYLOAD) | (state_next == TRAILER)) & drop_fragment;
      fifo_write <= push | send_cut;
    end
  end

  // Owe one cut for every fragment that lost an entry to a full FIFO
  // A lost framing or header error is owed as a cut too. The port counts a cut for the fragment it holds when it
  // takes a header or a cut entry, so a header written while the port holds a fragment that lost an entry pays for
  // that fragment. The count saturates at 1,023.
  logic [COUNT_BITS-1:0] cuts_owed;
  logic [COUNT_BITS-1:0] cuts_owed_after;
  logic                  port_open;
  logic                  port_open_lost;
  logic                  paid;

  assign paid = written & (pushed_kind == KIND_HEAD) & port_open_lost;
  assign cuts_owed_after = cuts_owed + COUNT_BITS'(overflow & ~(&cuts_owed)) - COUNT_BITS'(paid);

  // Send an owed cut in a cycle that pushes nothing and is not inside a fragment that the port still takes
  assign send_cut = (cuts_owed_after != '0) & fifo_rst_n & ~push & ~(in_fragment & ~drop_fragment);

  always_ff @(posedge clk) begin
    if (!rst_n || !fifo_rst_n) begin
      cuts_owed <= '0;
      port_open <= 1'b0;
      port_open_lost <= 1'b0;
    end else begin
      cuts_owed <= cuts_owed_after - COUNT_BITS'(send_cut);

      // Follow the fragment that the port holds
      if (written && (pushed_kind != KIND_DATA)) begin
        port_open <= pushed_opens;
        port_open_lost <= 1'b0;
      end else if (overflow && port_open) begin
        port_open_lost <= 1'b1;
      end
    end
  end

  // Run the CRC over header and payload
  always_ff @(posedge clk) begin
    remaining <= remaining_next;
    if (is_data && ((state == IDLE) || (state == PAYLOAD))) begin
      crc_value <= crc_update;
    end
    fifo_entry <= send_cut ? {KIND_ERROR, 62'h0, ERROR_CUT} : {push_kind, push_data};
  end

  // Check the loss accounting
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(paid && (cuts_owed == '0)))
        else $error("rx_lane %0d: a header paid for a cut that was not owed", LANE);
      assert (!(written && (pushed_kind == KIND_DATA) && (!port_open || port_open_lost)))
        else $error("rx_lane %0d: payload word written outside a fragment that the port takes", LANE);
    end
  end

endmodule
