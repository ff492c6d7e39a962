// Register ring node

module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        request_toggle,
  output logic        request_write,
  output logic [8:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_data
);

  // Delay line: five stages here and the output register make six ring cycles
  // Idle words are forwarded as zero.
  localparam int STAGES = 5;

  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0][1:0]  stage_index;
  logic [STAGES-1:0][15:0] stage_data;
  logic [1:0]              index_in;

  // Drop the rest of a frame that began while the node was in reset
  // The input is sampled in reset too, so a word that follows a word the node did not take is never read as a header.
  logic previous_valid;
  logic orphan;

  always_ff @(posedge clk) begin
    previous_valid <= in_valid;
  end

  assign orphan = in_valid && previous_valid && !stage_valid[0];

  // Number the words of a frame, saturating on runs longer than three
  always_comb begin
    index_in = '0;
    if (in_valid && stage_valid[0]) begin
      index_in = (stage_index[0] == 2'd3) ? 2'd3 : stage_index[0] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_valid[s] <= 1'b0;
        stage_index[s] <= '0;
        stage_data[s] <= '0;
      end
    end else begin
      stage_valid[0] <= in_valid && !orphan;
      stage_index[0] <= index_in;
      stage_data[0] <= (in_valid && !orphan) ? in_data : '0;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_index[s] <= stage_index[s-1];
        stage_data[s] <= stage_data[s-1];
      end
    end
  end

  // Acknowledge from the core side
  logic acknowledge_seen;

  sync_cell #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  // Decode word 0 as it enters
  logic       head_in;
  logic       last_in;
  logic       serve;
  logic       accept;
  logic       read_issue;
  logic       write_issue;
  logic       service_accept;
  logic       service_write;
  logic       service_issued;

  assign head_in = stage_valid[0] && stage_index[0] == 2'd0;
  assign last_in = stage_valid[0] && stage_index[0] == 2'd2;
  assign serve = head_in && !stage_data[0][10] && stage_data[0][15:12] == 4'd0;
  assign accept = serve && handshake_rst_n && request_toggle == acknowledge_seen;
  assign read_issue = accept && !stage_data[0][11];
  assign write_issue = last_in && service_accept && service_write && !service_issued && handshake_rst_n;

  // Track the frame in service
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_accept <= 1'b0;
      service_write <= 1'b0;
      service_issued <= 1'b0;
    end else if (head_in) begin
      service_accept <= accept;
      service_write <= stage_data[0][11];
      service_issued <= read_issue;
    end else begin
      if (!handshake_rst_n) begin
        service_accept <= 1'b0;
      end
      if (write_issue) begin
        service_issued <= 1'b1;
      end
    end
  end

  // Send a read at word 0 and a write once its data is in
  // A read goes out four ring cycles before its word 0 leaves, which covers the core side's few core cycles and the
  // two-flop return of the acknowledge. Without an answer by then the frame is rejected.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      if (accept) begin
        request_write <= stage_data[0][11];
        request_address <= stage_data[0][8:0];
      end
      if (read_issue || write_issue) begin
        request_toggle <= !request_toggle;
      end
      if (write_issue) begin
        request_data <= {stage_data[1], stage_data[0]};
      end
    end
  end

  // Decide word 0 as it leaves
  logic        head_out;
  logic        served_ok;
  logic        read_served;
  logic [31:0] read_value;
  logic [15:0] data_out;

  assign head_out = stage_valid[STAGES-1] && stage_index[STAGES-1] == 2'd0;
  assign served_ok = service_accept && handshake_rst_n
                     && (service_write ? service_issued : request_toggle == acknowledge_seen);

  always_comb begin
    data_out = stage_data[STAGES-1];
    if (head_out && !data_out[10]) begin
      if (data_out[15:12] != 4'd0) begin
        data_out[15:12] = data_out[15:12] - 4'd1;
      end else begin
        data_out[10] = 1'b1;
        data_out[9] = !served_ok;
      end
    end
    if (read_served && stage_valid[STAGES-1] && stage_index[STAGES-1] == 2'd1) begin
      data_out = read_value[31:16];
    end
    if (read_served && stage_valid[STAGES-1] && stage_index[STAGES-1] == 2'd2) begin
      data_out = read_value[15:0];
    end
  end

  // Keep the read result for words 1 and 2
  logic read_take;

  assign read_take = head_out && !stage_data[STAGES-1][10] && stage_data[STAGES-1][15:12] == 4'd0
                     && !service_write && served_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_served <= 1'b0;
    end else if (head_out) begin
      read_served <= read_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_value <= '0;
    end else if (read_take) begin
      read_value <= acknowledge_data;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= stage_valid[STAGES-1];
      out_data <= data_out;
    end
  end

endmodule
