// Transmit selector

module cqm_txsel
  import cqm_pkg::*;
#(
  parameter int DEPTH = PREFETCH_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               rst_next_n,
  input  logic                               rst_both_n,
  input  logic                               scan_en,

  // Release from the list update
  input  logic                               rel_valid,
  input  logic [PORT_W-1:0]                  rel_port,
  input  logic [INDEX_W-1:0]                 rel_exp_head,
  input  logic [COUNT_W-1:0]                 rel_exp_count,
  input  logic [INDEX_W-1:0]                 rel_pre_head,
  input  logic [COUNT_W-1:0]                 rel_pre_count,
  output logic [NUM_PORTS-1:0]               rel_ready,

  // Gate state
  input  logic [NUM_PORTS-1:0]               gate_exp_open,
  input  logic [NUM_PORTS-1:0]               gate_pre_open,
  input  logic [NUM_PORTS-1:0]               gate_hold,

  // Descriptor writes from admission, which may come while E1 holds a frame
  input  logic                               e1_valid,
  input  logic                               dwr_valid,
  input  logic [INDEX_W-1:0]                 dwr_index,
  input  logic [DESC_W-1:0]                  dwr_data,
  input  logic [3:0]                         dwr_bank_busy,

  // Descriptor store banks
  output logic [3:0]                         ds_req,
  output logic [3:0]                         ds_we,
  output logic [3:0][7:0]                    ds_addr,
  output logic [3:0][DESC_W-1:0]             ds_wdata,
  input  logic [3:0][DESC_W-1:0]             ds_rdata,

  // Next-pointer reads
  output logic [1:0]                         np_ren,
  output logic [1:0][6:0]                    np_raddr,
  input  logic [1:0][63:0]                   np_rdata,

  // Frees to the free list and admission
  output logic                               free_valid,
  output logic [INDEX_W-1:0]                 free_index,
  output logic                               occ_dec_valid,
  output logic [PORT_W-1:0]                  occ_dec_port,

  // Configuration and status
  input  logic [NUM_PORTS-1:0][CREDIT_W-1:0] cfg_credit_limit,
  input  logic                               cfg_changed,
  output logic [NUM_PORTS-1:0][CREDIT_W-1:0] outstanding,
  output logic [NUM_PORTS-1:0]               resume_pending,
  output logic [NUM_PORTS-1:0][13:0]         resume_bytes,
  output logic [NUM_PORTS-1:0][INDEX_W-1:0]  resume_index,
  output logic [31:0]                        cnt_cpl_drops,
  output logic [31:0]                        cnt_cpl_resumed,

  // MAC side
  input  logic [NUM_PORTS-1:0]               hold_req,
  input  logic [NUM_PORTS-1:0]               crd_return,
  input  logic                               cpl_valid,
  output logic                               cpl_ready,
  input  logic [31:0]                        cpl_data,
  output logic                               tx_valid,
  output logic [TX_W-1:0]                    tx_desc,

  // Clock of the descriptor store wrappers and the next-pointer read port
  output logic                               bank_clk,
  input  logic [3:0]                         ds_busy,
  input  logic [1:0]                         np_read_busy
);

  // List l is port l/2, class l%2 (0 express, 1 preemptable)
  localparam int NUM_LISTS = 2 * NUM_PORTS;
  localparam int LID_W     = $clog2(NUM_LISTS);
  localparam int CNT_W     = $clog2(DEPTH + 1);
  localparam int BYTES_W   = 14;

  // Find requests below each position
  function automatic logic [31:0] below_list(input logic [31:0] req);
    logic [31:0] below;
    below = req << 1;
    for (int s = 1; s < 32; s = s * 2) begin
      below = below | (below << s);
    end
    below_list = below;
  endfunction

  function automatic logic [15:0] below_port(input logic [15:0] req);
    logic [15:0] below;
    below = req << 1;
    for (int s = 1; s < 16; s = s * 2) begin
      below = below | (below << s);
    end
    below_port = below;
  endfunction

  // Encode a one-hot vector
  function automatic logic [4:0] encode(input logic [31:0] onehot);
    encode = '0;
    for (int i = 0; i < 32; i++) begin
      if (onehot[i]) begin
        encode = encode | 5'(i);
      end
    end
  endfunction

  function automatic logic [3:0] encode_port(input logic [15:0] onehot);
    encode_port = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        encode_port = encode_port | 4'(i);
      end
    end
  endfunction

  // Unit clock, and per-list and per-port views of the state that opens it
  logic                 unit_clk;
  logic                 unit_wake;
  logic [2*NUM_PORTS-1:0] list_busy;
  logic [NUM_PORTS-1:0] port_busy;

  // Register the MAC inputs

  logic [NUM_PORTS-1:0] hold_q;
  logic [NUM_PORTS-1:0] crd_q;

  // Credit returns count in every cycle, so these take no reset
  always_ff @(posedge clk) begin
    hold_q <= hold_req;
    crd_q  <= crd_return;
  end

  // Shared per-list and per-port views

  logic [NUM_LISTS-1:0]                 rel_hit;
  logic [NUM_LISTS-1:0]                 list_fetchable;
  logic [NUM_LISTS-1:0]                 list_idle;
  logic [NUM_LISTS-1:0]                 list_chase;
  logic [NUM_LISTS-1:0][INDEX_W-1:0]    list_ptr;
  logic [NUM_LISTS-1:0]                 list_issue;
  logic [NUM_LISTS-1:0]                 list_avail;
  logic [NUM_LISTS-1:0]                 list_queue_empty;
  logic [NUM_LISTS-1:0][DESC_W-1:0]     head_desc;
  logic [NUM_LISTS-1:0][INDEX_W-1:0]    head_index;
  logic [NUM_LISTS-1:0]                 pop;

  logic [NUM_LISTS-1:0]                 slot_req;
  logic [NUM_LISTS-1:0]                 slot_resume;
  logic [NUM_LISTS-1:0][INDEX_W-1:0]    slot_addr;

  logic [NUM_PORTS-1:0]                 res_want;
  logic [NUM_PORTS-1:0]                 res_issue;
  logic [NUM_PORTS-1:0]                 res_grant;
  logic [NUM_PORTS-1:0]                 port_req;
  logic [NUM_PORTS-1:0]                 take_exp;
  logic [NUM_PORTS-1:0]                 take_res;
  logic [NUM_PORTS-1:0][DESC_W-1:0]     cand_desc;
  logic [NUM_PORTS-1:0][INDEX_W-1:0]    cand_index;

  // Fetch return stage
  logic [NUM_LISTS-1:0]                 f3_list_hit;
  logic [NUM_PORTS-1:0]                 f3_res_hit;
  logic [INDEX_W-1:0]                   f3_index;
  logic                                 f3_chase;
  logic [DESC_W-1:0]                    desc_ret;
  logic [INDEX_W-1:0]                   next_ret;

  // Completion apply stage
  logic                                 chk_done;
  logic                                 chk_preempt;
  logic                                 chk_resumed;
  logic                                 chk_drop;
  logic [PORT_W-1:0]                    chk_port;
  logic [INDEX_W-1:0]                   chk_index;
  logic [BYTES_W-1:0]                   chk_bytes;

  logic [NUM_PORTS-1:0]                 grant;
  logic                                 generation;

  // Per-list segments and prefetch

  for (genvar l = 0; l < NUM_LISTS; l++) begin : g_list
    localparam int PORT  = l / 2;
    localparam int CLASS = l % 2;

    logic [INDEX_W-1:0] in_head;
    logic [COUNT_W-1:0] in_count;

    // Select the release half of this class
    if (CLASS == 0) begin : g_exp
      assign in_head  = rel_exp_head;
      assign in_count = rel_exp_count;
    end else begin : g_pre
      assign in_head  = rel_pre_head;
      assign in_count = rel_pre_count;
    end

    assign rel_hit[l] = rel_valid & (rel_port == PORT_W'(PORT)) & (in_count != '0);

    // Track the current segment and queue
    logic                              cur_valid_q;
    logic                              chase_q;
    logic [INDEX_W-1:0]                ptr_q;
    logic [COUNT_W-1:0]                remain_q;
    logic                              queued_q;
    logic [INDEX_W-1:0]                queue_head_q;
    logic [COUNT_W-1:0]                queue_count_q;

    logic       seg_end;
    logic       take_next;
    logic       pull;
    logic       push_seg;
    logic       queued_next;

    assign seg_end     = list_issue[l] & (remain_q == COUNT_W'(1));
    assign take_next   = ~cur_valid_q | seg_end;
    assign pull        = take_next & queued_q;
    assign push_seg    = rel_hit[l] & ~(take_next & ~queued_q);
    assign queued_next = (queued_q & ~pull) | push_seg;

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        cur_valid_q <= 1'b0;
        chase_q     <= 1'b0;
        queued_q    <= 1'b0;
      end else begin
        queued_q <= queued_next;
        if (take_next) begin
          cur_valid_q <= pull | rel_hit[l];
          chase_q     <= 1'b0;
        end else if (list_issue[l]) begin
          chase_q <= 1'b1;
        end else if (f3_list_hit[l] && f3_chase) begin
          chase_q <= 1'b0;
        end
      end
    end

    // Advance the walk
    always_ff @(posedge unit_clk) begin
      if (take_next) begin
        if (pull) begin
          ptr_q    <= queue_head_q;
          remain_q <= queue_count_q;
        end else if (rel_hit[l]) begin
          ptr_q    <= in_head;
          remain_q <= in_count;
        end
      end else begin
        if (list_issue[l]) begin
          remain_q <= remain_q - COUNT_W'(1);
        end
        if (f3_list_hit[l] && f3_chase) begin
          ptr_q <= next_ret;
        end
      end
    end

    // Hold one released segment behind the current one. The gate engine
    // releases a port only while both its class queues are empty, so one
    // entry is enough.
    always_ff @(posedge unit_clk) begin
      if (push_seg) begin
        queue_head_q  <= in_head;
        queue_count_q <= in_count;
      end
    end

    assign list_ptr[l]         = ptr_q;
    assign list_chase[l]       = remain_q != COUNT_W'(1);
    assign list_queue_empty[l] = ~queued_next;

    // Count buffered entries and entries in flight
    logic [CNT_W-1:0] cnt_q;
    logic [CNT_W-1:0] total_q;
    logic             bypass;
    logic             pop_buffered;
    logic             push_entry;
    logic [CNT_W-1:0] write_pos;

    assign bypass       = pop[l] & (cnt_q == '0);
    assign pop_buffered = pop[l] & (cnt_q != '0);
    assign push_entry   = f3_list_hit[l] & ~bypass;
    assign write_pos    = pop_buffered ? cnt_q - CNT_W'(1) : cnt_q;

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        cnt_q   <= '0;
        total_q <= '0;
      end else begin
        cnt_q   <= cnt_q + CNT_W'(push_entry) - CNT_W'(pop_buffered);
        total_q <= total_q + CNT_W'(list_issue[l]) - CNT_W'(pop[l]);
      end
    end

    assign list_busy[l]      = cur_valid_q | queued_q | (total_q != '0);
    assign list_fetchable[l] = cur_valid_q & ~chase_q & (total_q < CNT_W'(DEPTH));
    assign list_idle[l]      = ~cur_valid_q & (total_q < CNT_W'(DEPTH));
    assign list_avail[l]     = (cnt_q != '0) | f3_list_hit[l];

    // Hold each prefetch entry behind its own clock gate
    logic [DEPTH-1:0][DESC_W-1:0]  entry_desc;
    logic [DEPTH-1:0][INDEX_W-1:0] entry_index;

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic               write_here;
      logic               load;
      logic               entry_clk;
      logic [DESC_W-1:0]  next_desc;
      logic [INDEX_W-1:0] next_index;

      logic               shift_in;

      assign write_here = push_entry & (write_pos == CNT_W'(k));
      assign load       = write_here | shift_in;

      if (k < DEPTH - 1) begin : g_shift
        assign shift_in   = pop_buffered & (CNT_W'(k + 1) < cnt_q);
        assign next_desc  = write_here ? desc_ret : entry_desc[k+1];
        assign next_index = write_here ? f3_index : entry_index[k+1];
      end else begin : g_last
        assign shift_in   = 1'b0;
        assign next_desc  = desc_ret;
        assign next_index = f3_index;
      end

      cqm_clock_gate u_entry_gate (
        .clk     (unit_clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_desc[k]  <= next_desc;
        entry_index[k] <= next_index;
      end
    end

    // Take the head straight from the returning read when the buffer is empty
    assign head_desc[l]  = (cnt_q != '0) ? entry_desc[0] : desc_ret;
    assign head_index[l] = (cnt_q != '0) ? entry_index[0] : f3_index;

    a_prefetch_bound: assert property (@(posedge clk) disable iff (!rst_n)
      (total_q <= CNT_W'(DEPTH)) && (cnt_q <= total_q));
    a_pop_has_entry: assert property (@(posedge clk) disable iff (!rst_n)
      pop[l] |-> list_avail[l]);
    a_segment_queue: assert property (@(posedge clk) disable iff (!rst_n)
      push_seg |-> (!queued_q || pull));
    a_issue_ready: assert property (@(posedge clk) disable iff (!rst_n)
      list_issue[l] |-> list_fetchable[l]);
  end

  // Accept releases

  // A port takes a release only with both class queues empty, because one
  // release can already be on rel_* when the gate engine samples rel_ready.
  always_ff @(posedge unit_clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rel_ready[p] <= rst_n & list_queue_empty[2*p] & list_queue_empty[2*p+1];
    end
  end

  // Fetch candidates, one per descriptor store bank
  //
  // Reads are chosen a cycle ahead into one register per bank, so that the
  // bank requests leave from flops and the write bank only steers the issue.
  // An idle list's release goes straight into its bank's free candidate to
  // keep the release latency.

  logic [NUM_LISTS-1:0]               cand_any_q;
  logic [3:0]                         cand_valid_q;
  logic [3:0][NUM_LISTS-1:0]          cand_onehot_q;
  logic [3:0][LID_W-1:0]              cand_list_q;
  logic [3:0][INDEX_W-1:0]            cand_addr_q;
  logic [3:0]                         cand_resume_q;
  logic [3:0]                         cand_chase_q;

  logic [NUM_LISTS-1:0]               slot_chase;
  logic [3:0][NUM_LISTS-1:0]          bank_req;
  logic [3:0][NUM_LISTS-1:0]          bank_mask_q;
  logic [3:0][NUM_LISTS-1:0]          bank_pick;
  logic [3:0][NUM_LISTS-1:0]          bank_below_masked;
  logic [3:0][NUM_LISTS-1:0]          bank_below_all;
  logic [3:0]                         bank_any_masked;
  logic [3:0]                         bank_any;
  logic [3:0][INDEX_W-1:0]            pick_addr;
  logic [3:0]                         pick_resume;
  logic [3:0]                         pick_chase;

  // Map a resume fetch onto its port's preemptable slot
  always_comb begin
    for (int l = 0; l < NUM_LISTS; l++) begin
      slot_resume[l] = (l % 2 == 1) & res_want[l/2];
      slot_req[l]    = rst_n & ~cand_any_q[l] & (slot_resume[l] | list_fetchable[l]);
      slot_addr[l]   = slot_resume[l] ? resume_index[l/2] : list_ptr[l];
      slot_chase[l]  = ~slot_resume[l] & list_chase[l];
    end
  end

  // Pick one slot per bank in round robin
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [NUM_LISTS-1:0] masked;

    always_comb begin
      for (int l = 0; l < NUM_LISTS; l++) begin
        bank_req[b][l] = slot_req[l] & (slot_addr[l][1:0] == 2'(b));
      end
    end

    assign masked               = bank_req[b] & bank_mask_q[b];
    assign bank_below_masked[b] = below_list(masked);
    assign bank_below_all[b]    = below_list(bank_req[b]);
    assign bank_any_masked[b]   = masked != '0;
    assign bank_any[b]          = bank_req[b] != '0;
    assign bank_pick[b]         = bank_any_masked[b] ? masked & ~bank_below_masked[b] : bank_req[b] & ~bank_below_all[b];

    always_comb begin
      pick_addr[b]   = '0;
      pick_resume[b] = 1'b0;
      pick_chase[b]  = 1'b0;
      for (int l = 0; l < NUM_LISTS; l++) begin
        pick_addr[b]   = pick_addr[b] | (slot_addr[l] & {INDEX_W{bank_pick[b][l]}});
        pick_resume[b] = pick_resume[b] | (bank_pick[b][l] & slot_resume[l]);
        pick_chase[b]  = pick_chase[b] | (bank_pick[b][l] & slot_chase[l]);
      end
    end
  end

  // Bypass the release of an idle list
  logic [NUM_LISTS-1:0] bypass_ok;
  logic                 bypass_exp;
  logic                 bypass_pre;

  always_comb begin
    bypass_exp = 1'b0;
    bypass_pre = 1'b0;
    for (int l = 0; l < NUM_LISTS; l++) begin
      bypass_ok[l] = rst_n & rel_hit[l] & list_idle[l] & ~cand_any_q[l] & ~slot_resume[l];
      if (l % 2 == 0) begin
        bypass_exp = bypass_exp | bypass_ok[l];
      end else begin
        bypass_pre = bypass_pre | bypass_ok[l];
      end
    end
  end

  // Issue a candidate whose bank is not being written
  logic [3:0] issue_ready;
  logic [3:0] issue_mask_q;
  logic [3:0] issue_masked;
  logic [3:0] issue_below_masked;
  logic [3:0] issue_below_all;
  logic [3:0] issue_bank;

  assign issue_ready        = cand_valid_q & ~dwr_bank_busy;
  assign issue_masked       = issue_ready & issue_mask_q;
  assign issue_below_masked = {issue_below_masked[2:0] | issue_masked[2:0], 1'b0};
  assign issue_below_all    = {issue_below_all[2:0] | issue_ready[2:0], 1'b0};
  assign issue_bank         = (issue_masked != '0) ? issue_masked & ~issue_below_masked : issue_ready & ~issue_below_all;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      issue_mask_q <= '0;
    end else if (issue_ready != '0) begin
      issue_mask_q <= (issue_masked != '0) ? issue_below_masked : issue_below_all;
    end
  end

  // Refill candidates, release first and express ahead of preemptable
  logic [3:0] load_exp;
  logic [3:0] load_pre;
  logic [3:0] load_pick;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      load_exp[b]  = (~cand_valid_q[b] | issue_bank[b]) & bypass_exp & (rel_exp_head[1:0] == 2'(b));
      load_pre[b]  = (~cand_valid_q[b] | issue_bank[b]) & bypass_pre & (rel_pre_head[1:0] == 2'(b)) & ~load_exp[b];
      load_pick[b] = (~cand_valid_q[b] | issue_bank[b]) & bank_any[b] & ~load_exp[b] & ~load_pre[b];
    end
  end

  localparam logic [NUM_LISTS-1:0] EVEN_LISTS = {NUM_PORTS{2'b01}};

  for (genvar b = 0; b < 4; b++) begin : g_cand
    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        cand_valid_q[b] <= 1'b0;
        bank_mask_q[b]  <= '0;
      end else begin
        if (load_exp[b] || load_pre[b] || load_pick[b]) begin
          cand_valid_q[b] <= 1'b1;
        end else if (issue_bank[b]) begin
          cand_valid_q[b] <= 1'b0;
        end
        if (load_pick[b]) begin
          bank_mask_q[b] <= bank_any_masked[b] ? bank_below_masked[b] : bank_below_all[b];
        end
      end
    end

    always_ff @(posedge unit_clk) begin
      if (load_exp[b]) begin
        cand_onehot_q[b] <= rel_hit & EVEN_LISTS;
        cand_list_q[b]   <= {rel_port, 1'b0};
        cand_addr_q[b]   <= rel_exp_head;
        cand_resume_q[b] <= 1'b0;
        cand_chase_q[b]  <= rel_exp_count != COUNT_W'(1);
      end else if (load_pre[b]) begin
        cand_onehot_q[b] <= rel_hit & ~EVEN_LISTS;
        cand_list_q[b]   <= {rel_port, 1'b1};
        cand_addr_q[b]   <= rel_pre_head;
        cand_resume_q[b] <= 1'b0;
        cand_chase_q[b]  <= rel_pre_count != COUNT_W'(1);
      end else if (load_pick[b]) begin
        cand_onehot_q[b] <= bank_pick[b];
        cand_list_q[b]   <= encode(bank_pick[b]);
        cand_addr_q[b]   <= pick_addr[b];
        cand_resume_q[b] <= pick_resume[b];
        cand_chase_q[b]  <= pick_chase[b];
      end
    end
  end

  // Track lists held as candidates
  logic [NUM_LISTS-1:0] cand_loaded;
  logic [NUM_LISTS-1:0] cand_issued;

  always_comb begin
    cand_loaded = '0;
    cand_issued = '0;
    list_issue  = '0;
    res_issue   = '0;
    for (int b = 0; b < 4; b++) begin
      cand_loaded = cand_loaded | ({NUM_LISTS{load_exp[b]}} & rel_hit & EVEN_LISTS);
      cand_loaded = cand_loaded | ({NUM_LISTS{load_pre[b]}} & rel_hit & ~EVEN_LISTS);
      cand_loaded = cand_loaded | ({NUM_LISTS{load_pick[b]}} & bank_pick[b]);
      cand_issued = cand_issued | ({NUM_LISTS{issue_bank[b]}} & cand_onehot_q[b]);
      list_issue  = list_issue | ({NUM_LISTS{issue_bank[b] & ~cand_resume_q[b]}} & cand_onehot_q[b]);
      for (int p = 0; p < NUM_PORTS; p++) begin
        res_issue[p] = res_issue[p] | (issue_bank[b] & cand_resume_q[b] & cand_onehot_q[b][2*p+1]);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      cand_any_q <= '0;
    end else begin
      cand_any_q <= (cand_any_q & ~cand_issued) | cand_loaded;
    end
  end

  // Select the issued read
  logic                  fetch_valid;
  logic                  fetch_resume;
  logic                  fetch_chase;
  logic [INDEX_W-1:0]    fetch_addr;
  logic [LID_W-1:0]      fetch_list;

  always_comb begin
    fetch_valid  = issue_bank != '0;
    fetch_addr   = '0;
    fetch_list   = '0;
    fetch_resume = 1'b0;
    fetch_chase  = 1'b0;
    for (int b = 0; b < 4; b++) begin
      fetch_addr   = fetch_addr | (cand_addr_q[b] & {INDEX_W{issue_bank[b]}});
      fetch_list   = fetch_list | (cand_list_q[b] & {LID_W{issue_bank[b]}});
      fetch_resume = fetch_resume | (issue_bank[b] & cand_resume_q[b]);
      fetch_chase  = fetch_chase | (issue_bank[b] & cand_chase_q[b]);
    end
  end

  // Drive the banks, where the admission write owns its bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ds_we[b]    = dwr_valid & dwr_bank_busy[b];
      ds_req[b]   = ds_we[b] | issue_bank[b];
      ds_addr[b]  = dwr_bank_busy[b] ? dwr_index[INDEX_W-1:2] : cand_addr_q[b][INDEX_W-1:2];
      ds_wdata[b] = dwr_data;
    end
    for (int m = 0; m < 2; m++) begin
      np_ren[m]   = fetch_valid & ~fetch_resume & (fetch_addr[INDEX_W-1] == 1'(m));
      np_raddr[m] = fetch_addr[INDEX_W-2:2];
    end
  end

  a_one_issue: assert property (@(posedge clk) $onehot0(issue_bank));
  a_cand_bank: assert property (@(posedge clk) disable iff (!rst_n)
    (cand_valid_q[0] -> (cand_addr_q[0][1:0] == 2'd0)) && (cand_valid_q[1] -> (cand_addr_q[1][1:0] == 2'd1)) &&
    (cand_valid_q[2] -> (cand_addr_q[2][1:0] == 2'd2)) && (cand_valid_q[3] -> (cand_addr_q[3][1:0] == 2'd3)));
  a_cand_once: assert property (@(posedge clk) disable iff (!rst_n)
    ((cand_onehot_q[0] & {NUM_LISTS{cand_valid_q[0]}}) + (cand_onehot_q[1] & {NUM_LISTS{cand_valid_q[1]}}) +
     (cand_onehot_q[2] & {NUM_LISTS{cand_valid_q[2]}}) + (cand_onehot_q[3] & {NUM_LISTS{cand_valid_q[3]}})) == cand_any_q);

  // Carry fetch tags over the three-cycle read latency

  logic                 f1_valid;
  logic                 f1_resume;
  logic                 f1_chase;
  logic [LID_W-1:0]     f1_list;
  logic [INDEX_W-1:0]   f1_index;
  logic                 f2_valid;
  logic                 f2_resume;
  logic                 f2_chase;
  logic [LID_W-1:0]     f2_list;
  logic [INDEX_W-1:0]   f2_index;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      f1_valid    <= 1'b0;
      f2_valid    <= 1'b0;
      f3_list_hit <= '0;
      f3_res_hit  <= '0;
    end else begin
      f1_valid    <= fetch_valid;
      f2_valid    <= f1_valid;
      f3_list_hit <= (f2_valid & ~f2_resume) ? NUM_LISTS'(1) << f2_list : '0;
      f3_res_hit  <= (f2_valid & f2_resume) ? NUM_PORTS'(1) << f2_list[LID_W-1:1] : '0;
    end
  end

  always_ff @(posedge unit_clk) begin
    f1_resume <= fetch_resume;
    f1_chase  <= fetch_chase;
    f1_list   <= fetch_list;
    f1_index  <= fetch_addr;
    f2_resume <= f1_resume;
    f2_chase  <= f1_chase;
    f2_list   <= f1_list;
    f2_index  <= f1_index;
    f3_chase  <= f2_chase;
    f3_index  <= f2_index;
  end

  // Extract the returning descriptor and next pointer
  logic [63:0] next_word;

  assign desc_ret  = ds_rdata[f3_index[1:0]];
  assign next_word = np_rdata[f3_index[INDEX_W-1]];
  assign next_ret  = next_word[16*f3_index[1:0] +: INDEX_W];

  // Per-port credits, resume state and grant candidates

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    localparam int EXP = 2 * p;
    localparam int PRE = 2 * p + 1;

    // Count outstanding credits, comparing ahead for both grant outcomes.
    // A new preemptable grant leaves the last credit to express, and a
    // resumed grant takes none, since its frame still holds its first one.
    logic [CREDIT_W-1:0] count_q;
    logic                ok_q;
    logic                ok_pre_q;
    logic                credit_taken;
    logic [CREDIT_W:0]   if_grant;
    logic [CREDIT_W:0]   if_idle;

    assign credit_taken = grant[p] & ~take_res[p];
    assign if_grant     = crd_q[p] ? {1'b0, count_q} : {1'b0, count_q} + (CREDIT_W+1)'(1);
    assign if_idle      = (crd_q[p] && count_q != '0) ? {1'b0, count_q} - (CREDIT_W+1)'(1) : {1'b0, count_q};

    always_ff @(posedge unit_clk) begin
      if (!rst_both_n) begin
        count_q  <= '0;
        ok_q     <= 1'b0;
        ok_pre_q <= 1'b0;
      end else if (credit_taken) begin
        count_q  <= if_grant[CREDIT_W-1:0];
        ok_q     <= if_grant < {1'b0, cfg_credit_limit[p]};
        ok_pre_q <= if_grant + (CREDIT_W+1)'(1) < {1'b0, cfg_credit_limit[p]};
      end else begin
        count_q  <= if_idle[CREDIT_W-1:0];
        ok_q     <= if_idle < {1'b0, cfg_credit_limit[p]};
        ok_pre_q <= if_idle + (CREDIT_W+1)'(1) < {1'b0, cfg_credit_limit[p]};
      end
    end

    assign outstanding[p] = count_q;

    // Keep the resume state of a preempted frame
    logic                pending_q;
    logic                fetched_q;
    logic                busy_q;
    logic [INDEX_W-1:0]  index_q;
    logic [BYTES_W-1:0]  bytes_q;
    logic                cpl_here;
    logic                res_return;

    assign cpl_here   = chk_port == PORT_W'(p);
    assign res_return = f3_res_hit[p];

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        pending_q <= 1'b0;
        fetched_q <= 1'b0;
        busy_q    <= 1'b0;
        index_q   <= '0;
        bytes_q   <= '0;
      end else begin
        if (chk_preempt && cpl_here) begin
          pending_q <= 1'b1;
          fetched_q <= 1'b0;
          index_q   <= chk_index;
          bytes_q   <= chk_bytes;
        end else if (res_grant[p]) begin
          pending_q <= 1'b0;
          fetched_q <= 1'b0;
        end else if (chk_done && cpl_here && pending_q && index_q == chk_index) begin
          pending_q <= 1'b0;
          fetched_q <= 1'b0;
        end else if (res_return && pending_q && f3_index == index_q) begin
          fetched_q <= 1'b1;
        end

        if (res_issue[p]) begin
          busy_q <= 1'b1;
        end else if (res_return) begin
          busy_q <= 1'b0;
        end
      end
    end

    assign port_busy[p]      = pending_q | busy_q | crd_q[p];
    assign resume_pending[p] = pending_q;
    assign resume_index[p]   = index_q;
    assign resume_bytes[p]   = bytes_q;
    assign res_want[p]       = pending_q & ~fetched_q & ~busy_q;

    // Hold the resume descriptor
    logic              res_clk;
    logic [DESC_W-1:0] res_desc_q;

    cqm_clock_gate u_resume_gate (
      .clk     (unit_clk),
      .enable  (res_return),
      .scan_en (scan_en),
      .gclk    (res_clk)
    );

    always_ff @(posedge res_clk) begin
      res_desc_q <= desc_ret;
    end

    // Qualify the classes
    // A pending resume keeps the port's other preemptable entries back.
    logic exp_go;
    logic pre_open;
    logic pre_go;

    assign exp_go      = list_avail[EXP] & gate_exp_open[p] & ok_q;
    assign pre_open    = gate_pre_open[p] & ~hold_q[p] & ~gate_hold[p];
    assign pre_go      = pre_open & (pending_q ? fetched_q : list_avail[PRE] & ok_pre_q);
    assign port_req[p] = rst_n & (exp_go | pre_go);
    assign take_exp[p] = exp_go;
    assign take_res[p] = ~exp_go & pending_q;

    // Send the bytes sent in place of the launch time of a resumed frame
    always_comb begin
      if (exp_go) begin
        cand_desc[p]  = head_desc[EXP];
        cand_index[p] = head_index[EXP];
      end else if (pending_q) begin
        cand_desc[p]  = {res_desc_q[DESC_W-1:TX_LAUNCH_W], (TX_LAUNCH_W-BYTES_W)'(0), bytes_q};
        cand_index[p] = index_q;
      end else begin
        cand_desc[p]  = head_desc[PRE];
        cand_index[p] = head_index[PRE];
      end
    end

    assign pop[EXP]     = grant[p] & take_exp[p];
    assign pop[PRE]     = grant[p] & ~take_exp[p] & ~take_res[p];
    assign res_grant[p] = grant[p] & take_res[p];

    a_credit: assert property (@(posedge clk) disable iff (!rst_n)
      credit_taken |-> (count_q < $past(cfg_credit_limit[p])));
    a_credit_express: assert property (@(posedge clk) disable iff (!rst_n)
      (grant[p] & ~take_exp[p] & ~take_res[p]) |-> (5'(count_q) + 5'd1 < 5'($past(cfg_credit_limit[p]))));
  end

  // Grant one port in round robin

  logic [NUM_PORTS-1:0] grant_mask_q;
  logic [NUM_PORTS-1:0] grant_masked;
  logic [NUM_PORTS-1:0] grant_below_masked;
  logic [NUM_PORTS-1:0] grant_below_all;
  logic                 grant_any_masked;
  logic                 grant_valid;

  assign grant_masked       = port_req & grant_mask_q;
  assign grant_below_masked = below_port(grant_masked);
  assign grant_below_all    = below_port(port_req);
  assign grant_any_masked   = grant_masked != '0;
  assign grant              = grant_any_masked ? grant_masked & ~grant_below_masked : port_req & ~grant_below_all;
  assign grant_valid        = port_req != '0;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      grant_mask_q <= '0;
    end else if (grant_valid) begin
      grant_mask_q <= grant_any_masked ? grant_below_masked : grant_below_all;
    end
  end

  // Select the granted port's descriptor
  logic [DESC_W-1:0]  grant_desc;
  logic [INDEX_W-1:0] grant_index;
  logic               grant_pre;
  logic               grant_resume;
  logic [PORT_W-1:0]  grant_port;

  always_comb begin
    grant_desc   = '0;
    grant_index  = '0;
    grant_pre    = 1'b0;
    grant_resume = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      grant_desc   = grant_desc | (cand_desc[p] & {DESC_W{grant[p]}});
      grant_index  = grant_index | (cand_index[p] & {INDEX_W{grant[p]}});
      grant_pre    = grant_pre | (grant[p] & ~take_exp[p]);
      grant_resume = grant_resume | (grant[p] & take_res[p]);
    end
  end

  assign grant_port = encode_port(grant);

  // Register the transmit descriptor
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= grant_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (grant_valid) begin
      tx_desc[TX_PORT_LSB +: PORT_W]   <= grant_port;
      tx_desc[TX_PRE_BIT]              <= grant_pre;
      tx_desc[TX_TC_LSB +: 3]          <= grant_desc[DS_TC_LSB +: 3];
      tx_desc[TX_LEN_LSB +: 14]        <= grant_desc[DS_LEN_LSB +: 14];
      tx_desc[TX_HANDLE_LSB +: 20]     <= grant_desc[DS_HANDLE_LSB +: 20];
      tx_desc[TX_INDEX_LSB +: INDEX_W] <= grant_index;
      tx_desc[TX_RESUME_BIT]           <= grant_resume;
      tx_desc[TX_GEN_BIT]              <= generation;
      tx_desc[TX_LAUNCH_W-1:0]         <= grant_desc[TX_LAUNCH_W-1:0];
    end
  end

  // Invert the generation at the end of a core reset

  logic rst_n_d;

  always_ff @(posedge clk) begin
    rst_n_d <= rst_n;
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_both_n) begin
      generation <= 1'b0;
    end else if (rst_n && !rst_n_d) begin
      generation <= ~generation;
    end
  end

  // Register completions

  logic                 in_valid;
  logic [31:0]          in_data;
  logic [1:0]           in_kind;
  logic [INDEX_W-1:0]   in_index;
  logic                 in_flight;
  logic                 in_live;
  logic [NUM_DESC/16-1:0][15:0] inflight_word;
  logic [NUM_DESC-1:0]  inflight_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_ready <= 1'b0;
      in_valid  <= 1'b0;
    end else begin
      cpl_ready <= 1'b1;
      in_valid  <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_valid && cpl_ready) begin
      in_data <= cpl_data;
    end
  end

  // Check in-flight state and generation
  // A done applied in this cycle is forwarded, so that a repeated done of one
  // index is dropped.
  assign in_kind   = in_data[CPL_KIND_LSB +: 2];
  assign in_index  = in_data[CPL_INDEX_LSB +: INDEX_W];
  assign in_flight = inflight_q[in_index] & ~(chk_done & (chk_index == in_index));
  assign in_live   = in_flight & (in_data[CPL_GEN_BIT] == generation);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      chk_done    <= 1'b0;
      chk_preempt <= 1'b0;
      chk_resumed <= 1'b0;
      chk_drop    <= 1'b0;
    end else begin
      chk_done    <= in_valid & (in_kind == KIND_DONE) & in_live;
      chk_preempt <= in_valid & (in_kind == KIND_PREEMPTED) & in_live;
      chk_resumed <= in_valid & (in_kind == KIND_RESUMED);
      chk_drop    <= in_valid & ((in_kind == 2'd3) | ((in_kind != KIND_RESUMED) & ~in_live));
    end
  end

  always_ff @(posedge unit_clk) begin
    if (in_valid) begin
      chk_port  <= in_data[CPL_PORT_LSB +: PORT_W];
      chk_index <= in_index;
      chk_bytes <= in_data[CPL_BYTES_LSB +: BYTES_W];
    end
  end

  // Apply a done completion
  assign free_valid    = chk_done;
  assign free_index    = chk_index;
  assign occ_dec_valid = chk_done;
  assign occ_dec_port  = chk_port;

  // Set in-flight bits from the transmit register and clear them on done, one
  // 16-bit word at a time, a set winning over a clear
  logic [INDEX_W-1:0]       tx_index;
  logic [NUM_DESC/16-1:0]   inflight_set;
  logic [NUM_DESC/16-1:0]   inflight_clear;
  logic [15:0]              inflight_set_bit;
  logic [15:0]              inflight_clear_bit;

  assign tx_index           = tx_desc[TX_INDEX_LSB +: INDEX_W];
  assign inflight_set_bit   = 16'd1 << tx_index[3:0];
  assign inflight_clear_bit = 16'd1 << chk_index[3:0];

  always_comb begin
    for (int w = 0; w < NUM_DESC / 16; w++) begin
      inflight_set[w]   = tx_valid && tx_index[INDEX_W-1:4] == (INDEX_W-4)'(w);
      inflight_clear[w] = chk_done && chk_index[INDEX_W-1:4] == (INDEX_W-4)'(w);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int w = 0; w < NUM_DESC / 16; w++) begin
      if (!rst_n) begin
        inflight_word[w] <= '0;
      end else if (inflight_set[w] || inflight_clear[w]) begin
        inflight_word[w] <= (inflight_word[w] & ~(inflight_clear[w] ? inflight_clear_bit : 16'd0))
                          | (inflight_set[w] ? inflight_set_bit : 16'd0);
      end
    end
  end

  assign inflight_q = inflight_word;

  // Count drops and resumes, saturating
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      cnt_cpl_drops   <= '0;
      cnt_cpl_resumed <= '0;
    end else begin
      if (chk_drop && cnt_cpl_drops != '1) begin
        cnt_cpl_drops <= cnt_cpl_drops + 32'd1;
      end
      if (chk_resumed && cnt_cpl_resumed != '1) begin
        cnt_cpl_resumed <= cnt_cpl_resumed + 32'd1;
      end
    end
  end

  // Open the unit's clock gate while a segment, fetch, prefetch entry, grant,
  // completion, resume, credit return or new credit limit is in work. The
  // reset and the cycle after it are included, because the generation and
  // some requests take rst_n as data.
  // Copy the reset beside the gate from the reset's own input, so that the
  // enable does not wait for the reset's buffer tree
  logic reset_open;
  logic reset_tail;

  always_ff @(posedge clk) begin
    reset_open <= !rst_next_n;
    reset_tail <= reset_open;
  end

  assign unit_wake = reset_open || reset_tail || rel_valid || list_busy != '0 || port_busy != '0
                  || cand_valid_q != '0 || cand_any_q != '0 || f1_valid || f2_valid
                  || f3_list_hit != '0 || f3_res_hit != '0 || tx_valid || in_valid
                  || chk_done || chk_preempt || chk_resumed || chk_drop || cfg_changed
                  || e1_valid || ds_busy != '0 || np_read_busy != '0;

  cqm_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_wake),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  assign bank_clk = unit_clk;

  // Check invariants

  a_one_grant: assert property (@(posedge clk) $onehot0(grant));
  a_bank_free: assert property (@(posedge clk)
    (ds_we & issue_bank) == 4'b0);
  a_write_bank: assert property (@(posedge clk) disable iff (!rst_n)
    dwr_valid |-> dwr_bank_busy[dwr_index[1:0]]);

endmodule
