// Descriptor free list

module cqm_alloc
  import cqm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_next_n,
  input  logic                scan_en,
  input  logic                e1_valid,

  output logic                alloc_valid,
  output logic [INDEX_W-1:0]  alloc_index,
  input  logic                alloc_take,
  output logic [COUNT_W-1:0]  free_count,

  input  logic                free_valid,
  input  logic [INDEX_W-1:0]  free_index
);

  localparam int NUM_BANKS   = 4;
  localparam int BANK_W      = 2;
  localparam int ROWS        = NUM_DESC / NUM_BANKS;
  localparam int ROW_W       = INDEX_W - BANK_W;
  localparam int GROUPS      = 16;
  localparam int GROUP_W     = ROWS / GROUPS;
  localparam int QUEUE_DEPTH = 4;

  // Lowest set bit as a one-hot vector
  function automatic logic [GROUPS-1:0] lowest_hot(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] hot;
    logic              seen;
    hot  = '0;
    seen = 1'b0;
    for (int i = 0; i < GROUPS; i++) begin
      hot[i] = bits[i] & ~seen;
      seen   = seen | bits[i];
    end
    return hot;
  endfunction

  // Binary position of a one-hot vector
  function automatic logic [3:0] encode(input logic [GROUPS-1:0] hot);
    logic [3:0] position;
    position = '0;
    for (int i = 0; i < GROUPS; i++) begin
      if (hot[i]) begin
        position = position | 4'(i);
      end
    end
    return position;
  endfunction

  // Unit clock
  logic               unit_clk;
  logic               unit_wake;
  logic               reset_open;
  logic               reset_tail;

  // Register returned indices
  logic               freed_valid;
  logic [INDEX_W-1:0] freed_index;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= free_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (free_valid) begin
      freed_index <= free_index;
    end
  end

  // Per-bank bitmap, search pipeline and ready queue
  logic [NUM_BANKS-1:0][ROWS-1:0]                     bitmap;
  logic [NUM_BANKS-1:0][QUEUE_DEPTH-1:0][ROW_W-1:0]   queue_row;
  logic [NUM_BANKS-1:0][1:0]                          queue_rd;
  logic [NUM_BANKS-1:0][2:0]                          queue_count;
  logic [NUM_BANKS-1:0]                               queue_pop;
  logic [NUM_BANKS-1:0]                               search_valid;
  logic [NUM_BANKS-1:0]                               queue_room;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank

    // Pick the lowest group that holds a free row
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_pick;
    logic              launch;
    logic [GROUPS-1:0] search_group;
    logic [3:0]        search_group_id;

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] = |bitmap[b][g*GROUP_W +: GROUP_W];
      end
    end

    assign group_pick = lowest_hot(group_any);
    assign launch     = (|group_any) & ({1'b0, queue_count[b]} + {3'b0, search_valid[b]} < 4'(QUEUE_DEPTH));
    assign queue_room[b] = {1'b0, queue_count[b]} + {3'b0, search_valid[b]} < 4'(QUEUE_DEPTH);

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        search_valid[b] <= 1'b0;
      end else begin
        search_valid[b] <= launch;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (launch) begin
        search_group    <= group_pick;
        search_group_id <= encode(group_pick);
      end
    end

    // Take the lowest free row of the chosen group and clear it at once, so it is never found twice
    logic [GROUP_W-1:0] group_bits;
    logic [GROUP_W-1:0] row_pick;
    logic               found;
    logic [ROW_W-1:0]   found_row;
    logic [ROWS-1:0]    clear_hot;
    logic [ROWS-1:0]    set_hot;
    logic               freed_here;
    logic [GROUPS-1:0]  group_enable;

    always_comb begin
      group_bits = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (search_group[g]) begin
          group_bits = group_bits | bitmap[b][g*GROUP_W +: GROUP_W];
        end
      end
    end

    assign row_pick  = lowest_hot(group_bits);
    assign found     = search_valid[b] & (|group_bits);
    assign found_row = {search_group_id, encode(row_pick)};

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        clear_hot[g*GROUP_W +: GROUP_W] = (search_valid[b] && search_group[g]) ? row_pick : '0;
      end
    end

    assign freed_here = freed_valid && freed_index[BANK_W-1:0] == BANK_W'(b);

    always_comb begin
      set_hot = '0;
      if (freed_here) begin
        set_hot[freed_index[INDEX_W-1:BANK_W]] = 1'b1;
      end
    end

    // Bitmap in 16-bit groups, each enabled only while it is searched or takes a returned row
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_enable[g] = (search_valid[b] && search_group[g])
                       || (freed_here && freed_index[INDEX_W-1 -: 4] == 4'(g));
      end
    end

    always_ff @(posedge unit_clk) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!rst_n) begin
          bitmap[b][g*GROUP_W +: GROUP_W] <= '1;
        end else if (group_enable[g]) begin
          bitmap[b][g*GROUP_W +: GROUP_W] <= (bitmap[b][g*GROUP_W +: GROUP_W] & ~clear_hot[g*GROUP_W +: GROUP_W])
                                           | set_hot[g*GROUP_W +: GROUP_W];
        end
      end
    end

    // Ready queue of rows
    logic [1:0] queue_wr;

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        queue_rd[b]    <= '0;
        queue_wr       <= '0;
        queue_count[b] <= '0;
      end else begin
        if (found) begin
          queue_wr <= queue_wr + 2'd1;
        end
        if (queue_pop[b]) begin
          queue_rd[b] <= queue_rd[b] + 2'd1;
        end
        queue_count[b] <= queue_count[b] + 3'(found) - 3'(queue_pop[b]);
      end
    end

    always_ff @(posedge unit_clk) begin
      if (found) begin
        queue_row[b][queue_wr] <= found_row;
      end
    end

    a_queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      queue_count[b] <= 3'(QUEUE_DEPTH));

    a_free_not_in_bitmap: assert property (@(posedge clk) disable iff (!rst_n)
      (freed_valid && freed_index[BANK_W-1:0] == BANK_W'(b)) |-> !bitmap[b][freed_index[INDEX_W-1:BANK_W]]);

  end

  // Round robin over banks with a ready row
  logic [BANK_W-1:0]    rr_next;
  logic [BANK_W-1:0]    pick_bank;
  logic                 pick_valid;
  logic [ROW_W-1:0]     pick_row;
  logic                 reload;

  always_comb begin
    pick_bank  = rr_next;
    pick_valid = 1'b0;
    for (int i = NUM_BANKS - 1; i >= 0; i--) begin
      if (queue_count[rr_next + BANK_W'(i)] != '0) begin
        pick_bank  = rr_next + BANK_W'(i);
        pick_valid = 1'b1;
      end
    end
  end

  assign pick_row = queue_row[pick_bank][queue_rd[pick_bank]];
  assign reload   = alloc_take | ~alloc_valid;

  always_comb begin
    queue_pop = '0;
    if (reload && pick_valid) begin
      queue_pop[pick_bank] = 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_index <= '0;
      rr_next     <= '0;
    end else if (reload) begin
      alloc_valid <= pick_valid;
      if (pick_valid) begin
        alloc_index <= {pick_row, pick_bank};
        rr_next     <= pick_bank + BANK_W'(1);
      end
    end
  end

  // Free count, both candidates ahead of the take
  logic [COUNT_W-1:0] count_keep;
  logic [COUNT_W-1:0] count_take;

  assign count_keep = free_count + COUNT_W'(free_valid);
  assign count_take = free_count - COUNT_W'(!free_valid);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      free_count <= COUNT_W'(NUM_DESC);
    end else if (alloc_take) begin
      free_count <= count_take;
    end else begin
      free_count <= count_keep;
    end
  end

  // Open the unit's clock gate while an index returns or is taken, a search
  // runs, a ready queue has room, or the allocator holds no index and a queue
  // has one. Room in a queue stands in for a search that can start, which
  // would put the bitmap's reduction on the enable.
  // Copy the reset beside the gate from the reset's own input, so that the
  // enable does not wait for the reset's buffer tree
  always_ff @(posedge clk) begin
    reset_open <= !rst_next_n;
    reset_tail <= reset_open;
  end

  assign unit_wake = reset_open || reset_tail || free_valid || freed_valid || e1_valid
                  || search_valid != '0 || queue_room != '0 || (!alloc_valid && pick_valid);

  cqm_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_wake),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // Invariants
  function automatic logic [COUNT_W:0] ones(input logic [ROWS-1:0] bits);
    ones = '0;
    for (int i = 0; i < ROWS; i++) begin
      ones = ones + (COUNT_W+1)'(bits[i]);
    end
  endfunction

  function automatic logic [COUNT_W:0] held(input logic [NUM_BANKS-1:0][ROWS-1:0] map, input logic [NUM_BANKS-1:0][2:0] queued, input logic taken, input logic returning);
    held = (COUNT_W+1)'(taken) + (COUNT_W+1)'(returning);
    for (int b = 0; b < NUM_BANKS; b++) begin
      held = held + ones(map[b]) + (COUNT_W+1)'(queued[b]);
    end
  endfunction

  a_free_count_exact: assert property (@(posedge clk) disable iff (!rst_n)
    held(bitmap, queue_count, alloc_valid, freed_valid) == (COUNT_W+1)'(free_count));

  a_free_count_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    free_count <= COUNT_W'(NUM_DESC));

  a_take_valid: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_take |-> alloc_valid);

  a_free_not_taken_now: assert property (@(posedge clk) disable iff (!rst_n)
    (free_valid && alloc_take) |-> free_index != alloc_index);

endmodule
