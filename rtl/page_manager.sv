// Packet buffer page manager

module page_manager
  import evb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES-1:0]           alloc_req,
  input  logic [LANES-1:0]           alloc_has_current,
  input  logic [LANES*PAGE_BITS-1:0] alloc_current,
  output logic [LANES-1:0]           alloc_grant,
  output logic [PAGE_BITS-1:0]       alloc_page,
  input  logic [LANES-1:0]           release_req,
  input  logic [LANES*PAGE_BITS-1:0] release_page,
  input  logic [LANES*5-1:0]         release_extra,
  input  logic [LINKS*PAGE_BITS-1:0] link_page,
  output logic [LINKS*PAGE_BITS-1:0] link_next,
  output logic [PAGE_BITS:0]         free_count
);

  // Lowest set bit of a request vector
  function automatic logic [LANES-1:0] first_one(input logic [LANES-1:0] request);
    logic [LANES-1:0] result;
    for (int i = 0; i < LANES; i++) begin
      result[i] = request[i] & ~|(request & ((LANES'(1) << i) - LANES'(1)));
    end
    return result;
  endfunction

  // Next request after the last winner
  function automatic logic [LANES-1:0] round_robin(input logic [LANES-1:0] request, input logic [2:0] last);
    logic [LANES-1:0] upper;
    upper = request & ~((LANES'(2) << last) - LANES'(1));
    return (|upper) ? first_one(upper) : first_one(request);
  endfunction

  // Index of a one-hot vector
  function automatic logic [2:0] encode(input logic [LANES-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < LANES; i++) begin
      index = index | ({3{one_hot[i]}} & 3'(i));
    end
    return index;
  endfunction

  // Page links
  // The free pages form one chain in the same table, from free_head to free_tail, so the free list needs no
  // storage of its own.
  logic [PAGE_BITS-1:0] next_page [PAGES];
  logic [PAGE_BITS-1:0] free_head;
  logic [PAGE_BITS-1:0] free_tail;
  logic [PAGE_BITS-1:0] head_next;

  // Pick one allocation a cycle
  logic [2:0]           alloc_last;
  logic [LANES-1:0]     alloc_pick;
  logic                 alloc_take;
  logic                 link_write;
  logic [PAGE_BITS-1:0] link_from;

  // Skip a port in the cycle its grant is out, because its request is still up then.
  assign alloc_pick = round_robin(alloc_req & ~alloc_grant, alloc_last) & {LANES{free_count != '0}};
  assign alloc_take = |alloc_pick;

  always_comb begin
    link_write = |(alloc_pick & alloc_has_current);
    link_from = '0;
    for (int k = 0; k < LANES; k++) begin
      link_from = link_from | ({PAGE_BITS{alloc_pick[k]}} & alloc_current[PAGE_BITS*k +: PAGE_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_grant <= '0;
      alloc_page <= '0;
      alloc_last <= 3'(LANES - 1);
    end else begin
      alloc_grant <= alloc_pick;
      if (alloc_take) begin
        alloc_page <= free_head;
        alloc_last <= encode(alloc_pick);
      end
    end
  end

  // Pick one port to release a page every other cycle
  // The pick is registered and acted on in the next cycle, which keeps the round-robin choice out of the cycle
  // that reads the link table. Pages are used at about one in 20 cycles at full load, so half rate is ample.
  logic [LANES-1:0]     started;
  logic [LANES-1:0]     at_target;
  logic [4:0]           extra [LANES];
  logic [PAGE_BITS-1:0] oldest [LANES];
  logic [PAGE_BITS-1:0] target [LANES];
  logic [LANES-1:0]     work;
  logic [2:0]           walk_last;
  logic [LANES-1:0]     walk_choice;
  logic [LANES-1:0]     walk_chosen;
  logic [LANES-1:0]     walk_pick;
  logic                 walk_take;
  logic [PAGE_BITS-1:0] walk_page;
  logic [PAGE_BITS-1:0] walk_next;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      work[k] = started[k] & (~at_target[k] | (extra[k] != '0));
    end
  end

  assign walk_choice = (walk_chosen != '0) ? '0 : round_robin(work, walk_last);
  assign walk_pick = walk_chosen & work;
  assign walk_take = |walk_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
      walk_last <= 3'(LANES - 1);
      walk_chosen <= '0;
    end else begin
      started <= started | alloc_pick;
      walk_chosen <= walk_choice;
      if (walk_choice != '0) begin
        walk_last <= encode(walk_choice);
      end
    end
  end

  // Register the chosen port's oldest page with the choice
  // A port's oldest page moves only in a cycle that acts on a pick, and the choice is made only in the other
  // cycles, so the page is still current when the pick is acted on. The link read then starts from a register.
  logic [PAGE_BITS-1:0] choice_page;

  always_comb begin
    choice_page = '0;
    for (int k = 0; k < LANES; k++) begin
      choice_page = choice_page | ({PAGE_BITS{walk_choice[k]}} & oldest[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_choice != '0) begin
      walk_page <= choice_page;
    end
  end

  // Track each port's oldest page and release point
  for (genvar k = 0; k < LANES; k++) begin : g_port
    logic [PAGE_BITS-1:0] oldest_next;
    logic [PAGE_BITS-1:0] request_page;

    assign oldest_next = walk_pick[k] ? walk_next : oldest[k];
    assign request_page = release_page[PAGE_BITS*k +: PAGE_BITS];

    // Compare both candidates for the oldest page, so that the pick only selects a result
    logic walk_reaches_request;
    logic oldest_is_request;
    logic walk_reaches_target;

    assign walk_reaches_request = (walk_next == request_page);
    assign oldest_is_request = (oldest[k] == request_page);
    assign walk_reaches_target = (walk_next == target[k]);

    // Start the chain at the first page after reset
    // A newer release request replaces the target. Once the target is reached, extra pages are freed by moving
    // the target along with the oldest page.
    always_ff @(posedge clk) begin
      if (alloc_pick[k] && !started[k]) begin
        oldest[k] <= free_head;
        target[k] <= free_head;
        extra[k] <= '0;
        at_target[k] <= 1'b1;
      end else begin
        oldest[k] <= oldest_next;
        if (release_req[k]) begin
          target[k] <= request_page;
          extra[k] <= release_extra[5*k +: 5];
          at_target[k] <= walk_pick[k] ? walk_reaches_request : oldest_is_request;
        end else if (walk_pick[k] && at_target[k]) begin
          target[k] <= walk_next;
          extra[k] <= extra[k] - 5'd1;
        end else if (walk_pick[k]) begin
          at_target[k] <= walk_reaches_target;
        end
      end
    end
  end

  // Update the free chain
  // When the chain runs empty its tail is a page in use, so a freed page then restarts the chain instead of
  // being linked behind that tail.
  logic chain_empty;

  assign chain_empty = (free_count == '0) | ((free_count == (PAGE_BITS+1)'(1)) & alloc_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head <= '0;
      free_tail <= PAGE_BITS'(PAGES - 1);
      free_count <= (PAGE_BITS+1)'(PAGES);
    end else begin
      free_count <= free_count + (PAGE_BITS+1)'(walk_take) - (PAGE_BITS+1)'(alloc_take);

      if (walk_take && chain_empty) begin
        free_head <= walk_page;
      end else if (alloc_take) begin
        free_head <= head_next;
      end

      if (walk_take) begin
        free_tail <= walk_page;
      end
    end
  end

  // Write the links
  // A page in use is never on the free chain, so the two writes never meet on one entry.
  for (genvar i = 0; i < PAGES; i++) begin : g_link
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_page[i] <= PAGE_BITS'(i + 1);
      end else if (link_write && link_from == PAGE_BITS'(i)) begin
        next_page[i] <= free_head;
      end else if (walk_take && !chain_empty && free_tail == PAGE_BITS'(i)) begin
        next_page[i] <= walk_page;
      end
    end
  end

  // Read the links
  logic [PAGE_BITS-1:0] link_address [LINKS];
  logic [PAGE_BITS-1:0] link_word [LINKS];

  always_comb begin
    walk_next = '0;
    head_next = '0;
    for (int i = 0; i < PAGES; i++) begin
      walk_next = walk_next | ({PAGE_BITS{walk_page == PAGE_BITS'(i)}} & next_page[i]);
      head_next = head_next | ({PAGE_BITS{free_head == PAGE_BITS'(i)}} & next_page[i]);
    end
  end

  always_comb begin
    for (int a = 0; a < LINKS; a++) begin
      link_address[a] = link_page[PAGE_BITS*a +: PAGE_BITS];
      link_word[a] = '0;
      for (int i = 0; i < PAGES; i++) begin
        link_word[a] = link_word[a] | ({PAGE_BITS{link_address[a] == PAGE_BITS'(i)}} & next_page[i]);
      end
      link_next[PAGE_BITS*a +: PAGE_BITS] = link_word[a];
    end
  end

  // Check the free list and the release walk
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(walk_take && free_count == (PAGE_BITS+1)'(PAGES)))
        else $error("page_manager: page %0d freed with every page free", walk_page);
      for (int k = 0; k < LANES; k++) begin
        assert (!(walk_pick[k] && walk_page != oldest[k]))
          else $error("page_manager: port %0d walk page %0d is not its oldest page %0d", k, walk_page, oldest[k]);
        assert (!(alloc_pick[k] && started[k] && !alloc_has_current[k]))
          else $error("page_manager: port %0d allocated without a current page", k);
        assert (!(walk_pick[k] && alloc_has_current[k] && oldest[k] == alloc_current[PAGE_BITS*k +: PAGE_BITS]))
          else $error("page_manager: port %0d current page %0d freed", k, oldest[k]);
      end
    end
  end

endmodule
