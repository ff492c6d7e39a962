// Receive lane driver

module lane_driver
  import evb_pkg::*;
  import evb_bench_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk_rx,
  output logic        valid,
  output logic [1:0]  sync,
  output logic [63:0] data
);

  timeunit 1ns;
  timeprecision 1ps;

  lane_block_t block;

  initial begin
    block.valid = 1'b1;
    block.sync = SYNC_CONTROL;
    block.data = IDLE_BLOCK;
    block.attributes = 0;
    valid = 1'b1;
    sync = SYNC_CONTROL;
    data = IDLE_BLOCK;
  end

  // Record the block that this edge samples
  always @(posedge clk_rx) begin
    if (board != null) begin
      board.sample_lane(LANE, block, $realtime);
    end
  end

  // Drive the next block mid-cycle, idle fill when none is queued
  always @(negedge clk_rx) begin
    if (lane_queue[LANE].size() != 0) begin
      block = lane_queue[LANE].pop_front();
    end else begin
      block.valid = 1'b1;
      block.sync = SYNC_CONTROL;
      block.data = IDLE_BLOCK;
      block.attributes = 0;
    end
    valid <= block.valid;
    sync <= block.sync;
    data <= block.data;
  end

endmodule
