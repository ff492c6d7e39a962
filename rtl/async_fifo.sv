// Dual-clock FIFO

module async_fifo #(
  parameter int WIDTH = 66,
  parameter int ADDR_BITS = 2
) (
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  input  logic               wr_en,
  input  logic [WIDTH-1:0]   wr_data,
  output logic               wr_full,
  output logic [ADDR_BITS:0] wr_free,
  input  logic               rd_clk,
  input  logic               rd_rst_n,
  input  logic               rd_en,
  output logic               rd_valid,
  output logic [WIDTH-1:0]   rd_data,
  input  logic               scan_enable
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_binary_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_gray_synced;
  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_binary_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_synced;
  logic [ADDR_BITS:0] read_binary_synced;
  logic [ADDR_BITS:0] write_used;
  logic               write_accept;
  logic               read_accept;
  logic [DEPTH-1:0]   read_select;

  // Pass the pointers as Gray code, one synchronizer per bit
  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_sync
    sync_cell u_write_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );

    sync_cell u_read_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  // Convert the synchronized read pointer
  always_comb begin
    for (int bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin
      read_binary_synced[bit_index] = ^(read_gray_synced >> bit_index);
    end
  end

  // Count entries on the write side
  assign write_used = write_binary - read_binary_synced;

  // The write side offers no room while it is held in reset
  assign wr_full = write_used[ADDR_BITS] | ~wr_rst_n;
  assign wr_free = wr_rst_n ? (ADDR_BITS + 1)'(DEPTH) - write_used : '0;

  // Advance the write pointer
  assign write_accept = wr_en & ~wr_full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store in the write domain, each entry on a clock of its own
  // An entry is clocked only in the cycle that writes it, so the stored words take no clock and need no hold
  // multiplexer while they wait. scan_enable opens every gate for shifting.
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = write_accept & (write_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry));

    clock_gate u_clock_gate (
      .clk         (wr_clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      storage[entry] <= wr_data;
    end
  end

  // Advance the read pointer
  assign rd_valid = rd_rst_n & (read_gray != write_gray_synced);
  assign read_accept = rd_en & rd_valid;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Select the head entry, zero while empty
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_select[entry] = rd_valid & (read_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry));
    end
  end

  always_comb begin
    rd_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_data = rd_data | (storage[entry] & {WIDTH{read_select[entry]}});
    end
  end

endmodule
