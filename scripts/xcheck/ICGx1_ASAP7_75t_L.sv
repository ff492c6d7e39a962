// Simulation model of the kit's integrated clock gate, for the four-state check
// The kit's Liberty describes the cell by a state table and carries no simulation model that this check reads.
// The latch is open while CLK is low, so GCLK passes the next rising edge when ENA or SE was high before it.

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
