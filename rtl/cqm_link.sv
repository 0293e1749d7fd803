// Calendar list update

module cqm_link
  import cqm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               rst_next_n,
  input  logic                               scan_en,

  // Admission E1 view
  input  logic                               e1_valid,
  input  logic [PORT_W-1:0]                  e1_port,
  input  logic                               e1_class,
  input  logic [SLOT_W-1:0]                  e1_slot,
  input  logic [SLOT_W:0]                    e1_slot7,
  input  logic [1:0]                         e1_bank,
  input  logic [7:0]                         e1_row,
  input  logic [INDEX_W-1:0]                 e1_index,
  input  logic                               e1_admit,
  input  logic                               e1_take_head,
  input  logic [PORT_W+SLOT_W-1:0]           e1_head_word,
  input  logic [PORT_W+SLOT_W-1:0]           e1_redo_word,
  output logic                               e1_stall,

  // Gate engine
  input  logic [NUM_PORTS-1:0][SLOT_W:0]     n_slot7,
  input  logic [NUM_PORTS-1:0]               stage_req,
  input  logic [NUM_PORTS-1:0]               rel_go,
  output logic [NUM_PORTS-1:0]               stage_valid,
  output logic [NUM_PORTS-1:0]               drain_busy,

  // Release to the transmit selector
  output logic                               rel_valid,
  output logic [PORT_W-1:0]                  rel_port,
  output logic [INDEX_W-1:0]                 rel_exp_head,
  output logic [COUNT_W-1:0]                 rel_exp_count,
  output logic [INDEX_W-1:0]                 rel_pre_head,
  output logic [COUNT_W-1:0]                 rel_pre_count,

  // Next pointer write port
  output logic [1:0]                         np_wen,
  output logic [1:0][6:0]                    np_waddr,
  output logic [63:0]                        np_wdata,
  output logic [63:0]                        np_wmask,

  // Calendar banks
  output logic [3:0]                         cal_req,
  output logic [3:0]                         cal_we,
  output logic [3:0][7:0]                    cal_addr,
  output logic [3:0][63:0]                   cal_wdata,
  input  logic [3:0][63:0]                   cal_rdata,

  // Clock of the calendar wrappers and the next-pointer write port
  output logic                               bank_clk,
  input  logic [3:0]                         cal_busy,
  input  logic [1:0]                         np_write_busy
);

  localparam int WORD_W    = PORT_W + SLOT_W;
  localparam int NUM_WORDS = NUM_PORTS * NUM_SLOTS;
  localparam int HISTORY   = 4;

  typedef struct packed {
    logic [PORT_W-1:0]  port;
    logic               cls;
    logic [SLOT_W:0]    slot7;
    logic [1:0]         bank;
    logic [7:0]         row;
    logic [INDEX_W-1:0] index;
  } op_t;

  typedef struct packed {
    logic [PORT_W-1:0]  port;
    logic [SLOT_W-1:0]  slot;
    logic [1:0]         bank;
  } stage_t;

  // Mark the bits above the lowest set bit, through a prefix OR
  function automatic logic [NUM_PORTS-1:0] above_lowest(input logic [NUM_PORTS-1:0] request);
    logic [NUM_PORTS-1:0] above;
    above = request << 1;
    for (int span = 1; span < NUM_PORTS; span = span * 2) begin
      above = above | (above << span);
    end
    above_lowest = above;
  endfunction

  // Pick the lowest request at or above the round robin mask, else the lowest
  function automatic logic [NUM_PORTS-1:0] rr_pick(input logic [NUM_PORTS-1:0] request,
                                                   input logic [NUM_PORTS-1:0] mask);
    logic [NUM_PORTS-1:0] upper;
    upper = request & mask;
    if (upper != '0) begin
      rr_pick = upper & ~above_lowest(upper);
    end
    else begin
      rr_pick = request & ~above_lowest(request);
    end
  endfunction

  function automatic logic [PORT_W-1:0] encode(input logic [NUM_PORTS-1:0] onehot);
    encode = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (onehot[p]) begin
        encode = encode | PORT_W'(p);
      end
    end
  endfunction

  // Pick the newest copy of a word for the next cycle. A stage load of the
  // word in this cycle empties it and withdraws every older copy.
  function automatic logic [HISTORY:0] newest_copy(input logic [HISTORY-1:0] match,
                                                   input logic               word_live,
                                                   input logic               read_done,
                                                   input logic               cleared);
    newest_copy = '0;
    if (!cleared) begin
      if (match[0]) begin
        newest_copy[0] = 1'b1;
      end
      else if (match[1]) begin
        newest_copy[1] = 1'b1;
      end
      else if (match[2]) begin
        newest_copy[2] = 1'b1;
      end
      else if (match[3]) begin
        newest_copy[3] = 1'b1;
      end
      else if (word_live && read_done) begin
        newest_copy[HISTORY] = 1'b1;
      end
    end
  endfunction

  // Unit clock
  logic                              unit_clk;
  logic                              unit_wake;
  logic                              reset_open;
  logic                              reset_tail;

  // Op pipeline
  logic                              e2_valid;
  logic                              e3_valid;
  logic                              e4_valid;
  logic                              e4_to_cal;
  op_t                               e2_op;
  op_t                               e3_op;
  op_t                               e4_op;
  logic                              e2_read;
  logic                              e3_read;
  logic                              e2_open;
  logic                              e3_open;
  logic                              e4_open;
  logic [HISTORY:0]                  e4_sel;
  logic                              e4_to_stage;
  logic [NUM_PORTS-1:0]              e4_stage_hot;
  logic [3:0]                        e4_bank_hot;

  // Merge history, newest first
  logic [HISTORY-1:0]                hist_valid;
  logic [HISTORY-1:0][WORD_W-1:0]    hist_word;
  logic [HISTORY-1:0][63:0]          hist_data;

  // Write holding registers
  logic [3:0]                        hold_valid;
  logic [3:0]                        hold_fresh;
  logic [3:0][7:0]                   hold_row;
  logic [3:0][63:0]                  hold_data;

  // Word state, the live bitmap in 16-bit words
  localparam int LIVE_WORDS = NUM_WORDS / 16;

  logic [LIVE_WORDS-1:0][15:0]       live_word;
  logic [NUM_WORDS-1:0]              live;
  logic [NUM_PORTS-1:0][63:0]        stage_word;

  // Stage lane
  logic                              pick_valid;
  logic [NUM_PORTS-1:0]              pick_grant;
  logic [NUM_PORTS-1:0]              pick_mask;
  logic [NUM_PORTS-1:0]              stage_pending;
  logic                              sc_valid;
  logic                              sc_urgent;
  stage_t                            sc;
  logic [7:0]                        sc_row;
  logic                              sp2_valid;
  logic                              sp3_valid;
  logic                              sp4_valid;
  stage_t                            sp2;
  stage_t                            sp3;
  logic [PORT_W-1:0]                 sp4_port;
  logic [SLOT_W-1:0]                 sp4_slot;
  logic [HISTORY:0]                  sp4_sel;
  logic                              sp4_hit;
  logic [3:0]                        sp4_bank_hot;

  // Link write
  logic                              np_valid;
  logic [INDEX_W-1:0]                np_tail;
  logic [INDEX_W-1:0]                np_index;

  logic [WORD_W-1:0]                 e1_word;
  logic [WORD_W-1:0]                 e2_word;
  logic [WORD_W-1:0]                 e3_word;
  logic [WORD_W-1:0]                 e4_word;
  logic [WORD_W-1:0]                 sp3_word;
  logic [WORD_W-1:0]                 sp4_word;

  assign e1_word  = {e1_port, e1_slot};
  assign e2_word  = {e2_op.port, e2_op.slot7[SLOT_W-1:0]};
  assign e3_word  = {e3_op.port, e3_op.slot7[SLOT_W-1:0]};
  assign e4_word  = {e4_op.port, e4_op.slot7[SLOT_W-1:0]};
  assign sp3_word = {sp3.port, sp3.slot};
  assign sp4_word = {sp4_port, sp4_slot};

  // Check the E1 word against the ops ahead and the last merge
  logic e1_in_flight;
  logic e1_need_read;
  logic e1_hold_hit;

  assign e1_in_flight = (e2_valid && e2_word == e1_word)
                     || (e3_valid && e3_word == e1_word)
                     || (e4_valid && e4_word == e1_word)
                     || (hist_valid[0] && hist_word[0] == e1_word);
  // An op for the staged slot merges into the staging register and needs no
  // read. The slot cannot be released before the op merges (drain_busy).
  logic e1_staged;

  // A word whose live bit is clear is empty and is not read. The bit is looked
  // up a cycle ahead for both words that E1 can hold next, with this cycle's
  // merge and stage load applied, so that the stall starts at a flop.
  logic e1_live_q;
  logic head_live_next;
  logic redo_live_next;

  function automatic logic live_after(input logic [WORD_W-1:0] word);
    live_after = (live[word] || (e4_to_cal && e4_word == word)) && !(sp4_valid && sp4_word == word);
  endfunction

  assign head_live_next = live_after(e1_head_word);
  assign redo_live_next = live_after(e1_redo_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_live_q <= 1'b0;
    end
    else begin
      e1_live_q <= e1_take_head ? head_live_next : redo_live_next;
    end
  end

  assign e1_staged    = stage_valid[e1_port] && e1_slot7 == n_slot7[e1_port];
  assign e1_need_read = e1_valid && !e1_in_flight && !e1_staged && e1_live_q;
  assign e1_hold_hit  = hold_valid[e1_bank] && hold_row[e1_bank] == e1_row;

  // Arbitrate each bank. A holding register drains before a merge result
  // arrives for its bank and before its word is read again. A copy loaded in
  // the last cycle need not drain, because the merge history still holds it.
  // A stage read yields to E1 for one cycle, then takes priority.
  logic [3:0] incoming;
  logic [3:0] stage_block;
  logic [3:0] stage_ok;
  logic [3:0] stage_read;
  logic [3:0] e1_blocked;
  logic [3:0] e1_bank_read;
  logic [3:0] drain_now;
  logic       e1_read;
  logic       e1_go;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      incoming[b]    = e4_valid && !e4_to_stage && e4_op.bank == 2'(b);
      stage_block[b] = sc_valid && sc.bank == 2'(b) && hold_valid[b] && hold_row[b] == sc_row && !hold_fresh[b];
      stage_ok[b]    = sc_valid && sc.bank == 2'(b) && !(hold_valid[b] && incoming[b]) && !stage_block[b];
      e1_blocked[b]  = (stage_ok[b] && sc_urgent) || (hold_valid[b] && (incoming[b] || stage_block[b]));
    end
  end

  // Stall from the E1 flops and link state only, never from the decision
  assign e1_stall = e1_need_read && (e1_blocked[e1_bank] || e1_hold_hit);
  assign e1_read  = e1_need_read && !e1_blocked[e1_bank] && !e1_hold_hit;
  assign e1_go    = e1_valid && e1_admit && !e1_stall;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      e1_bank_read[b] = e1_read && e1_bank == 2'(b);
      stage_read[b]   = stage_ok[b] && !e1_bank_read[b];
      drain_now[b]    = hold_valid[b] && !stage_read[b] && !e1_bank_read[b];
    end
  end

  // Bank requests
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cal_req[b]   = stage_read[b] || e1_bank_read[b] || drain_now[b];
      cal_we[b]    = drain_now[b];
      cal_wdata[b] = hold_data[b];
      if (stage_read[b]) begin
        cal_addr[b] = sc_row;
      end
      else if (e1_bank_read[b]) begin
        cal_addr[b] = e1_row;
      end
      else begin
        cal_addr[b] = hold_row[b];
      end
    end
  end

  // Advance E2 to E4
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end
    else begin
      e2_valid <= e1_go;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  // Note whether each op is for its port's open slot. The slot moves only at
  // a release, which waits for these ops, so the note stays true until the merge.
  always_ff @(posedge unit_clk) begin
    if (e1_go) begin
      e2_op.port  <= e1_port;
      e2_op.cls   <= e1_class;
      e2_op.slot7 <= e1_slot7;
      e2_op.bank  <= e1_bank;
      e2_op.row   <= e1_row;
      e2_op.index <= e1_index;
      e2_read     <= e1_read;
      e2_open     <= e1_slot7 == n_slot7[e1_port];
    end
    if (e2_valid) begin
      e3_op   <= e2_op;
      e3_read <= e2_read;
      e3_open <= e2_open;
    end
    if (e3_valid) begin
      e4_op   <= e3_op;
      e4_open <= e3_open;
    end
  end

  // Ops still to merge into the open slot
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      drain_busy[p] = (e2_valid && e2_open && e2_op.port == PORT_W'(p))
                   || (e3_valid && e3_open && e3_op.port == PORT_W'(p))
                   || (e4_valid && e4_open && e4_op.port == PORT_W'(p));
    end
  end

  // Staging state after this cycle
  logic [NUM_PORTS-1:0] stage_load;
  logic [NUM_PORTS-1:0] stage_valid_next;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      stage_load[p] = sp4_valid && sp4_port == PORT_W'(p);
      if (stage_valid[p]) begin
        stage_valid_next[p] = !rel_go[p];
      end
      else begin
        stage_valid_next[p] = stage_load[p];
      end
    end
  end

  // Match the E3 op and the stage lane against the next merge history
  logic [HISTORY-1:0] e3_match;
  logic [HISTORY-1:0] sp3_match;

  always_comb begin
    e3_match[0]  = e4_valid && !e4_to_stage && e4_word == e3_word;
    sp3_match[0] = e4_valid && !e4_to_stage && e4_word == sp3_word;
    for (int k = 1; k < HISTORY; k++) begin
      e3_match[k]  = hist_valid[k-1] && hist_word[k-1] == e3_word;
      sp3_match[k] = hist_valid[k-1] && hist_word[k-1] == sp3_word;
    end
  end

  // Select the E4 source
  logic e3_cleared;
  logic e3_live;
  logic e3_to_stage;

  assign e3_cleared  = sp4_valid && sp4_word == e3_word;
  assign e3_live     = live[e3_word];
  assign e3_to_stage = e3_open && stage_valid_next[e3_op.port];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      e4_sel       <= '0;
      e4_to_stage  <= 1'b0;
      e4_stage_hot <= '0;
    end
    else if (e3_valid && e3_to_stage) begin
      e4_sel       <= '0;
      e4_to_stage  <= 1'b1;
      e4_stage_hot <= NUM_PORTS'(1) << e3_op.port;
    end
    else if (e3_valid) begin
      e4_sel       <= newest_copy(e3_match, e3_live, e3_read, e3_cleared);
      e4_to_stage  <= 1'b0;
      e4_stage_hot <= '0;
    end
    else begin
      e4_sel       <= '0;
      e4_to_stage  <= 1'b0;
      e4_stage_hot <= '0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (e3_valid) begin
      e4_bank_hot <= 4'd1 << e3_op.bank;
    end
  end

  // Gather the E4 base word
  logic [63:0] e4_base;

  always_comb begin
    e4_base = '0;
    for (int k = 0; k < HISTORY; k++) begin
      e4_base = e4_base | ({64{e4_sel[k]}} & hist_data[k]);
    end
    for (int b = 0; b < 4; b++) begin
      e4_base = e4_base | ({64{e4_sel[HISTORY] && e4_bank_hot[b]}} & cal_rdata[b]);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      e4_base = e4_base | ({64{e4_stage_hot[p]}} & stage_word[p]);
    end
  end

  // Append the descriptor to its list
  logic [LIST_W-1:0]  e4_list;
  logic [COUNT_W-1:0] e4_count;
  logic               e4_empty;
  logic [LIST_W-1:0]  e4_new_list;
  logic [63:0]        e4_merged;
  logic               e4_link;

  assign e4_list  = e4_op.cls ? e4_base[63:32] : e4_base[31:0];
  assign e4_count = e4_list[LIST_COUNT_LSB +: COUNT_W];
  assign e4_empty = (e4_count == '0);

  always_comb begin
    if (e4_empty) begin
      e4_new_list = {e4_op.slot7[SLOT_W], COUNT_W'(1), e4_op.index, e4_op.index};
    end
    else begin
      e4_new_list = {e4_list[LIST_EPOCH_BIT], e4_count + 1'b1, e4_op.index, e4_list[LIST_HEAD_LSB +: INDEX_W]};
    end
    if (e4_op.cls) begin
      e4_merged = {e4_new_list, e4_base[31:0]};
    end
    else begin
      e4_merged = {e4_base[63:32], e4_new_list};
    end
  end

  assign e4_link   = e4_valid && !e4_empty;
  assign e4_to_cal = e4_valid && !e4_to_stage;

  // Register the link write
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      np_valid <= 1'b0;
    end
    else begin
      np_valid <= e4_link;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (e4_link) begin
      np_tail  <= e4_list[LIST_TAIL_LSB +: INDEX_W];
      np_index <= e4_op.index;
    end
  end

  // Drive the next pointer port
  always_comb begin
    np_wen[0]   = np_valid && !np_tail[9];
    np_wen[1]   = np_valid && np_tail[9];
    np_waddr[0] = np_tail[8:2];
    np_waddr[1] = np_tail[8:2];
    np_wdata    = {4{6'd0, np_index}};
    np_wmask    = 64'hffff << {np_tail[1:0], 4'd0};
  end

  // Pick the next port to stage
  logic [NUM_PORTS-1:0] stage_wanted;
  logic [NUM_PORTS-1:0] stage_grant;
  logic                 pick_free;

  assign stage_wanted = stage_req & ~stage_valid & ~stage_pending;
  assign stage_grant  = rr_pick(stage_wanted, pick_mask);
  assign pick_free    = !pick_valid || !sc_valid;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      pick_valid    <= 1'b0;
      pick_mask     <= '1;
      stage_pending <= '0;
    end
    else begin
      if (pick_free) begin
        pick_valid <= stage_wanted != '0;
        if (stage_wanted != '0) begin
          pick_mask <= above_lowest(stage_grant);
        end
      end
      stage_pending <= (stage_pending & ~stage_load) | ({NUM_PORTS{pick_free}} & stage_grant);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pick_free) begin
      pick_grant <= stage_grant;
    end
  end

  // Look up the picked port's word
  logic [PORT_W-1:0] pick_port;
  logic [SLOT_W-1:0] pick_slot;
  logic              sc_issue;

  always_comb begin
    pick_port = encode(pick_grant);
    pick_slot = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      pick_slot = pick_slot | ({SLOT_W{pick_grant[p]}} & n_slot7[p][SLOT_W-1:0]);
    end
  end

  assign sc_issue = stage_read[sc.bank];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      sc_valid  <= 1'b0;
      sc_urgent <= 1'b0;
    end
    else begin
      if (!sc_valid) begin
        sc_valid <= pick_valid;
      end
      else if (sc_issue) begin
        sc_valid <= 1'b0;
      end
      sc_urgent <= sc_valid && !sc_issue;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!sc_valid) begin
      sc.port <= pick_port;
      sc.slot <= pick_slot;
      sc.bank <= calendar_bank(pick_port, pick_slot);
      sc_row  <= calendar_row(pick_port, pick_slot);
    end
  end

  // Advance the stage lane
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      sp2_valid <= 1'b0;
      sp3_valid <= 1'b0;
      sp4_valid <= 1'b0;
    end
    else begin
      sp2_valid <= sc_valid && sc_issue;
      sp3_valid <= sp2_valid;
      sp4_valid <= sp3_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (sc_valid && sc_issue) begin
      sp2 <= sc;
    end
    if (sp2_valid) begin
      sp3 <= sp2;
    end
    if (sp3_valid) begin
      sp4_port <= sp3.port;
      sp4_slot <= sp3.slot;
    end
  end

  // Select the stage source
  always_ff @(posedge unit_clk) begin
    if (sp3_valid) begin
      sp4_sel      <= newest_copy(sp3_match, live[sp3_word], 1'b1, 1'b0);
      sp4_hit      <= e3_valid && e3_word == sp3_word;
      sp4_bank_hot <= 4'd1 << sp3.bank;
    end
  end

  // Gather the stage word, including a merge to it in the same cycle
  logic [63:0] sp4_base;
  logic [63:0] sp4_data;

  always_comb begin
    sp4_base = '0;
    for (int k = 0; k < HISTORY; k++) begin
      sp4_base = sp4_base | ({64{sp4_sel[k]}} & hist_data[k]);
    end
    for (int b = 0; b < 4; b++) begin
      sp4_base = sp4_base | ({64{sp4_sel[HISTORY] && sp4_bank_hot[b]}} & cal_rdata[b]);
    end
    if (sp4_hit) begin
      sp4_data = e4_merged;
    end
    else begin
      sp4_data = sp4_base;
    end
  end

  // Load the staging registers
  logic [NUM_PORTS-1:0] merge_stage;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      merge_stage[p] = e4_valid && e4_stage_hot[p];
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (merge_stage[p]) begin
        stage_word[p] <= e4_merged;
      end
      else if (stage_load[p]) begin
        stage_word[p] <= sp4_data;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= stage_valid_next;
    end
  end

  // Update the live bitmap one word at a time, a stage load wins over a merge
  logic [LIVE_WORDS-1:0] live_set;
  logic [LIVE_WORDS-1:0] live_clear;
  logic [15:0]           live_set_bit;
  logic [15:0]           live_clear_bit;

  assign live_set_bit   = 16'd1 << e4_word[3:0];
  assign live_clear_bit = 16'd1 << sp4_word[3:0];

  always_comb begin
    for (int w = 0; w < LIVE_WORDS; w++) begin
      live_set[w]   = e4_to_cal && e4_word[WORD_W-1:4] == (WORD_W-4)'(w);
      live_clear[w] = sp4_valid && sp4_word[WORD_W-1:4] == (WORD_W-4)'(w);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int w = 0; w < LIVE_WORDS; w++) begin
      if (!rst_n) begin
        live_word[w] <= '0;
      end
      else if (live_set[w] || live_clear[w]) begin
        live_word[w] <= (live_word[w] | (live_set[w] ? live_set_bit : 16'd0))
                      & ~(live_clear[w] ? live_clear_bit : 16'd0);
      end
    end
  end

  assign live = live_word;

  // Shift the merge history, dropping copies of a word just staged
  logic [HISTORY-1:0] hist_keep;

  always_comb begin
    hist_keep[0] = !(sp4_valid && sp4_hit);
    for (int k = 1; k < HISTORY; k++) begin
      hist_keep[k] = !(sp4_valid && hist_word[k-1] == sp4_word);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      hist_valid <= '0;
    end
    else begin
      hist_valid[0] <= e4_to_cal && hist_keep[0];
      for (int k = 1; k < HISTORY; k++) begin
        hist_valid[k] <= hist_valid[k-1] && hist_keep[k];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (e4_to_cal) begin
      hist_word[0] <= e4_word;
      hist_data[0] <= e4_merged;
    end
    for (int k = 1; k < HISTORY; k++) begin
      if (hist_valid[k-1]) begin
        hist_word[k] <= hist_word[k-1];
        hist_data[k] <= hist_data[k-1];
      end
    end
  end

  // Fill and drain the holding registers
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_fresh <= '0;
    end
    else begin
      hold_valid <= incoming | (hold_valid & ~drain_now);
      hold_fresh <= incoming;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (incoming[b]) begin
        hold_row[b]  <= e4_op.row;
        hold_data[b] <= e4_merged;
      end
    end
  end

  // Release the staged word. The release leaves in the cycle of rel_go,
  // straight from the staging flops, to keep the release latency.
  logic [63:0] rel_word;

  always_comb begin
    rel_word = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      rel_word = rel_word | ({64{rel_go[p]}} & stage_word[p]);
    end
  end

  assign rel_valid     = rel_go != '0;
  assign rel_port      = encode(rel_go);
  assign rel_exp_head  = rel_word[LIST_HEAD_LSB +: INDEX_W];
  assign rel_exp_count = rel_word[LIST_COUNT_LSB +: COUNT_W];
  assign rel_pre_head  = rel_word[LIST_W + LIST_HEAD_LSB +: INDEX_W];
  assign rel_pre_count = rel_word[LIST_W + LIST_COUNT_LSB +: COUNT_W];

  // Open the unit's clock gate in every cycle in which a register below it
  // can change: an op, a stage read, a stage request, a release, a full
  // holding register or merge history. The reset and the cycle after it are
  // included, because some registers take rst_n as data.
  // Copy the reset beside the gate from the reset's own input, so that the
  // enable does not wait for the reset's buffer tree
  always_ff @(posedge clk) begin
    reset_open <= !rst_next_n;
    reset_tail <= reset_open;
  end

  assign unit_wake = reset_open || reset_tail
                  || e1_valid || e2_valid || e3_valid || e4_valid || np_valid
                  || pick_valid || sc_valid || sc_urgent || sp2_valid || sp3_valid || sp4_valid
                  || stage_wanted != '0 || stage_pending != '0 || rel_go != '0
                  || hold_valid != '0 || hist_valid != '0 || cal_busy != '0 || np_write_busy != '0;

  cqm_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_wake),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  assign bank_clk = unit_clk;

  a_rel_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(rel_go));

  a_rel_staged: assert property (@(posedge clk) disable iff (!rst_n)
    (rel_go & ~stage_valid) == '0);

  a_rel_no_merge: assert property (@(posedge clk) disable iff (!rst_n)
    (rel_go & merge_stage) == '0);

  // Every frame merges within the 64 slots from its port's N. Within one
  // numbering its list's epoch bit then equals its own, and a list of the
  // other epoch is one linked under an earlier slot width. An op decided
  // before its port was renumbered merges up to three cycles later, so an op
  // whose port's N moved by more than one since its decision is skipped.
  a_merge_epoch: assert property (@(posedge clk) disable iff (!rst_n)
    e4_valid
      && (SLOT_W+1)'(n_slot7[e4_op.port] - $past(n_slot7[e1_port], 3)) <= (SLOT_W+1)'(1)
      |-> (SLOT_W+1)'(e4_op.slot7 - n_slot7[e4_op.port]) < (SLOT_W+1)'(NUM_SLOTS));

  a_hold_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    (hold_valid & incoming & ~drain_now) == '0);

  a_hold_not_read: assert property (@(posedge clk) disable iff (!rst_n)
    e1_read |-> !e1_hold_hit);

  a_bank_single: assert property (@(posedge clk) disable iff (!rst_n)
    (stage_read & e1_bank_read) == '0);

  a_stage_load_empty: assert property (@(posedge clk) disable iff (!rst_n)
    sp4_valid |-> !stage_valid[sp4_port]);

  a_stage_hit_calendar: assert property (@(posedge clk) disable iff (!rst_n)
    sp4_valid && sp4_hit |-> e4_valid && !e4_to_stage);

  a_open_slot: assert property (@(posedge clk) disable iff (!rst_n)
    e4_valid && e4_open |-> e4_op.slot7 == n_slot7[e4_op.port]);

  a_late_open_slot: assert property (@(posedge clk) disable iff (!rst_n)
    e4_valid && !e4_open && e4_op.slot7 == n_slot7[e4_op.port] |-> !stage_valid[e4_op.port]);

  a_bypass_covered: assert property (@(posedge clk) disable iff (!rst_n)
    e3_valid && !e3_to_stage && !e3_read && !e3_cleared && e3_live |-> e3_match != '0);

endmodule
