// Clock gate
// Passes the rising edges of clk in the cycles for which enable or test_enable was high before the edge. The kit's
// integrated clock gate holds the enable in a latch that is open while clk is low, so the gated clock has no
// glitch. Its test pin takes scan_enable, which opens the gate for shifting.

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
