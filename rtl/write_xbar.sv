// Packet buffer write crossbar

module write_xbar
  import evb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       wr_req,
  input  logic [LANES*3-1:0]     wr_bank,
  input  logic [LANES*8-1:0]     wr_row,
  input  logic [LANES*128-1:0]   wr_data,
  input  logic [LANES*2-1:0]     port_priority,
  output logic [LANES-1:0]       wr_grant,
  output logic [BANKS-1:0]       bank_write_request,
  input  logic [BANKS-1:0]       bank_read_enable,
  input  logic [BANKS-1:0]       bank_read_wait,
  input  logic [BANKS*8-1:0]     bank_read_row,
  output logic [BANKS-1:0]       sram_ce,
  output logic [BANKS-1:0]       sram_we,
  output logic [BANKS*8-1:0]     sram_addr,
  output logic [BANKS*128-1:0]   sram_wdata
);

  // Index of a one-hot vector
  function automatic logic [2:0] encode(input logic [LANES-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < LANES; i++) begin
      index = index | ({3{one_hot[i]}} & 3'(i));
    end
    return index;
  endfunction

  // Compare the levels of every pair of ports
  logic [LANES-1:0] level_higher [LANES];
  logic [LANES-1:0] level_equal [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        level_higher[k][j] = port_priority[2*j +: 2] > port_priority[2*k +: 2];
        level_equal[k][j] = (port_priority[2*j +: 2] == port_priority[2*k +: 2]) & (j != k);
      end
    end
  end

  // Arbitrate every bank
  // Which ports rank ahead of which is worked out from registers alone, so a request passes only its bank
  // decode and one AND-OR stage to become a grant. This keeps the grant loop back to the ports within one cycle.
  logic [LANES-1:0] bank_grant [BANKS];
  logic [BANKS-1:0] write_now;
  logic [BANKS-1:0] write_hold;
  logic [BANKS-1:0] held_last;
  logic [BANKS-1:0] held_before;

  // Hold back a bank's writes for a read that waits
  // A read refused on a bank stops the bank's write grants in the same cycle, so that the read is taken in the next
  // one. Ports writing one bank in step would otherwise keep it reserved for cycles on end and starve the reads. A
  // bank holds back at most one cycle in three, which keeps two thirds of it for the writes, because a port's lane
  // cannot wait.
  assign write_hold = bank_read_wait & bank_write_request & ~held_last & ~held_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_last <= '0;
      held_before <= '0;
    end else begin
      held_last <= write_hold;
      held_before <= held_last;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    logic [LANES-1:0] request;
    logic [2:0]       last_winner;
    logic [LANES-1:0] after_last;
    logic [LANES-1:0] ahead [LANES];

    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        request[k] = wr_req[k] & (wr_bank[3*k +: 3] == 3'(b));
      end
    end

    assign write_now[b] = |request & ~write_hold[b];

    // Rank by level, then in turn from the port after the last winner
    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        after_last[i] = last_winner < 3'(i);
      end
      for (int k = 0; k < LANES; k++) begin
        for (int j = 0; j < LANES; j++) begin
          if (j < k) begin
            ahead[k][j] = level_higher[k][j] | (level_equal[k][j] & (after_last[j] | ~after_last[k]));
          end else begin
            ahead[k][j] = level_higher[k][j] | (level_equal[k][j] & after_last[j] & ~after_last[k]);
          end
        end
      end
    end

    // Grant a request that no request ranks ahead of
    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        bank_grant[b][k] = request[k] & ~|(request & ahead[k]) & ~write_hold[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_winner <= 3'(LANES - 1);
      end else if (write_now[b]) begin
        last_winner <= encode(bank_grant[b]);
      end
    end
  end

  // Return grants to the ports
  always_comb begin
    wr_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      wr_grant = wr_grant | bank_grant[b];
    end
  end

  // Hold the granted writes for one cycle
  // The grants and each port's row and data are registered here, and the bank selects work from these registers
  // in the next cycle. The grant then drives the 136 select gates of its bank from a register instead of from
  // the end of the arbitration, which is what made the bank input registers the slowest endpoints of clk_core.
  // A write reaches its bank one cycle later, and the bank is reserved for it in that cycle.
  logic [LANES-1:0]     stage_grant [BANKS];
  logic [LANES*8-1:0]   stage_row;
  logic [LANES*128-1:0] stage_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_grant[b] <= '0;
        bank_write_request[b] <= 1'b0;
      end else begin
        stage_grant[b] <= bank_grant[b];
        bank_write_request[b] <= write_now[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_row <= wr_row;
    stage_data <= wr_data;
  end

  // Load the bank input registers
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         read_taken;
    logic [7:0]   read_row;
    logic [7:0]   next_addr;
    logic [127:0] next_wdata;

    // A read is taken only in a cycle in which the bank holds no staged write, because writes cannot wait.
    assign read_taken = bank_read_enable[b] & ~bank_write_request[b];
    assign read_row = bank_read_row[8*b +: 8];

    always_comb begin
      next_addr = {8{read_taken}} & read_row;
      next_wdata = '0;
      for (int k = 0; k < LANES; k++) begin
        next_addr = next_addr | ({8{stage_grant[b][k]}} & stage_row[8*k +: 8]);
        next_wdata = next_wdata | ({128{stage_grant[b][k]}} & stage_data[128*k +: 128]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_ce[b] <= 1'b0;
        sram_we[b] <= 1'b0;
      end else begin
        sram_ce[b] <= bank_write_request[b] | read_taken;
        sram_we[b] <= bank_write_request[b];
      end
    end

    always_ff @(posedge clk) begin
      sram_addr[8*b +: 8] <= next_addr;
      sram_wdata[128*b +: 128] <= next_wdata;
    end
  end

  // Check that reads never meet writes
  // A read is offered only to a bank without a staged write, and it never reads the row that the bank is about to
  // be written, since that row's data would not be there yet.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(bank_read_enable[b] && bank_write_request[b]))
          else $error("write_xbar: read and write requested for bank %0d in one cycle", b);
        for (int k = 0; k < LANES; k++) begin
          assert (!(bank_read_enable[b] && bank_grant[b][k] && bank_read_row[8*b +: 8] == wr_row[8*k +: 8]))
            else $error("write_xbar: bank %0d row %0d read in the cycle its write is granted", b, wr_row[8*k +: 8]);
        end
      end
    end
  end

endmodule
