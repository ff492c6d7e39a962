// Event dispatch and retire scheduler

module out_scheduler
  import evb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [7:0]                 expected,
  input  logic                       head_ready,
  input  logic                       head_by_timeout,
  input  logic [31:0]                head_event,
  input  logic [SLOT_BITS-1:0]       head_slot,
  input  logic [LANES-1:0]           head_arrived,
  input  logic [SLOT_BITS-1:0]       tail_slot,
  input  logic [LANES-1:0]           tail_arrived,
  input  logic                       tail_pending,
  output logic                       dispatch_freeze,
  output logic                       advance_head,
  output logic [LANES-1:0]           mark_absent,
  output logic                       advance_tail,
  output logic                       desc_rd_en,
  output logic [SLOT_BITS-1:0]       desc_rd_slot,
  input  logic [LANES*32-1:0]        desc_rd_data,
  input  logic [LINKS-1:0]           asm_available,
  input  logic [LINKS-1:0]           asm_busy,
  input  logic [LINKS*SLOT_BITS-1:0] asm_slot,
  output logic [LINKS-1:0]           asm_start,
  output logic [31:0]                event_number,
  output logic [SLOT_BITS-1:0]       event_slot,
  output logic [LANES-1:0]           event_present,
  output logic [LANES-1:0]           event_missing,
  output logic [LANES-1:0]           event_error,
  output logic [LANES*FRAG_BITS-1:0] event_fragment,
  output logic                       retire_valid,
  output logic [LANES-1:0]           retire_present,
  output logic [LANES*FRAG_BITS-1:0] retire_fragment,
  output logic                       dispatched_pulse,
  output logic                       timeout_pulse
);

  // Find free assemblers and the holder of the tail
  // An assembler shows busy only from the cycle after its start pulse, so the pulse itself counts as busy here.
  logic [LINKS-1:0] free_assembler;
  logic [LINKS-1:0] holds_tail;

  assign free_assembler = asm_available & ~asm_start;

  always_comb begin
    for (int j = 0; j < LINKS; j++) begin
      holds_tail[j] = (asm_busy[j] & (asm_slot[SLOT_BITS*j +: SLOT_BITS] == tail_slot))
                    | (asm_start[j] & (event_slot == tail_slot));
    end
  end

  // Start a dispatch or a retire
  // One read of the descriptors a cycle, so the two never start together and dispatch goes first.
  logic read_dispatch;
  logic read_retire;
  logic data_dispatch;
  logic data_retire;
  logic dispatch_go;
  logic retire_go;

  assign dispatch_go = head_ready & |free_assembler & ~read_dispatch & ~data_dispatch;
  assign retire_go = ~dispatch_go & tail_pending & ~|holds_tail & ~read_retire & ~data_retire;

  // Freeze the head from the start until the head has advanced
  assign dispatch_freeze = dispatch_go | read_dispatch | data_dispatch;

  // Step the read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_dispatch <= 1'b0;
      read_retire <= 1'b0;
      data_dispatch <= 1'b0;
      data_retire <= 1'b0;
    end else begin
      read_dispatch <= dispatch_go;
      read_retire <= retire_go;
      data_dispatch <= read_dispatch;
      data_retire <= read_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_rd_slot <= '0;
    end else if (dispatch_go || retire_go) begin
      desc_rd_slot <= dispatch_go ? head_slot : tail_slot;
    end
  end

  assign desc_rd_en = read_dispatch | read_retire;

  // Capture the arrived mask in the read cycle
  // Landings up to the end of the first freeze cycle are in it, and later ones are refused as late.
  logic [LANES-1:0] arrived;
  logic             by_timeout;

  always_ff @(posedge clk) begin
    arrived <= read_dispatch ? head_arrived : tail_arrived;
    by_timeout <= head_by_timeout;
  end

  // Decode the descriptors
  logic [LANES-1:0]           present;
  logic [LANES-1:0]           truncated;
  logic [LANES*FRAG_BITS-1:0] fragment;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      present[k] = arrived[k] & ~desc_rd_data[32*k + 10];
      truncated[k] = desc_rd_data[32*k + 9];
      fragment[FRAG_BITS*k +: FRAG_BITS] = desc_rd_data[32*k + 11 +: FRAG_BITS] & {FRAG_BITS{present[k]}};
    end
  end

  // Drive the tracker commands
  assign advance_head = data_dispatch;
  assign advance_tail = data_retire;
  assign mark_absent = {LANES{data_dispatch & by_timeout}} & expected & ~arrived;

  // Register the event and retire fields
  // Dispatch and retire share the mask and fragment registers, because their pulses never meet and each field is
  // valid only with its own pulse.
  logic [LANES-1:0]           present_held;
  logic [LANES*FRAG_BITS-1:0] fragment_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_number <= '0;
      event_slot <= '0;
      event_missing <= '0;
      event_error <= '0;
      present_held <= '0;
      fragment_held <= '0;
    end else begin
      if (data_dispatch) begin
        event_number <= head_event;
        event_slot <= head_slot;
        event_missing <= expected & ~present;
        event_error <= present & truncated;
      end
      if (data_dispatch || data_retire) begin
        present_held <= present;
        fragment_held <= fragment;
      end
    end
  end

  assign event_present = present_held;
  assign event_fragment = fragment_held;
  assign retire_present = present_held;
  assign retire_fragment = fragment_held;

  // Pick the assembler again at hand-over
  // The first free one takes it, A before B. If link resets have taken both away since the start, neither is
  // started, and the event is cut as if its link had reset while sending it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asm_start <= '0;
      retire_valid <= 1'b0;
      dispatched_pulse <= 1'b0;
      timeout_pulse <= 1'b0;
    end else begin
      asm_start[0] <= data_dispatch & free_assembler[0];
      asm_start[1] <= data_dispatch & ~free_assembler[0] & free_assembler[1];
      retire_valid <= data_retire;
      dispatched_pulse <= data_dispatch;
      timeout_pulse <= data_dispatch & by_timeout;
    end
  end

  // Check hand-over and retire order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int j = 0; j < LINKS; j++) begin
        if (data_retire) begin
          assert (!(asm_busy[j] && asm_slot[SLOT_BITS*j +: SLOT_BITS] == tail_slot))
            else $error("out_scheduler: slot %0d retired while assembler %0d holds it", tail_slot, j);
        end
      end
      if (read_dispatch) begin
        assert (desc_rd_slot == head_slot)
          else $error("out_scheduler: head moved before the read of slot %0d", desc_rd_slot);
      end
    end
  end

endmodule
