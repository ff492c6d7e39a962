// Register ring master

module ring_master
  import evb_bench_pkg::*;
(
  input  logic        clk_ring,
  output logic [15:0] in_data,
  output logic        in_valid,
  input  logic [15:0] out_data,
  input  logic        out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit [15:0] words[3];
    int cycle;
  } frame_t;

  class Request;
    bit write;
    bit [8:0] address;
    bit [31:0] value;
    bit [3:0] hop;
    bit done;
    bit immediate;
    bit [31:0] read_value;
    bit rejected;
    bit returned;
    bit finished;
  endclass

  Request requests[$];
  event posted;
  int cycle = 0;
  bit busy = 1'b0;
  bit tolerate = 1'b1;
  frame_t received[$];
  bit [15:0] partial[3] = '{16'h0, 16'h0, 16'h0};
  int partial_count = 0;
  int partial_start = 0;
  int partial_frames = 0;

  initial begin
    in_data = 16'h0;
    in_valid = 1'b0;
  end

  always @(posedge clk_ring) begin
    cycle++;
  end

  // Collect frames from the ring output
  always @(negedge clk_ring) begin
    if (out_valid) begin
      if (partial_count == 0) begin
        partial_start = cycle;
      end
      partial[partial_count] = out_data;
      partial_count++;
      if (partial_count == 3) begin
        frame_t frame;
        frame.words = partial;
        frame.cycle = partial_start;
        received.push_back(frame);
        partial_count = 0;
      end
    end else if (partial_count != 0) begin
      partial_frames++;
      if (verbose) begin
        $display("%0.3f ns: ring frame of %0d words from cycle %0d: %04h %04h", $realtime, partial_count, partial_start,
                 partial[0], partial[1]);
      end
      if (!tolerate) begin
        board.error($sformatf("ring frame of %0d words", partial_count));
      end
      partial_count = 0;
    end
  end

  // Send one frame and check what comes back
  task automatic serve(Request request);
    bit write;
    bit [8:0] address;
    bit [31:0] value;
    bit [3:0] hop;
    bit done;
    bit [31:0] read_value;
    bit rejected;
    bit returned;
    bit [15:0] sent[3];
    bit [15:0] expected0;
    int start;
    int idle;
    frame_t frame;

    write = request.write;
    address = request.address;
    value = request.value;
    hop = request.hop;
    done = request.done;
    if (received.size() != 0 && !tolerate) begin
      board.error($sformatf("ring frame %04h came back unasked", received[0].words[0]));
    end
    received.delete();
    sent[0] = {hop, write, done, 1'b0, address};
    sent[1] = value[31:16];
    sent[2] = value[15:0];
    if (!request.immediate) begin
      @(negedge clk_ring);
    end
    start = cycle;
    if (verbose) begin
      $display("%0.3f ns: ring frame %04h %04h %04h sent in cycle %0d", $realtime, sent[0], sent[1], sent[2], start);
    end
    for (int i = 0; i < 3; i++) begin
      in_valid <= 1'b1;
      in_data <= sent[i];
      @(negedge clk_ring);
    end
    in_valid <= 1'b0;
    in_data <= 16'h0;
    idle = 0;

    // Wait for the frame to come round
    for (int i = 0; i < RING_LATENCY + 8 && received.size() == 0; i++) begin
      @(negedge clk_ring);
      idle++;
    end
    #1ps;
    returned = received.size() != 0;
    read_value = value;
    rejected = 1'b0;
    if (!returned) begin
      if (!tolerate) begin
        board.error($sformatf("ring frame to %03h did not come back", address));
      end
    end else begin
      frame = received.pop_front();
      if (frame.cycle - start != RING_LATENCY && !tolerate) begin
        board.error($sformatf("ring latency %0d cycles, expected %0d", frame.cycle - start, RING_LATENCY));
      end
      if (done) begin
        if (frame.words[0] != sent[0] || frame.words[1] != sent[1] || frame.words[2] != sent[2]) begin
          board.error($sformatf("done frame changed: %04h %04h %04h", frame.words[0], frame.words[1], frame.words[2]));
        end
      end else if (hop != 0) begin
        expected0 = {hop - 4'd1, write, 1'b0, 1'b0, address};
        if (frame.words[0] != expected0 || frame.words[1] != sent[1] || frame.words[2] != sent[2]) begin
          board.error($sformatf("forwarded frame: %04h %04h %04h", frame.words[0], frame.words[1], frame.words[2]));
        end
      end else begin
        rejected = frame.words[0][9];
        expected0 = {4'd0, write, 1'b1, rejected, address};
        if (frame.words[0] != expected0) begin
          board.error($sformatf("served frame word 0 is %04h, expected %04h", frame.words[0], expected0));
        end
        if (rejected || write) begin
          if (frame.words[1] != sent[1] || frame.words[2] != sent[2]) begin
            board.error($sformatf("data of frame to %03h changed", address));
          end
        end else begin
          read_value = {frame.words[1], frame.words[2]};
        end
      end
    end

    request.read_value = read_value;
    request.rejected = rejected;
    request.returned = returned;

    // At least 8 idle cycles before the next frame
    while (idle < 8) begin
      @(negedge clk_ring);
      idle++;
    end
  endtask

  // One frame at a time, in the order asked
  initial begin
    forever begin
      while (requests.size() == 0) begin
        @(posted);
      end
      busy = 1'b1;
      serve(requests[0]);
      requests[0].finished = 1'b1;
      void'(requests.pop_front());
      busy = requests.size() != 0;
    end
  end

  task automatic access(input bit write, input bit [8:0] address, input bit [31:0] value, input bit [3:0] hop,
                        input bit done, output bit [31:0] read_value, output bit rejected, output bit returned,
                        input bit immediate = 1'b0);
    Request request;
    request = new;
    request.write = write;
    request.address = address;
    request.value = value;
    request.hop = hop;
    request.done = done;
    request.immediate = immediate;
    requests.push_back(request);
    busy = 1'b1;
    -> posted;
    while (!request.finished) begin
      @(negedge clk_ring);
    end
    read_value = request.read_value;
    rejected = request.rejected;
    returned = request.returned;
  endtask


endmodule
