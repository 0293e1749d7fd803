--- a/rtl/cqm.sv
+++ b/rtl/cqm.sv
@@ -117,6 +117,8 @@
   logic [NUM_PORTS-1:0]               gate_exp_open;
   logic [NUM_PORTS-1:0]               gate_pre_open;
   logic [NUM_PORTS-1:0]               gate_hold;
+  logic [NUM_PORTS-1:0]               event_taken;
+  logic [NUM_PORTS-1:0]               port_holding;
 
   // Release to the transmit selector
   logic                gate_ready;
@@ -361,6 +363,7 @@
     .stage_valid   (stage_valid),
     .drain_busy    (drain_busy),
     .rel_ready     (rel_ready),
+    .event_taken   (event_taken),
     .gate_exp_open (gate_exp_open),
     .gate_pre_open (gate_pre_open),
     .gate_hold     (gate_hold),
@@ -416,6 +419,7 @@
     .cfg_credit_limit (cfg_credit_limit),
     .outstanding      (outstanding),
     .resume_pending   (resume_pending),
+    .port_holding     (port_holding),
     .resume_bytes     (resume_bytes),
     .resume_index     (resume_index),
     .cnt_cpl_drops    (cnt_cpl_drops),
@@ -465,6 +469,8 @@
     .gate_pre_open        (gate_pre_open),
     .gate_hold            (gate_hold),
     .resume_pending       (resume_pending),
+    .event_taken          (event_taken),
+    .port_holding         (port_holding),
     .resume_bytes         (resume_bytes),
     .resume_index         (resume_index),
     .cnt_refuse_threshold (cnt_refuse_threshold),
--- a/rtl/cqm_gate.sv
+++ b/rtl/cqm_gate.sv
@@ -27,6 +27,7 @@
 
   // Transmit selector
   input  logic [NUM_PORTS-1:0]               rel_ready,
+  output logic [NUM_PORTS-1:0]               event_taken,
   output logic [NUM_PORTS-1:0]               gate_exp_open,
   output logic [NUM_PORTS-1:0]               gate_pre_open,
   output logic [NUM_PORTS-1:0]               gate_hold,
@@ -649,6 +650,9 @@
     end
   end
 
+  // Flag each event taken, by a direct release or ahead of its release
+  assign event_taken = ev_go | (rel_go & rel_direct);
+
   // Step each port through its slot
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/cqm_regs.sv
+++ b/rtl/cqm_regs.sv
@@ -46,6 +46,8 @@
   input  logic [NUM_PORTS-1:0]                 gate_pre_open,
   input  logic [NUM_PORTS-1:0]                 gate_hold,
   input  logic [NUM_PORTS-1:0]                 resume_pending,
+  input  logic [NUM_PORTS-1:0]                 event_taken,
+  input  logic [NUM_PORTS-1:0]                 port_holding,
   input  logic [NUM_PORTS-1:0][13:0]           resume_bytes,
   input  logic [NUM_PORTS-1:0][INDEX_W-1:0]    resume_index,
   input  logic [31:0]                          cnt_refuse_threshold,
@@ -291,6 +293,14 @@
 
   logic                              gcl_req_q;
 
+  // Launch-miss flag
+  logic [NUM_PORTS-1:0]              miss;
+  logic [PORT_W-1:0]                 miss_lowest;
+  logic                              miss_clear;
+  logic                              miss_flag_q;
+  logic [PORT_W-1:0]                 miss_port_q;
+  logic                              miss_word;
+
   // Hold off until the core has left reset for two cycles
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -380,13 +390,17 @@
     end
   end
 
+  // The launch-miss word is decoded from the latched address, which equals
+  // the one-hot select in the decode cycle and needs no select register.
+  assign miss_word = c_addr[5:2] == 4'(WORD_LAUNCH_MISS);
+
   // Select the global word
   always_ff @(posedge clk) begin
     if (core_state == C_DECODE) begin
       global_rd_q <= ({32{c_word_sel[WORD_ID]}} & ID_VALUE)
                    | ({32{c_word_sel[WORD_CTRL]}} & {29'd0, alpha_q})
                    | ({32{c_word_sel[WORD_STATUS]}} & {15'd0, ready_c, 5'd0, free_count})
-                   | ({32{c_word_sel[WORD_LAUNCH_MISS]}} & 32'd0)
+                   | ({32{miss_word}} & {27'd0, miss_flag_q, miss_port_q})
                    | ({32{c_word_sel[WORD_REFUSE_THR]}} & cnt_refuse_threshold)
                    | ({32{c_word_sel[WORD_REFUSE_LATE]}} & cnt_refuse_late)
                    | ({32{c_word_sel[WORD_REFUSE_HOR]}} & cnt_refuse_horizon)
@@ -484,6 +498,36 @@
     end
   end
 
+  // Record the first port that takes an event while it still holds a frame
+  assign miss = event_taken & port_holding;
+
+  always_comb begin
+    miss_lowest = '0;
+    for (int p = NUM_PORTS - 1; p >= 0; p--) begin
+      if (miss[p]) begin
+        miss_lowest = PORT_W'(p);
+      end
+    end
+  end
+
+  assign miss_clear = core_state == C_ACCESS && c_we && dec_global && miss_word && c_wstrb[0] && c_wdata[4];
+
+  // A miss in the cycle of a clearing write sets the flag again
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      miss_flag_q <= 1'b0;
+      miss_port_q <= '0;
+    end
+    else if (miss != '0 && (!miss_flag_q || miss_clear)) begin
+      miss_flag_q <= 1'b1;
+      miss_port_q <= miss_lowest;
+    end
+    else if (miss_clear) begin
+      miss_flag_q <= 1'b0;
+      miss_port_q <= '0;
+    end
+  end
+
   // Limit the slot shift to its legal range
   function automatic logic [SHIFT_W-1:0] clamp_shift(input logic [SHIFT_W-1:0] value);
     if (value < SHIFT_W'(SHIFT_MIN)) begin
--- a/rtl/cqm_txsel.sv
+++ b/rtl/cqm_txsel.sv
@@ -52,6 +52,7 @@
   input  logic [NUM_PORTS-1:0][CREDIT_W-1:0] cfg_credit_limit,
   output logic [NUM_PORTS-1:0][CREDIT_W-1:0] outstanding,
   output logic [NUM_PORTS-1:0]               resume_pending,
+  output logic [NUM_PORTS-1:0]               port_holding,
   output logic [NUM_PORTS-1:0][13:0]         resume_bytes,
   output logic [NUM_PORTS-1:0][INDEX_W-1:0]  resume_index,
   output logic [31:0]                        cnt_cpl_drops,
@@ -132,6 +133,7 @@
   logic [NUM_LISTS-1:0]                 list_issue;
   logic [NUM_LISTS-1:0]                 list_avail;
   logic [NUM_LISTS-1:0]                 list_queue_empty;
+  logic [NUM_LISTS-1:0]                 list_holding;
   logic [NUM_LISTS-1:0][DESC_W-1:0]     head_desc;
   logic [NUM_LISTS-1:0][INDEX_W-1:0]    head_index;
   logic [NUM_LISTS-1:0]                 pop;
@@ -288,6 +290,7 @@
     assign list_fetchable[l] = cur_valid_q & ~chase_q & (total_q < CNT_W'(DEPTH));
     assign list_idle[l]      = ~cur_valid_q & (total_q < CNT_W'(DEPTH));
     assign list_avail[l]     = (cnt_q != '0) | f3_list_hit[l];
+    assign list_holding[l]   = cur_valid_q | queued_q | (total_q != '0);
 
     // Hold each prefetch entry behind its own clock gate
     logic [DEPTH-1:0][DESC_W-1:0]  entry_desc;
@@ -714,6 +717,7 @@
     end
 
     assign resume_pending[p] = pending_q;
+    assign port_holding[p]   = list_holding[EXP] | list_holding[PRE] | pending_q;
     assign resume_index[p]   = index_q;
     assign resume_bytes[p]   = bytes_q;
     assign res_want[p]       = pending_q & ~fetched_q & ~busy_q;
