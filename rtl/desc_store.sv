// Descriptor store

module desc_store
  import evb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES-1:0]           wr_req,
  input  logic [LANES*SLOT_BITS-1:0] wr_slot,
  input  logic [LANES*32-1:0]        wr_event,
  input  logic [LANES*32-1:0]        wr_data,
  output logic [LANES-1:0]           wr_ack,
  output logic [LANES-1:0]           wr_late,
  input  logic [31:0]                head_event,
  input  logic                       dispatch_freeze,
  output logic [LANES-1:0]           land_valid,
  output logic [LANES*SLOT_BITS-1:0] land_slot,
  input  logic                       rd_en,
  input  logic [SLOT_BITS-1:0]       rd_slot,
  output logic [LANES*32-1:0]        rd_data
);

  // Answer each port from a register
  // The acknowledge reaches the port a cycle after the acceptance, and the port keeps its request up in that
  // cycle, so the request is ignored there. This keeps the recheck and the arbitration out of the port's own
  // cycle, which fans the acknowledge out to its whole judgement state.
  logic [LANES-1:0] requesting;
  logic [LANES-1:0] answer;
  logic [LANES-1:0] answer_late;

  assign requesting = wr_req & ~wr_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ack <= '0;
      wr_late <= '0;
    end else begin
      wr_ack <= answer;
      wr_late <= answer_late;
    end
  end

  // Recheck each request against the head
  // The head event is late once its dispatch has started, because the scheduler reads the slot in the next cycle.
  // Only the low eight bits of the event numbers are compared, to keep the acknowledge loop short. A request passed
  // its port's window check a few cycles before, so its event lies less than 2 x SLOTS from the head, and the 8-bit
  // difference has the sign of the full one. The assertion at the end checks that distance.
  logic [LANES-1:0]      late;
  logic [7:0]       distance [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      distance[k] = wr_event[32*k +: 8] - head_event[7:0];
      late[k] = distance[k][7] | ((distance[k] == 8'd0) & dispatch_freeze);
    end
  end

  // Serve each pair of sources from one memory
  for (genvar j = 0; j < DESC_MEMS; j++) begin : g_mem
    localparam int LOW = 2 * j;
    localparam int HIGH = 2 * j + 1;

    logic                 want_low;
    logic                 want_high;
    logic                 same_slot;
    logic                 prefer_high;
    logic                 take_low;
    logic                 take_high;
    logic                 write_low;
    logic                 write_high;
    logic [SLOT_BITS-1:0] write_slot;
    logic [31:0]          data_low;
    logic [31:0]          data_high;

    // Arbitrate the two sources
    assign want_low = requesting[LOW] & ~late[LOW];
    assign want_high = requesting[HIGH] & ~late[HIGH];
    assign same_slot = wr_slot[SLOT_BITS*LOW +: SLOT_BITS] == wr_slot[SLOT_BITS*HIGH +: SLOT_BITS];
    assign take_low = want_low & (~want_high | same_slot | ~prefer_high);
    assign take_high = want_high & (~want_low | same_slot | prefer_high);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefer_high <= 1'b0;
      end else if (want_low && want_high && !same_slot) begin
        prefer_high <= ~prefer_high;
      end
    end

    // Acknowledge late requests and writes taken
    assign answer[LOW] = (requesting[LOW] & late[LOW]) | take_low;
    assign answer[HIGH] = (requesting[HIGH] & late[HIGH]) | take_high;
    assign answer_late[LOW] = requesting[LOW] & late[LOW];
    assign answer_late[HIGH] = requesting[HIGH] & late[HIGH];

    // Register the write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_low <= 1'b0;
        write_high <= 1'b0;
        write_slot <= '0;
      end else begin
        write_low <= take_low;
        write_high <= take_high;
        write_slot <= take_low ? wr_slot[SLOT_BITS*LOW +: SLOT_BITS] : wr_slot[SLOT_BITS*HIGH +: SLOT_BITS];
      end
    end

    always_ff @(posedge clk) begin
      data_low <= wr_data[32*LOW +: 32];
      data_high <= wr_data[32*HIGH +: 32];
    end

    // Land in the memory and in the tracker
    assign land_valid[LOW] = write_low;
    assign land_valid[HIGH] = write_high;
    assign land_slot[SLOT_BITS*LOW +: SLOT_BITS] = write_slot;
    assign land_slot[SLOT_BITS*HIGH +: SLOT_BITS] = write_slot;

    desc_ram u_desc (
      .clk           (clk),
      .write         (write_low | write_high),
      .write_address (write_slot),
      .write_data    ({data_high, data_low}),
      .write_mask    ({{32{write_high}}, {32{write_low}}}),
      .read          (rd_en),
      .read_address  (rd_slot),
      .read_data     (rd_data[64*j +: 64])
    );

    // Check that a slot is never written while it is read
    // Reads go to the head slot being dispatched or to a dispatched tail slot, and neither takes descriptors.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(rd_en && (write_low || write_high) && rd_slot == write_slot))
          else $error("desc_store: slot %0d written while it is read", rd_slot);
      end
    end
  end

  // Check that every request lies near the head
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        if (requesting[k]) begin
          assert ((wr_event[32*k +: 32] - head_event) < 32'd128 || (wr_event[32*k +: 32] - head_event) > 32'hFFFF_FF80)
            else $error("desc_store: port %0d requests event %h, too far from head %h", k, wr_event[32*k +: 32], head_event);
        end
      end
    end
  end

endmodule
