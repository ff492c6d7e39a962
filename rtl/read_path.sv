// Packet buffer read path

module read_path
  import evb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [BANKS-1:0]     bank_write_request,
  input  logic [LINKS-1:0]     rd_req,
  input  logic [LINKS*3-1:0]   rd_bank,
  input  logic [LINKS*8-1:0]   rd_row,
  output logic [LINKS-1:0]     rd_grant,
  output logic [BANKS-1:0]     bank_read_enable,
  output logic [BANKS-1:0]     bank_read_wait,
  output logic [BANKS*8-1:0]   bank_read_row,
  input  logic [BANKS*128-1:0] bank_rdata,
  output logic [LINKS-1:0]     rd_data_valid,
  output logic [LINKS*128-1:0] rd_data
);

  // Find requests to banks without a write
  logic [LINKS-1:0] bank_free;
  logic             same_bank;
  logic             conflict;
  logic             favour_second;

  always_comb begin
    for (int a = 0; a < LINKS; a++) begin
      bank_free[a] = rd_req[a] & ~bank_write_request[rd_bank[3*a +: 3]];
    end
  end

  assign same_bank = rd_bank[2:0] == rd_bank[5:3];
  assign conflict = &bank_free & same_bank;

  // Grant both unless they meet on one bank
  assign rd_grant[0] = bank_free[0] & ~(conflict & favour_second);
  assign rd_grant[1] = bank_free[1] & ~(conflict & ~favour_second);

  // Alternate the winner of a shared bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favour_second <= 1'b0;
    end else if (conflict) begin
      favour_second <= ~favour_second;
    end
  end

  // Report the banks whose read waits
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read_wait[b] = 1'b0;
      for (int a = 0; a < LINKS; a++) begin
        bank_read_wait[b] = bank_read_wait[b] | (rd_req[a] & ~rd_grant[a] & (rd_bank[3*a +: 3] == 3'(b)));
      end
    end
  end

  // Offer the granted reads to the banks
  logic [BANKS-1:0] read_hit [LINKS];

  always_comb begin
    for (int a = 0; a < LINKS; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        read_hit[a][b] = rd_grant[a] & (rd_bank[3*a +: 3] == 3'(b));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read_enable[b] = 1'b0;
      bank_read_row[8*b +: 8] = '0;
      for (int a = 0; a < LINKS; a++) begin
        bank_read_enable[b] = bank_read_enable[b] | read_hit[a][b];
        bank_read_row[8*b +: 8] = bank_read_row[8*b +: 8] | ({8{read_hit[a][b]}} & rd_row[8*a +: 8]);
      end
    end
  end

  // Follow each read to its bank
  logic [LINKS-1:0] issue_valid;
  logic [2:0]       issue_bank [LINKS];
  logic [BANKS-1:0] owner [LINKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      for (int a = 0; a < LINKS; a++) begin
        owner[a] <= '0;
      end
    end else begin
      issue_valid <= rd_grant;
      for (int a = 0; a < LINKS; a++) begin
        owner[a] <= {{(BANKS-1){1'b0}}, issue_valid[a]} << issue_bank[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < LINKS; a++) begin
      issue_bank[a] <= rd_bank[3*a +: 3];
    end
  end

  // Gate the memory outputs onto the read buses
  logic [127:0] bus [LINKS];

  always_comb begin
    for (int a = 0; a < LINKS; a++) begin
      bus[a] = '0;
      for (int b = 0; b < BANKS; b++) begin
        bus[a] = bus[a] | ({128{owner[a][b]}} & bank_rdata[128*b +: 128]);
      end
    end
  end

  // Register the buses at the east end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data_valid <= '0;
    end else begin
      for (int a = 0; a < LINKS; a++) begin
        rd_data_valid[a] <= |owner[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < LINKS; a++) begin
      rd_data[128*a +: 128] <= bus[a];
    end
  end

  // Check that no read waits long
  int unsigned read_wait [LINKS];

  always @(posedge clk) begin
    for (int a = 0; a < LINKS; a++) begin
      if (!rst_n || !rd_req[a] || rd_grant[a]) begin
        read_wait[a] <= 0;
      end else begin
        read_wait[a] <= read_wait[a] + 1;
      end
      if (rst_n) begin
        assert (read_wait[a] < 8)
          else $error("read_path: link %0d read waited %0d cycles", a, read_wait[a]);
      end
    end
  end

endmodule
