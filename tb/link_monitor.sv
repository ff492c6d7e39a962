// Transmit link monitor

module link_monitor
  import evb_pkg::*;
  import evb_bench_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic         clk_tx,
  input  logic         rst_tx_n,
  input  logic         rst_core_n,
  input  logic         valid,
  input  logic         first,
  input  logic         last,
  input  logic [127:0] data,
  output logic         ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // Ready pattern: percent of cycles with tx_ready high
  int ready_percent = 100;
  Random random = new(64'(LINK + 17));

  realtime edge_time = 0.0;
  realtime present_time = 0.0;
  realtime header_time = 0.0;
  bit held = 1'b0;
  bit [129:0] held_beat = '0;
  bit in_event = 1'b0;
  bit [127:0] beats[$];
  int reset_edges = 0;
  int busy_cycles = 0;
  int cycles = 0;

  initial begin
    ready = 1'b1;
  end

  // Return to the time-zero state for a second test
  function automatic void restart();
    ready_percent = 100;
    random = new(64'(LINK + 17));
    busy_cycles = 0;
    cycles = 0;
  endfunction

  always @(posedge clk_tx) begin
    edge_time = $realtime;
    if (!rst_tx_n || !rst_core_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
  end

  // Sample mid-cycle, where outputs and tx_ready are stable
  always @(negedge clk_tx) begin
    bit next_ready;
    next_ready = ready_percent >= 100 ? 1'b1 : random.chance(ready_percent);
    ready = next_ready;
    cycles++;

    if (!rst_tx_n || !rst_core_n) begin
      if (valid && reset_edges >= 4) begin
        board.error($sformatf("link %0d: tx_valid in reset", LINK));
      end
      if (in_event) begin
        board.event_cut(LINK, beats[0]);
        in_event = 1'b0;
        beats.delete();
      end
      held = 1'b0;
    end else begin
      // A beat not taken holds
      if (held && (!valid || {last, first, data} != held_beat)) begin
        board.error($sformatf("link %0d: beat changed before it was taken", LINK));
      end
      if (valid && !held) begin
        present_time = edge_time;
      end
      if (valid) begin
        busy_cycles++;
      end

      if (valid && ready) begin
        if (first) begin
          if (in_event) begin
            board.error($sformatf("link %0d: first beat inside an event", LINK));
          end
          in_event = 1'b1;
          beats.delete();
          header_time = present_time;
        end else if (!in_event) begin
          board.error($sformatf("link %0d: beat outside an event", LINK));
        end
        if (in_event) begin
          beats.push_back(data);
        end
        if (last && in_event) begin
          board.check_event(LINK, beats, header_time);
          in_event = 1'b0;
        end
      end
      held = valid && !ready;
      held_beat = {last, first, data};
    end
  end

endmodule
