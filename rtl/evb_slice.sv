// Event-builder switch slice

module evb_slice
  import evb_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_rx,
  input  logic          clk_tx,
  input  logic          clk_ring,
  input  logic          clk_test,
  input  logic          rst_core_n,
  input  logic          rst_rx_n,
  input  logic          rst_tx_n,
  input  logic          rst_ring_n,
  input  logic          test_mode,
  input  logic          scan_enable,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out,
  input  logic [511:0]  rx_data,
  input  logic [15:0]   rx_sync,
  input  logic [7:0]    rx_valid,
  output logic [255:0]  tx_data,
  output logic [1:0]    tx_valid,
  output logic [1:0]    tx_first,
  output logic [1:0]    tx_last,
  input  logic [1:0]    tx_ready,
  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_valid,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_valid
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Domain clocks
  logic core_clock;
  logic rx_clock;
  logic tx_clock;
  logic ring_clock;

  clock_mux u_clock_mux_core (
    .clk_functional (clk_core),
    .clk_test       (clk_test),
    .test_mode      (test_mode),
    .clk_out        (core_clock)
  );

  clock_mux u_clock_mux_rx (
    .clk_functional (clk_rx),
    .clk_test       (clk_test),
    .test_mode      (test_mode),
    .clk_out        (rx_clock)
  );

  clock_mux u_clock_mux_tx (
    .clk_functional (clk_tx),
    .clk_test       (clk_test),
    .test_mode      (test_mode),
    .clk_out        (tx_clock)
  );

  clock_mux u_clock_mux_ring (
    .clk_functional (clk_ring),
    .clk_test       (clk_test),
    .test_mode      (test_mode),
    .clk_out        (ring_clock)
  );

  // Domain resets
  logic rx_reset_n;
  logic rx_fifo_reset_n;
  logic core_reset_n;
  logic core_lane_reset_n;
  logic core_link_reset_n;
  logic core_ring_reset_n;
  logic tx_reset_n;
  logic ring_reset_n;
  logic ring_handshake_reset_n;

  reset_sync u_reset_sync_rx (
    .clk       (rx_clock),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_n)
  );

  reset_sync u_reset_sync_rx_fifo (
    .clk       (rx_clock),
    .rst_in_n  (rst_rx_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rx_fifo_reset_n)
  );

  reset_sync u_reset_sync_core (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_reset_sync_core_lane (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n & rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (core_lane_reset_n)
  );

  reset_sync u_reset_sync_core_link (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n & rst_tx_n),
    .test_mode (test_mode),
    .rst_out_n (core_link_reset_n)
  );

  reset_sync u_reset_sync_core_ring (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n & rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (core_ring_reset_n)
  );

  reset_sync u_reset_sync_tx (
    .clk       (tx_clock),
    .rst_in_n  (rst_tx_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (tx_reset_n)
  );

  reset_sync u_reset_sync_ring (
    .clk       (ring_clock),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  reset_sync u_reset_sync_ring_handshake (
    .clk       (ring_clock),
    .rst_in_n  (rst_ring_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (ring_handshake_reset_n)
  );

  // Configuration
  logic [7:0]  expected_sources;
  logic [15:0] head_timeout;
  logic [15:0] port_priority;

  // Tracker state
  logic                 head_valid;
  logic [31:0]          head_event;
  logic [SLOT_BITS-1:0] head_slot;
  logic [31:0]          tail_event;
  logic [SLOT_BITS-1:0] tail_slot;
  logic                 head_ready;
  logic                 head_by_timeout;
  logic [7:0]           head_arrived;
  logic [7:0]           tail_arrived;
  logic                 tail_pending;
  logic [7:0]           absent_sources;

  // Port to tracker and descriptor store
  logic [7:0]                 head_init_request;
  logic [LANES*32-1:0]        head_init_event;
  logic [7:0]                 good_fragment;
  logic [7:0]                 desc_request;
  logic [LANES*SLOT_BITS-1:0] desc_slot;
  logic [LANES*32-1:0]        desc_event;
  logic [LANES*32-1:0]        desc_data;
  logic [7:0]                 desc_ack;
  logic [7:0]                 desc_late;
  logic [7:0]                 land_valid;
  logic [LANES*SLOT_BITS-1:0] land_slot;

  // Ports to write crossbar
  logic [7:0]          write_request;
  logic [LANES*3-1:0]  write_bank;
  logic [LANES*8-1:0]  write_row;
  logic [LANES*128-1:0] write_data;
  logic [7:0]          write_grant;

  // Ports to page manager
  logic [7:0]                 alloc_request;
  logic [7:0]                 alloc_has_current;
  logic [LANES*PAGE_BITS-1:0] alloc_current;
  logic [7:0]                 alloc_grant;
  logic [PAGE_BITS-1:0]       alloc_page;
  logic [7:0]                 release_request;
  logic [LANES*PAGE_BITS-1:0] release_page;
  logic [LANES*5-1:0]         release_extra;
  logic [6:0]                 free_pages;

  // Retire broadcast
  logic                      retire_valid;
  logic [7:0]                retire_present;
  logic [LANES*FRAG_BITS-1:0] retire_fragment;

  // Counter pulses
  logic [LANES*PORT_COUNTERS-1:0] port_count;
  logic                           dispatched_pulse;
  logic                           timeout_pulse;
  logic [1:0]                     link_event_pulse;

  // Receive lanes and input ports
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                       fifo_write;
    logic [LANE_ENTRY_BITS-1:0] fifo_write_entry;
    logic                       fifo_full;
    logic                       fifo_valid;
    logic [LANE_ENTRY_BITS-1:0] fifo_read_entry;
    logic                       fifo_pop;

    rx_lane #(
      .LANE (lane)
    ) u_rx_lane (
      .clk        (rx_clock),
      .rst_n      (rx_reset_n),
      .in_valid   (rx_valid[lane]),
      .in_sync    (rx_sync[2*lane +: 2]),
      .in_data    (rx_data[64*lane +: 64]),
      .fifo_write (fifo_write),
      .fifo_entry (fifo_write_entry),
      .fifo_full  (fifo_full),
      .fifo_rst_n (rx_fifo_reset_n)
    );

    async_fifo #(
      .WIDTH     (LANE_ENTRY_BITS),
      .ADDR_BITS (2)
    ) u_lane_fifo (
      .wr_clk   (rx_clock),
      .wr_rst_n (rx_fifo_reset_n),
      .wr_en    (fifo_write),
      .wr_data  (fifo_write_entry),
      .wr_full  (fifo_full),
      .wr_free  (),
      .rd_clk   (core_clock),
      .rd_rst_n (core_lane_reset_n),
      .rd_en    (fifo_pop),
      .rd_valid (fifo_valid),
      .rd_data  (fifo_read_entry),
      .scan_enable (scan_enable)
    );

    in_port #(
      .PORT (lane)
    ) u_in_port (
      .clk               (core_clock),
      .rst_n             (core_reset_n),
      .lane_reset        (~core_lane_reset_n),
      .fifo_valid        (fifo_valid),
      .fifo_entry        (fifo_read_entry),
      .fifo_pop          (fifo_pop),
      .wr_req            (write_request[lane]),
      .wr_bank           (write_bank[3*lane +: 3]),
      .wr_row            (write_row[8*lane +: 8]),
      .wr_data           (write_data[128*lane +: 128]),
      .wr_grant          (write_grant[lane]),
      .alloc_req         (alloc_request[lane]),
      .alloc_has_current (alloc_has_current[lane]),
      .alloc_current     (alloc_current[PAGE_BITS*lane +: PAGE_BITS]),
      .alloc_grant       (alloc_grant[lane]),
      .alloc_page        (alloc_page),
      .release_req       (release_request[lane]),
      .release_page      (release_page[PAGE_BITS*lane +: PAGE_BITS]),
      .release_extra     (release_extra[5*lane +: 5]),
      .head_valid        (head_valid),
      .head_event        (head_event),
      .tail_event        (tail_event),
      .tail_slot         (tail_slot),
      .head_init_req     (head_init_request[lane]),
      .head_init_event   (head_init_event[32*lane +: 32]),
      .good_fragment     (good_fragment[lane]),
      .desc_req          (desc_request[lane]),
      .desc_slot         (desc_slot[SLOT_BITS*lane +: SLOT_BITS]),
      .desc_event        (desc_event[32*lane +: 32]),
      .desc_data         (desc_data[32*lane +: 32]),
      .desc_ack          (desc_ack[lane]),
      .desc_late         (desc_late[lane]),
      .retire_valid      (retire_valid),
      .retire_present    (retire_present[lane]),
      .retire_fragment   (retire_fragment[FRAG_BITS*lane +: FRAG_BITS]),
      .count_pulse       (port_count[PORT_COUNTERS*lane +: PORT_COUNTERS])
    );
  end

  // Packet buffer
  logic [7:0]           bank_write_request;
  logic [7:0]           bank_read_enable;
  logic [7:0]           bank_read_wait;
  logic [BANKS*8-1:0]   bank_read_row;
  logic [7:0]           sram_ce;
  logic [7:0]           sram_we;
  logic [BANKS*8-1:0]   sram_addr;
  logic [BANKS*128-1:0] sram_wdata;
  logic [BANKS*128-1:0] sram_rdata;

  write_xbar u_write_xbar (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .wr_req             (write_request),
    .wr_bank            (write_bank),
    .wr_row             (write_row),
    .wr_data            (write_data),
    .port_priority      (port_priority),
    .wr_grant           (write_grant),
    .bank_write_request (bank_write_request),
    .bank_read_enable   (bank_read_enable),
    .bank_read_wait     (bank_read_wait),
    .bank_read_row      (bank_read_row),
    .sram_ce            (sram_ce),
    .sram_we            (sram_we),
    .sram_addr          (sram_addr),
    .sram_wdata         (sram_wdata)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_bank u_bank (
      .clk   (core_clock),
      .ce    (sram_ce[bank]),
      .we    (sram_we[bank]),
      .addr  (sram_addr[8*bank +: 8]),
      .wdata (sram_wdata[128*bank +: 128]),
      .rdata (sram_rdata[128*bank +: 128])
    );
  end

  // Assembler read requests
  logic [1:0]   read_request;
  logic [5:0]   read_bank;
  logic [15:0]  read_row;
  logic [1:0]   read_grant;
  logic [1:0]   read_data_valid;
  logic [255:0] read_data;

  read_path u_read_path (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .bank_write_request (bank_write_request),
    .rd_req             (read_request),
    .rd_bank            (read_bank),
    .rd_row             (read_row),
    .rd_grant           (read_grant),
    .bank_read_enable   (bank_read_enable),
    .bank_read_wait     (bank_read_wait),
    .bank_read_row      (bank_read_row),
    .bank_rdata         (sram_rdata),
    .rd_data_valid      (read_data_valid),
    .rd_data            (read_data)
  );

  logic [11:0] link_page;
  logic [11:0] link_next;

  page_manager u_page_manager (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .alloc_req         (alloc_request),
    .alloc_has_current (alloc_has_current),
    .alloc_current     (alloc_current),
    .alloc_grant       (alloc_grant),
    .alloc_page        (alloc_page),
    .release_req       (release_request),
    .release_page      (release_page),
    .release_extra     (release_extra),
    .link_page         (link_page),
    .link_next         (link_next),
    .free_count        (free_pages)
  );

  // Completion and dispatch
  logic                 dispatch_freeze;
  logic                 advance_head;
  logic [7:0]           mark_absent;
  logic                 advance_tail;
  logic                 desc_read_enable;
  logic [SLOT_BITS-1:0] desc_read_slot;
  logic [255:0]         desc_read_data;

  completion_tracker u_completion_tracker (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .expected        (expected_sources),
    .timeout         (head_timeout),
    .head_init_req   (head_init_request),
    .head_init_event (head_init_event),
    .land_valid      (land_valid),
    .land_slot       (land_slot),
    .good_fragment   (good_fragment),
    .advance_head    (advance_head),
    .mark_absent     (mark_absent),
    .advance_tail    (advance_tail),
    .head_valid      (head_valid),
    .head_event      (head_event),
    .head_slot       (head_slot),
    .tail_event      (tail_event),
    .tail_slot       (tail_slot),
    .head_ready      (head_ready),
    .head_by_timeout (head_by_timeout),
    .head_arrived    (head_arrived),
    .tail_arrived    (tail_arrived),
    .tail_pending    (tail_pending),
    .absent          (absent_sources)
  );

  desc_store u_desc_store (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .wr_req          (desc_request),
    .wr_slot         (desc_slot),
    .wr_event        (desc_event),
    .wr_data         (desc_data),
    .wr_ack          (desc_ack),
    .wr_late         (desc_late),
    .head_event      (head_event),
    .dispatch_freeze (dispatch_freeze),
    .land_valid      (land_valid),
    .land_slot       (land_slot),
    .rd_en           (desc_read_enable),
    .rd_slot         (desc_read_slot),
    .rd_data         (desc_read_data)
  );

  logic [1:0]             assembler_available;
  logic [1:0]             assembler_busy;
  logic [2*SLOT_BITS-1:0] assembler_slot;
  logic [1:0]             assembler_start;
  logic [31:0]            event_number;
  logic [SLOT_BITS-1:0]   event_slot;
  logic [7:0]             event_present;
  logic [7:0]             event_missing;
  logic [7:0]             event_error;
  logic [LANES*FRAG_BITS-1:0] event_fragment;

  out_scheduler u_out_scheduler (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .expected         (expected_sources),
    .head_ready       (head_ready),
    .head_by_timeout  (head_by_timeout),
    .head_event       (head_event),
    .head_slot        (head_slot),
    .head_arrived     (head_arrived),
    .tail_slot        (tail_slot),
    .tail_arrived     (tail_arrived),
    .tail_pending     (tail_pending),
    .dispatch_freeze  (dispatch_freeze),
    .advance_head     (advance_head),
    .mark_absent      (mark_absent),
    .advance_tail     (advance_tail),
    .desc_rd_en       (desc_read_enable),
    .desc_rd_slot     (desc_read_slot),
    .desc_rd_data     (desc_read_data),
    .asm_available    (assembler_available),
    .asm_busy         (assembler_busy),
    .asm_slot         (assembler_slot),
    .asm_start        (assembler_start),
    .event_number     (event_number),
    .event_slot       (event_slot),
    .event_present    (event_present),
    .event_missing    (event_missing),
    .event_error      (event_error),
    .event_fragment   (event_fragment),
    .retire_valid     (retire_valid),
    .retire_present   (retire_present),
    .retire_fragment  (retire_fragment),
    .dispatched_pulse (dispatched_pulse),
    .timeout_pulse    (timeout_pulse)
  );

  // Output assemblers and transmit links
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic                       fifo_write;
    logic [LINK_ENTRY_BITS-1:0] fifo_write_entry;
    logic [3:0]                 fifo_free;
    logic                       fifo_valid;
    logic [LINK_ENTRY_BITS-1:0] fifo_read_entry;
    logic                       fifo_pop;

    out_assembler u_out_assembler (
      .clk            (core_clock),
      .rst_n          (core_reset_n),
      .link_reset     (~core_link_reset_n),
      .start          (assembler_start[link]),
      .event_number   (event_number),
      .event_slot     (event_slot),
      .present        (event_present),
      .missing        (event_missing),
      .error          (event_error),
      .fragment       (event_fragment),
      .available      (assembler_available[link]),
      .busy           (assembler_busy[link]),
      .slot           (assembler_slot[SLOT_BITS*link +: SLOT_BITS]),
      .rd_req         (read_request[link]),
      .rd_bank        (read_bank[3*link +: 3]),
      .rd_row         (read_row[8*link +: 8]),
      .rd_grant       (read_grant[link]),
      .rd_data_valid  (read_data_valid[link]),
      .rd_data        (read_data[128*link +: 128]),
      .link_page      (link_page[6*link +: 6]),
      .link_next      (link_next[6*link +: 6]),
      .fifo_write     (fifo_write),
      .fifo_entry     (fifo_write_entry),
      .fifo_free      (fifo_free),
      .event_sent     (link_event_pulse[link])
    );

    async_fifo #(
      .WIDTH     (LINK_ENTRY_BITS),
      .ADDR_BITS (3)
    ) u_link_fifo (
      .wr_clk   (core_clock),
      .wr_rst_n (core_link_reset_n),
      .wr_en    (fifo_write),
      .wr_data  (fifo_write_entry),
      .wr_full  (),
      .wr_free  (fifo_free),
      .rd_clk   (tx_clock),
      .rd_rst_n (tx_reset_n),
      .rd_en    (fifo_pop),
      .rd_valid (fifo_valid),
      .rd_data  (fifo_read_entry),
      .scan_enable (scan_enable)
    );

    tx_link u_tx_link (
      .clk        (tx_clock),
      .rst_n      (tx_reset_n),
      .fifo_valid (fifo_valid),
      .fifo_entry (fifo_read_entry),
      .fifo_pop   (fifo_pop),
      .tx_data    (tx_data[128*link +: 128]),
      .tx_valid   (tx_valid[link]),
      .tx_first   (tx_first[link]),
      .tx_last    (tx_last[link]),
      .tx_ready   (tx_ready[link])
    );
  end

  // Register ring
  logic        request_toggle;
  logic        request_write;
  logic [8:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_data;

  ring_node u_ring_node (
    .clk                (ring_clock),
    .rst_n              (ring_reset_n),
    .handshake_rst_n    (ring_handshake_reset_n),
    .in_data            (ring_in_data),
    .in_valid           (ring_in_valid),
    .out_data           (ring_out_data),
    .out_valid          (ring_out_valid),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data)
  );

  reg_block u_reg_block (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .handshake_rst_n    (core_ring_reset_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data),
    .expected           (expected_sources),
    .timeout            (head_timeout),
    .port_priority      (port_priority),
    .head_valid         (head_valid),
    .head_event         (head_event),
    .absent             (absent_sources),
    .free_count         (free_pages),
    .port_count         (port_count),
    .dispatched_pulse   (dispatched_pulse),
    .timeout_pulse      (timeout_pulse),
    .link_event_pulse   (link_event_pulse),
    .scan_enable        (scan_enable)
  );

endmodule
