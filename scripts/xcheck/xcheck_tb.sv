// Four-state check of the control outputs

`timescale 1ns / 1ps

module xcheck_tb;

  localparam int LANES = 8;
  localparam int EVENTS = 2;
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;

  logic         clk_core = 1'b0;
  logic         clk_rx = 1'b0;
  logic         clk_tx = 1'b0;
  logic         clk_ring = 1'b0;
  logic         clk_test = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_rx_n = 1'b0;
  logic         rst_tx_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [23:0]  scan_out;
  logic [511:0] rx_data = '0;
  logic [15:0]  rx_sync = {LANES{SYNC_CONTROL}};
  logic [7:0]   rx_valid = 8'hff;
  logic [255:0] tx_data;
  logic [1:0]   tx_valid;
  logic [1:0]   tx_first;
  logic [1:0]   tx_last;
  logic [1:0]   tx_ready = 2'b11;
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
    .test_mode      (1'b0),
    .scan_enable    (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out),
    .rx_data        (rx_data),
    .rx_sync        (rx_sync),
    .rx_valid       (rx_valid),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_first       (tx_first),
    .tx_last        (tx_last),
    .tx_ready       (tx_ready),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Clocks
  always #0.44445 clk_core = ~clk_core;
  always #1.28 clk_rx = ~clk_rx;
  always #0.64 clk_tx = ~clk_tx;
  always #5.0 clk_ring = ~clk_ring;
  always #2.5 clk_test = ~clk_test;

  // Fragment checks
  function automatic logic [7:0] header_check(logic [63:0] word);
    logic [7:0] crc = 8'h00;
    for (int i = 63; i >= 8; i--) begin
      logic feedback = crc[7] ^ word[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc_in, logic [63:0] word);
    logic [31:0] crc = crc_in;
    for (int i = 63; i >= 0; i--) begin
      logic feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04c1_1db7;
    end
    return crc;
  endfunction

  // Send one event, a fragment on every lane
  // Lane k carries k payload words, so lane 0 sends an empty fragment.
  task automatic send_event(input logic [31:0] number);
    logic [63:0] words [LANES][0:LANES+1];
    int          length [LANES];
    int          longest = 0;
    for (int k = 0; k < LANES; k++) begin
      logic [31:0] crc = 32'hffff_ffff;
      logic [63:0] header = {number, 8'(k), 10'(k), 6'd0, 8'd0};
      header[7:0] = header_check(header);
      words[k][0] = header;
      crc = crc32_word(crc, header);
      for (int w = 1; w <= k; w++) begin
        words[k][w] = {number, 16'(k), 16'(w)};
        crc = crc32_word(crc, words[k][w]);
      end
      length[k] = 1;
      if (k > 0) begin
        words[k][k + 1] = {32'd0, crc};
        length[k] = k + 2;
      end
      if (length[k] > longest) longest = length[k];
    end
    for (int i = 0; i <= longest; i++) begin
      @(negedge clk_rx);
      for (int k = 0; k < LANES; k++) begin
        if (i < length[k]) begin
          rx_sync[2*k +: 2] = SYNC_DATA;
          rx_data[64*k +: 64] = words[k][i];
        end else begin
          rx_sync[2*k +: 2] = SYNC_CONTROL;
          rx_data[64*k +: 64] = '0;
        end
      end
    end
  endtask

  // Check the control outputs on every core edge after reset
  logic checking = 1'b0;
  int   checks = 0;
  int   unknown = 0;
  int   lasts = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      if ($isunknown({tx_valid, tx_first, tx_last, ring_out_valid, scan_out})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("%0.1f ns: unknown control output: tx_valid %b tx_first %b tx_last %b ring_out_valid %b scan_out %h",
                   $realtime, tx_valid, tx_first, tx_last, ring_out_valid, scan_out);
        end
      end
    end
  end

  always @(posedge clk_tx) begin
    tx_ready <= $urandom_range(3, 0);
    if (checking) begin
      for (int j = 0; j < 2; j++) begin
        if (tx_valid[j] && tx_ready[j] && tx_last[j]) lasts++;
      end
    end
  end

  // Reset, then send two events
  initial begin
    $display("xcheck: resets asserted");
    #200;
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_ring_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0.1f ns, checking the control outputs", $realtime);
    #100;
    for (int e = 0; e < EVENTS; e++) begin
      send_event(32'd100 + e);
      $display("xcheck: event %0d sent at %0.1f ns", 100 + e, $realtime);
    end
    fork
      wait (lasts == EVENTS);
      #5000;
    join_any
    #200;
    $display("xcheck: %0d checks, %0d with an unknown control output, %0d of %0d events left the links",
             checks, unknown, lasts, EVENTS);
    if (unknown != 0) begin
      $display("XCHECK FAIL unknown control outputs in %0d of %0d checks", unknown, checks);
    end else if (lasts != EVENTS) begin
      $display("XCHECK FAIL %0d of %0d events left the links, so the outputs were seen mostly idle", lasts, EVENTS);
    end else begin
      $display("XCHECK PASS no control output unknown in %0d checks after reset, %0d events out", checks, lasts);
    end
    $finish;
  end

endmodule
