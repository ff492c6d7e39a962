// Transmit link output stage whose beat flags have no reset

module tx_link
  import evb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       fifo_valid,
  input  logic [LINK_ENTRY_BITS-1:0] fifo_entry,
  output logic                       fifo_pop,
  output logic [127:0]               tx_data,
  output logic                       tx_valid,
  output logic                       tx_first,
  output logic                       tx_last,
  input  logic                       tx_ready
);

  assign fifo_pop = rst_n && fifo_valid && (!tx_valid || tx_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else if (fifo_pop) begin
      tx_valid <= 1'b1;
    end else if (tx_ready) begin
      tx_valid <= 1'b0;
    end
  end

  // Load the beat without a reset, so tx_first and tx_last are unknown until the first beat
  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      tx_data <= fifo_entry[127:0];
      tx_first <= fifo_entry[128];
      tx_last <= fifo_entry[129];
    end
  end

endmodule
