// Configuration registers and counters

module reg_block
  import evb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           handshake_rst_n,
  input  logic                           request_toggle,
  input  logic                           request_write,
  input  logic [8:0]                     request_address,
  input  logic [31:0]                    request_data,
  output logic                           acknowledge_toggle,
  output logic [31:0]                    acknowledge_data,
  output logic [7:0]                     expected,
  output logic [15:0]                    timeout,
  output logic [15:0]                    port_priority,
  input  logic                           head_valid,
  input  logic [31:0]                    head_event,
  input  logic [7:0]                     absent,
  input  logic [PAGE_BITS:0]             free_count,
  input  logic [LANES*PORT_COUNTERS-1:0] port_count,
  input  logic                           dispatched_pulse,
  input  logic                           timeout_pulse,
  input  logic [1:0]                     link_event_pulse,
  input  logic                           scan_enable
);

  localparam logic [31:0] ID_VALUE = 32'h4556_4231;

  // Register addresses
  localparam logic [8:0] ADDR_ID = 9'h000;
  localparam logic [8:0] ADDR_EXPECTED = 9'h001;
  localparam logic [8:0] ADDR_TIMEOUT = 9'h002;
  localparam logic [8:0] ADDR_PRIORITY = 9'h003;
  localparam logic [8:0] ADDR_HEAD_EVENT = 9'h004;
  localparam logic [8:0] ADDR_STATUS = 9'h005;
  localparam logic [8:0] ADDR_DISPATCHED = 9'h006;
  localparam logic [8:0] ADDR_TIMEOUTS = 9'h007;
  localparam logic [8:0] ADDR_LINK0_EVENTS = 9'h008;
  localparam logic [8:0] ADDR_LINK1_EVENTS = 9'h009;

  // Request from the ring side
  logic request_seen;
  logic access_start;
  logic access_active;

  sync_cell #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  assign access_start = request_seen != acknowledge_toggle && !access_active;

  // Acknowledge one cycle after the read data is picked
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      access_active <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (access_start) begin
      access_active <= 1'b1;
    end else if (access_active) begin
      access_active <= 1'b0;
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // Configuration
  logic write_enable;

  assign write_enable = access_start && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 8'hFF;
      timeout <= 16'h0020;
      port_priority <= '0;
    end else if (write_enable) begin
      if (request_address == ADDR_EXPECTED) begin
        expected <= request_data[7:0];
      end
      if (request_address == ADDR_TIMEOUT) begin
        timeout <= request_data[15:0];
      end
      if (request_address == ADDR_PRIORITY) begin
        port_priority <= request_data[15:0];
      end
    end
  end

  // Register the counter pulses, which come from across the die
  logic [LANES*PORT_COUNTERS-1:0] port_pulse;
  logic                           dispatched_seen;
  logic                           timeout_seen;
  logic [1:0]                     link_event_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_pulse <= '0;
      dispatched_seen <= 1'b0;
      timeout_seen <= 1'b0;
      link_event_seen <= '0;
    end else begin
      port_pulse <= port_count;
      dispatched_seen <= dispatched_pulse;
      timeout_seen <= timeout_pulse;
      link_event_seen <= link_event_pulse;
    end
  end

  // Port counters, 16 bits, wrapping
  // The counters of one lane share a clock gate, which opens in the reset and in any cycle that counts one of them,
  // so the counters take no clock while their lane is idle. scan_enable opens every gate for shifting.
  logic [LANES*PORT_COUNTERS-1:0][15:0] port_counter;
  logic [LANES-1:0]                     lane_count;
  logic [LANES-1:0]                     lane_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_counters
    assign lane_count[lane] = !rst_n || (port_pulse[lane*PORT_COUNTERS +: PORT_COUNTERS] != '0);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_count[lane]),
      .test_enable (scan_enable),
      .gated_clk   (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      for (int c = 0; c < PORT_COUNTERS; c++) begin
        if (!rst_n) begin
          port_counter[lane*PORT_COUNTERS+c] <= '0;
        end else if (port_pulse[lane*PORT_COUNTERS+c]) begin
          port_counter[lane*PORT_COUNTERS+c] <= port_counter[lane*PORT_COUNTERS+c] + 16'd1;
        end
      end
    end
  end

  // Event counters, 32 bits, wrapping
  // Each counter has a clock gate of its own, open in the reset and in the cycles that count.
  logic [31:0]            dispatched_count;
  logic [31:0]            timeout_count;
  logic [LINKS-1:0][31:0] link_event_count;
  logic [LINKS+1:0]       event_count;
  logic [LINKS+1:0]       event_clk;

  assign event_count[0] = !rst_n || dispatched_seen;
  assign event_count[1] = !rst_n || timeout_seen;

  for (genvar j = 0; j < LINKS; j++) begin : g_link_count
    assign event_count[2+j] = !rst_n || link_event_seen[j];
  end

  for (genvar k = 0; k < LINKS + 2; k++) begin : g_event_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (event_count[k]),
      .test_enable (scan_enable),
      .gated_clk   (event_clk[k])
    );
  end

  always_ff @(posedge event_clk[0]) begin
    if (!rst_n) begin
      dispatched_count <= '0;
    end else begin
      dispatched_count <= dispatched_count + 32'd1;
    end
  end

  always_ff @(posedge event_clk[1]) begin
    if (!rst_n) begin
      timeout_count <= '0;
    end else begin
      timeout_count <= timeout_count + 32'd1;
    end
  end

  for (genvar j = 0; j < LINKS; j++) begin : g_link_counter
    always_ff @(posedge event_clk[2+j]) begin
      if (!rst_n) begin
        link_event_count[j] <= '0;
      end else begin
        link_event_count[j] <= link_event_count[j] + 32'd1;
      end
    end
  end

  // Pick the port counter: port k counter c sits at 0x040 + 16k + c
  logic        port_hit;
  logic [3:0]  port_row;
  logic [15:0] port_pick;

  assign port_row = request_address[7:4] - 4'd4;
  assign port_hit = request_address[8] == 1'b0 && request_address[7:4] >= 4'd4 && request_address[7:4] <= 4'd11
                    && request_address[3:0] < 4'(PORT_COUNTERS);

  always_comb begin
    port_pick = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < PORT_COUNTERS; c++) begin
        port_pick = port_pick
                    | ({16{port_row == 4'(k) && request_address[3:0] == 4'(c)}} & port_counter[PORT_COUNTERS*k + c]);
      end
    end
  end

  // Pick the other registers
  logic [31:0] main_pick;

  always_comb begin
    case (request_address)
      ADDR_ID:           main_pick = ID_VALUE;
      ADDR_EXPECTED:     main_pick = {24'h0, expected};
      ADDR_TIMEOUT:      main_pick = {16'h0, timeout};
      ADDR_PRIORITY:     main_pick = {16'h0, port_priority};
      ADDR_HEAD_EVENT:   main_pick = head_event;
      ADDR_STATUS:       main_pick = {9'h0, free_count, 7'h0, head_valid, absent};
      ADDR_DISPATCHED:   main_pick = dispatched_count;
      ADDR_TIMEOUTS:     main_pick = timeout_count;
      ADDR_LINK0_EVENTS: main_pick = link_event_count[0];
      ADDR_LINK1_EVENTS: main_pick = link_event_count[1];
      default:           main_pick = '0;
    endcase
  end

  // Read in two steps, both under the synchronized request
  logic [15:0] port_value;
  logic [31:0] main_value;
  logic        port_selected;

  always_ff @(posedge clk) begin
    if (access_start) begin
      port_value <= port_pick;
      main_value <= main_pick;
      port_selected <= port_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge_data <= '0;
    end else if (access_active) begin
      acknowledge_data <= port_selected ? {16'h0, port_value} : main_value;
    end
  end

endmodule
