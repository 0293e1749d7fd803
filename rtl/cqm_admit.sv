// Enqueue admission

module cqm_admit
  import cqm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rst_next_n,
  input  logic                                scan_en,

  input  logic                                enq_valid,
  output logic                                enq_ready,
  input  logic [ENQ_W-1:0]                    enq_desc,

  output logic                                free_valid,
  output logic [31:0]                         free_data,

  input  logic [2:0]                          cfg_alpha,
  input  logic [NUM_PORTS-1:0]                cfg_enable,

  input  logic [NUM_PORTS-1:0][SHIFT_W-1:0]   s_eff,
  input  logic [NUM_PORTS-1:0][LAUNCH_W-1:0]  slot_start,
  input  logic [NUM_PORTS-1:0]                slot_closed,

  input  logic                                alloc_valid,
  input  logic [INDEX_W-1:0]                  alloc_index,
  output logic                                alloc_take,
  input  logic [COUNT_W-1:0]                  free_count,

  input  logic                                occ_dec_valid,
  input  logic [PORT_W-1:0]                   occ_dec_port,

  input  logic                                e1_stall,
  output logic                                e1_valid,
  output logic [PORT_W-1:0]                   e1_port,
  output logic                                e1_class,
  output logic [SLOT_W-1:0]                   e1_slot,
  output logic [SLOT_W:0]                     e1_slot7,
  output logic [1:0]                          e1_bank,
  output logic [7:0]                          e1_row,
  output logic                                e1_admit,
  output logic                                e1_take_head,
  output logic [PORT_W+SLOT_W-1:0]            e1_head_word,
  output logic [PORT_W+SLOT_W-1:0]            e1_redo_word,

  output logic                                dwr_valid,
  output logic [INDEX_W-1:0]                  dwr_index,
  output logic [DESC_W-1:0]                   dwr_data,
  output logic [3:0]                          dwr_bank_busy,

  output logic [NUM_PORTS-1:0][COUNT_W-1:0]   occ,
  output logic [31:0]                         cnt_refuse_threshold,
  output logic [31:0]                         cnt_refuse_late,
  output logic [31:0]                         cnt_refuse_horizon,
  output logic [31:0]                         cnt_refuse_disabled
);

  // Slot start times are aligned to at least 2^SHIFT_MIN, so the compares skip the low bits.
  localparam int CMP_W = LAUNCH_W - SHIFT_MIN;

  // Slot number with epoch
  function automatic logic [SLOT_W:0] slot_of(input logic [LAUNCH_W-1:0] launch, input logic [SHIFT_W-1:0] shift);
    return (SLOT_W+1)'(launch >> shift);
  endfunction

  // Launch time with the bits below the slot cleared
  function automatic logic [CMP_W-1:0] base_of(input logic [LAUNCH_W-1:0] launch, input logic [SHIFT_W-1:0] shift);
    logic [LAUNCH_W-1:0] mask;
    mask = {LAUNCH_W{1'b1}} << shift;
    return CMP_W'((launch & mask) >> SHIFT_MIN);
  endfunction

  // Launch time less the 64-slot horizon
  function automatic logic [CMP_W-1:0] horizon_of(input logic [LAUNCH_W-1:0] launch, input logic [SHIFT_W-1:0] shift);
    logic [LAUNCH_W-1:0] span;
    span = LAUNCH_W'(NUM_SLOTS) << shift;
    return CMP_W'((launch - span) >> SHIFT_MIN);
  endfunction

  // Input skid buffer
  logic              head_valid;
  logic [ENQ_W-1:0]  head_desc;
  logic              spare_valid;
  logic [ENQ_W-1:0]  spare_desc;
  logic              ready_q;
  logic              push;
  logic              head_pop;
  logic              head_free;
  logic              head_valid_next;
  logic              spare_valid_next;

  assign enq_ready = ready_q;
  assign push      = enq_valid & ready_q;
  assign head_free = ~head_valid | head_pop;

  always_comb begin
    head_valid_next  = head_valid;
    spare_valid_next = spare_valid;
    if (head_free) begin
      head_valid_next  = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else begin
      spare_valid_next = spare_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready_q     <= ~(head_valid_next & spare_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (spare_valid) begin
        head_desc <= spare_desc;
      end else if (push) begin
        head_desc <= enq_desc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && (spare_valid ? head_free : !head_free)) begin
      spare_desc <= enq_desc;
    end
  end

  // Unit clock. The skid registers above run on clk, because they load from the pins.
  logic unit_clk;
  logic unit_wake;
  logic reset_open;
  logic reset_tail;

  // E0 fields of the head frame
  logic [PORT_W-1:0]     head_port;
  logic [NUM_PORTS-1:0]  head_hot;
  logic [LAUNCH_W-1:0]   head_launch;
  logic [SHIFT_W-1:0]    head_shift;
  logic [SLOT_W:0]       head_slot7;
  logic [CMP_W-1:0]      head_base;
  logic [CMP_W-1:0]      head_horizon;
  logic [1:0]            head_bank;
  logic [7:0]            head_row;

  assign head_port    = head_desc[ENQ_PORT_LSB +: PORT_W];
  assign head_launch  = head_desc[ENQ_LAUNCH_LSB +: LAUNCH_W];
  assign head_hot     = NUM_PORTS'(1) << head_port;
  assign head_shift   = s_eff[head_port];
  assign head_slot7   = slot_of(head_launch, head_shift);
  assign head_base    = base_of(head_launch, head_shift);
  assign head_horizon = horizon_of(head_launch, head_shift);
  assign head_bank    = calendar_bank(head_port, head_slot7[SLOT_W-1:0]);
  assign head_row     = calendar_row(head_port, head_slot7[SLOT_W-1:0]);

  // E1 registers
  logic                  e1_valid_q;
  logic [ENQ_W-1:0]      e1_desc;
  logic [NUM_PORTS-1:0]  e1_hot;
  logic [SHIFT_W-1:0]    e1_shift;
  logic [SLOT_W:0]       e1_slot7_q;
  logic [1:0]            e1_bank_q;
  logic [7:0]            e1_row_q;
  logic [CMP_W-1:0]      e1_base;
  logic [CMP_W-1:0]      e1_horizon;
  logic [COUNT_W-1:0]    e1_occ;
  logic [LAUNCH_W-1:0]   e1_launch;

  assign e1_port   = e1_desc[ENQ_PORT_LSB +: PORT_W];
  assign e1_launch = e1_desc[ENQ_LAUNCH_LSB +: LAUNCH_W];

  // Select the E1 port's gate state
  logic [LAUNCH_W-1:0]   start_sel;
  logic [SHIFT_W-1:0]    shift_now;
  logic                  closed_sel;
  logic                  enable_sel;

  always_comb begin
    start_sel  = '0;
    shift_now  = '0;
    closed_sel = 1'b0;
    enable_sel = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (e1_hot[p]) begin
        start_sel  = start_sel | slot_start[p];
        shift_now  = shift_now | s_eff[p];
        closed_sel = closed_sel | slot_closed[p];
        enable_sel = enable_sel | cfg_enable[p];
      end
    end
  end

  // Recompute the E1 fields when the port's slot shift moves under a waiting frame
  logic [SLOT_W:0]       redo_slot7;
  logic [1:0]            redo_bank;
  logic [7:0]            redo_row;
  logic [CMP_W-1:0]      redo_base;
  logic [CMP_W-1:0]      redo_horizon;
  logic                  shift_stale;

  assign redo_slot7   = slot_of(e1_launch, shift_now);
  assign redo_bank    = calendar_bank(e1_port, redo_slot7[SLOT_W-1:0]);
  assign redo_row     = calendar_row(e1_port, redo_slot7[SLOT_W-1:0]);
  assign redo_base    = base_of(e1_launch, shift_now);
  assign redo_horizon = horizon_of(e1_launch, shift_now);
  assign shift_stale  = shift_now != e1_shift;

  // Slot window against the live slot start
  logic [CMP_W-1:0]  start_hi;
  logic [CMP_W-1:0]  ahead;
  logic [CMP_W-1:0]  beyond_span;
  logic              behind;
  logic              in_next_slot;
  logic              past_horizon;
  logic              late;
  logic              beyond;
  logic              rules_pass;

  assign start_hi     = start_sel[LAUNCH_W-1:SHIFT_MIN];
  assign ahead        = e1_launch[LAUNCH_W-1:SHIFT_MIN] - start_hi;
  assign beyond_span  = e1_horizon - start_hi;
  assign behind       = ahead[CMP_W-1];
  assign in_next_slot = e1_base == start_hi;
  assign past_horizon = ~beyond_span[CMP_W-1];
  assign late         = behind | (in_next_slot & closed_sel);
  assign beyond       = ~behind & past_horizon;
  assign rules_pass   = enable_sel & ~late & ~beyond;

  // Dynamic threshold: alpha times the free count, alpha = 2^k
  // (Choudhury and Hahne, as summarized in Performance improvement of dynamic buffered ATM switch, section 1)
  logic [COUNT_W+2:0]  threshold;
  logic                below_threshold;

  always_comb begin
    case (cfg_alpha)
      3'd1:    threshold = {2'b0, free_count, 1'b0};
      3'd2:    threshold = {1'b0, free_count, 2'b0};
      3'd3:    threshold = {free_count, 3'b0};
      3'd4:    threshold = {7'b0, free_count[COUNT_W-1:4]};
      3'd5:    threshold = {6'b0, free_count[COUNT_W-1:3]};
      3'd6:    threshold = {5'b0, free_count[COUNT_W-1:2]};
      3'd7:    threshold = {4'b0, free_count[COUNT_W-1:1]};
      default: threshold = {3'b0, free_count};
    endcase
  end

  assign below_threshold = {3'b0, e1_occ} < threshold;

  // Decision
  logic        free_empty;
  logic        decide;
  logic        admit_ok;
  logic        admit;
  logic        refuse;
  logic        e1_load;
  logic [2:0]  reason;

  assign free_empty = free_count == '0;
  assign decide     = e1_valid_q & ~e1_stall & ~shift_stale & (alloc_valid | free_empty);
  assign admit_ok   = rules_pass & below_threshold;
  assign admit      = decide & admit_ok;
  assign refuse     = decide & ~admit_ok;
  assign e1_load    = ~e1_valid_q | decide;
  assign head_pop   = head_valid & e1_load;

  always_comb begin
    if (!enable_sel) begin
      reason = REASON_DISABLED;
    end else if (late) begin
      reason = REASON_LATE;
    end else if (beyond) begin
      reason = REASON_HORIZON;
    end else begin
      reason = REASON_THRESHOLD;
    end
  end

  // Occupancy update terms
  logic [NUM_PORTS-1:0]               dec_hit;
  logic [NUM_PORTS-1:0][COUNT_W-1:0]  occ_keep;
  logic [NUM_PORTS-1:0][COUNT_W-1:0]  occ_plus;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      dec_hit[p]  = occ_dec_valid & (occ_dec_port == PORT_W'(p));
      occ_keep[p] = occ[p] - COUNT_W'(dec_hit[p]);
      occ_plus[p] = occ[p] + COUNT_W'(!dec_hit[p]);
    end
  end

  // Occupancy of the next E1 frame, selected a cycle ahead so that the loop starts at a flop
  logic [COUNT_W-1:0]  occ_head;
  logic                dec_head;
  logic                dec_e1;
  logic                same_port;
  logic [COUNT_W-1:0]  head_occ_keep;
  logic [COUNT_W-1:0]  head_occ_plus;
  logic [COUNT_W-1:0]  e1_occ_keep;
  logic [COUNT_W-1:0]  e1_occ_next;

  always_comb begin
    occ_head = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (head_hot[p]) begin
        occ_head = occ_head | occ[p];
      end
    end
  end

  assign dec_head      = occ_dec_valid & (occ_dec_port == head_port);
  assign dec_e1        = occ_dec_valid & (occ_dec_port == e1_port);
  assign same_port     = e1_valid_q & (e1_port == head_port);
  assign head_occ_keep = occ_head - COUNT_W'(dec_head);
  assign head_occ_plus = occ_head + COUNT_W'(!dec_head);
  assign e1_occ_keep   = e1_occ - COUNT_W'(dec_e1);

  always_comb begin
    if (!e1_load) begin
      e1_occ_next = e1_occ_keep;
    end else if (admit && same_port) begin
      e1_occ_next = head_occ_plus;
    end else begin
      e1_occ_next = head_occ_keep;
    end
  end

  // Advance E1
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      e1_valid_q <= 1'b0;
    end else if (e1_load) begin
      e1_valid_q <= head_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      e1_desc    <= '0;
      e1_hot     <= '0;
      e1_shift   <= '0;
      e1_slot7_q <= '0;
      e1_bank_q  <= '0;
      e1_row_q   <= '0;
      e1_base    <= '0;
      e1_horizon <= '0;
      e1_occ     <= '0;
    end else begin
      e1_occ <= e1_occ_next;
      if (e1_load) begin
        if (head_valid) begin
          e1_desc    <= head_desc;
          e1_hot     <= head_hot;
          e1_shift   <= head_shift;
          e1_slot7_q <= head_slot7;
          e1_bank_q  <= head_bank;
          e1_row_q   <= head_row;
          e1_base    <= head_base;
          e1_horizon <= head_horizon;
        end
      end else begin
        e1_shift   <= shift_now;
        e1_slot7_q <= redo_slot7;
        e1_bank_q  <= redo_bank;
        e1_row_q   <= redo_row;
        e1_base    <= redo_base;
        e1_horizon <= redo_horizon;
      end
    end
  end

  // Occupancy
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      occ <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (admit && e1_hot[p]) begin
          occ[p] <= occ_plus[p];
        end else begin
          occ[p] <= occ_keep[p];
        end
      end
    end
  end

  // Calendar word of the frame that E1 holds next, either case, for the link
  // unit's look-up of its live bit
  assign e1_take_head = e1_load & head_valid;
  assign e1_head_word = {head_port, head_slot7[SLOT_W-1:0]};
  assign e1_redo_word = {e1_port, redo_slot7[SLOT_W-1:0]};

  // E1 view for the list update
  assign e1_valid = e1_valid_q;
  assign e1_class = e1_desc[ENQ_PRE_BIT];
  assign e1_slot7 = e1_slot7_q;
  assign e1_slot  = e1_slot7_q[SLOT_W-1:0];
  assign e1_bank  = e1_bank_q;
  assign e1_row   = e1_row_q;
  assign e1_admit = admit;

  // Descriptor write and index take
  assign alloc_take = admit;
  assign dwr_valid  = admit;
  assign dwr_index  = alloc_index;
  assign dwr_data   = {e1_desc[ENQ_HANDLE_LSB +: 20],
                       e1_desc[ENQ_LEN_LSB +: 14],
                       e1_desc[ENQ_TC_LSB +: 3],
                       e1_launch[DS_LAUNCH_W-1:0]};

  // Only an admitted frame writes its bank. A refused frame leaves the bank
  // to the fetch engine, which would otherwise wait for as long as refused
  // frames follow one another through E1 with the same free index.
  always_comb begin
    dwr_bank_busy = '0;
    if (admit) begin
      dwr_bank_busy[alloc_index[1:0]] = 1'b1;
    end
  end

  // Refused buffers
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_data  <= '0;
    end else begin
      free_valid <= refuse;
      if (refuse) begin
        free_data <= {reason, e1_port, 5'b0, e1_desc[ENQ_HANDLE_LSB +: 20]};
      end
    end
  end

  // Refusal counters, one cycle behind free_valid
  logic [2:0] free_reason;

  assign free_reason = free_data[31:29];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      cnt_refuse_threshold <= '0;
      cnt_refuse_late      <= '0;
      cnt_refuse_horizon   <= '0;
      cnt_refuse_disabled  <= '0;
    end else if (free_valid) begin
      if (free_reason == REASON_THRESHOLD && !(&cnt_refuse_threshold)) begin
        cnt_refuse_threshold <= cnt_refuse_threshold + 32'd1;
      end
      if (free_reason == REASON_LATE && !(&cnt_refuse_late)) begin
        cnt_refuse_late <= cnt_refuse_late + 32'd1;
      end
      if (free_reason == REASON_HORIZON && !(&cnt_refuse_horizon)) begin
        cnt_refuse_horizon <= cnt_refuse_horizon + 32'd1;
      end
      if (free_reason == REASON_DISABLED && !(&cnt_refuse_disabled)) begin
        cnt_refuse_disabled <= cnt_refuse_disabled + 32'd1;
      end
    end
  end

  // Open the unit's clock gate for a frame in the skid or E1, a refusal
  // leaving, and a completion lowering an occupancy
  // Copy the reset beside the gate from the reset's own input, so that the
  // enable does not wait for the reset's buffer tree
  always_ff @(posedge clk) begin
    reset_open <= !rst_next_n;
    reset_tail <= reset_open;
  end

  assign unit_wake = reset_open || reset_tail || head_valid || e1_valid_q || free_valid || occ_dec_valid;

  cqm_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_wake),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // Invariants
  function automatic logic [COUNT_W+3:0] occupancy_total(input logic [NUM_PORTS-1:0][COUNT_W-1:0] counts);
    occupancy_total = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      occupancy_total = occupancy_total + (COUNT_W+4)'(counts[p]);
    end
  endfunction

  a_no_decision_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    (e1_stall || shift_stale) |-> !(admit || refuse));

  a_admit_has_index: assert property (@(posedge clk) disable iff (!rst_n)
    admit |-> alloc_valid);

  a_occ_not_negative: assert property (@(posedge clk) disable iff (!rst_n)
    occ_dec_valid |-> occ[occ_dec_port] != '0);

  a_occ_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    occupancy_total(occ) <= (COUNT_W+4)'(NUM_DESC));

  a_occ_matches_free: assert property (@(posedge clk) disable iff (!rst_n)
    occupancy_total(occ) + (COUNT_W+4)'(free_count) == (COUNT_W+4)'(NUM_DESC));

  a_e1_occ_selected: assert property (@(posedge clk) disable iff (!rst_n)
    e1_valid_q |-> e1_occ == occ[e1_port]);

  a_skid_order: assert property (@(posedge clk) disable iff (!rst_n)
    spare_valid |-> head_valid);

  a_e1_hot: assert property (@(posedge clk) disable iff (!rst_n)
    e1_valid_q |-> e1_hot == (NUM_PORTS'(1) << e1_port));

endmodule
