diff --git a/rtl/cqm.sv b/rtl/cqm.sv
index 0085558..00b5b6d 100644
--- a/rtl/cqm.sv
+++ b/rtl/cqm.sv
@@ -117,6 +117,10 @@ module cqm
   logic [NUM_PORTS-1:0]               gate_exp_open;
   logic [NUM_PORTS-1:0]               gate_pre_open;
   logic [NUM_PORTS-1:0]               gate_hold;
+  logic [NUM_PORTS-1:0]               port_holding;
+  logic                               miss_clear;
+  logic                               miss_flag;
+  logic [PORT_W-1:0]                  miss_port;
 
   // Release to the transmit selector
   logic                gate_ready;
@@ -386,6 +390,7 @@ module cqm
     .stage_valid   (stage_valid),
     .drain_busy    (drain_busy),
     .rel_ready     (rel_ready),
+    .port_holding  (port_holding),
     .gate_exp_open (gate_exp_open),
     .gate_pre_open (gate_pre_open),
     .gate_hold     (gate_hold),
@@ -398,6 +403,9 @@ module cqm
     .gcl_wdata     (gcl_wdata),
     .gcl_wstrb     (gcl_wstrb),
     .gcl_ack       (gcl_ack),
+    .miss_clear    (miss_clear),
+    .miss_flag     (miss_flag),
+    .miss_port     (miss_port),
     .gcl_rdata     (gcl_rdata),
     .gcl_mreq      (gcl_mreq),
     .gcl_mwe       (gcl_mwe),
@@ -447,6 +455,7 @@ module cqm
     .cfg_changed      (cfg_changed),
     .outstanding      (outstanding),
     .resume_pending   (resume_pending),
+    .port_holding     (port_holding),
     .resume_bytes     (resume_bytes),
     .resume_index     (resume_index),
     .cnt_cpl_drops    (cnt_cpl_drops),
@@ -503,6 +512,9 @@ module cqm
     .gate_pre_open        (gate_pre_open),
     .gate_hold            (gate_hold),
     .resume_pending       (resume_pending),
+    .miss_flag            (miss_flag),
+    .miss_port            (miss_port),
+    .miss_clear           (miss_clear),
     .resume_bytes         (resume_bytes),
     .resume_index         (resume_index),
     .cnt_refuse_threshold (cnt_refuse_threshold),
diff --git a/rtl/cqm_gate.sv b/rtl/cqm_gate.sv
index 8d78cc0..7e9f3ee 100644
--- a/rtl/cqm_gate.sv
+++ b/rtl/cqm_gate.sv
@@ -30,6 +30,7 @@ module cqm_gate
 
   // Transmit selector
   input  logic [NUM_PORTS-1:0]               rel_ready,
+  input  logic [NUM_PORTS-1:0]               port_holding,
   output logic [NUM_PORTS-1:0]               gate_exp_open,
   output logic [NUM_PORTS-1:0]               gate_pre_open,
   output logic [NUM_PORTS-1:0]               gate_hold,
@@ -43,6 +44,9 @@ module cqm_gate
   input  logic [31:0]                        gcl_wdata,
   input  logic [3:0]                         gcl_wstrb,
   output logic                               gcl_ack,
+  input  logic                               miss_clear,
+  output logic                               miss_flag,
+  output logic [PORT_W-1:0]                  miss_port,
   output logic [31:0]                        gcl_rdata,
 
   // Gate control list banks
@@ -746,6 +750,47 @@ module cqm_gate
     end
   end
 
+  // Launch-miss flag: the first port that takes an event while the
+  // selector still holds a frame of that port. It lives here, where every
+  // event is taken: the engine's clock gate is open in each cycle in which
+  // ev_take is set, and in the cycle of miss_clear, which comes with
+  // cfg_changed. A miss in the cycle of the clear sets the flag again.
+  logic [NUM_PORTS-1:0] event_taken;
+  logic [NUM_PORTS-1:0] miss;
+  logic [PORT_W-1:0]    miss_lowest;
+  logic                 miss_flag_q;
+  logic [PORT_W-1:0]    miss_port_q;
+
+  assign event_taken = ev_take;
+  assign miss        = event_taken & port_holding;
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
+  always_ff @(posedge unit_clk) begin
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
+  assign miss_flag = miss_flag_q;
+  assign miss_port = miss_port_q;
+
   // Step each port through its slot
   always_ff @(posedge unit_clk) begin
     if (!rst_n) begin
diff --git a/rtl/cqm_regs.sv b/rtl/cqm_regs.sv
index 5ae1324..5d2b7bf 100644
--- a/rtl/cqm_regs.sv
+++ b/rtl/cqm_regs.sv
@@ -50,6 +50,9 @@ module cqm_regs
   input  logic [NUM_PORTS-1:0]                 gate_pre_open,
   input  logic [NUM_PORTS-1:0]                 gate_hold,
   input  logic [NUM_PORTS-1:0]                 resume_pending,
+  input  logic                                 miss_flag,
+  input  logic [PORT_W-1:0]                    miss_port,
+  output logic                                 miss_clear,
   input  logic [NUM_PORTS-1:0][13:0]           resume_bytes,
   input  logic [NUM_PORTS-1:0][INDEX_W-1:0]    resume_index,
   input  logic [31:0]                          cnt_refuse_threshold,
@@ -302,6 +305,10 @@ module cqm_regs
 
   logic                              gcl_req_q;
 
+  // Launch-miss flag, which the gate engine holds
+  logic                              miss_word;
+  logic                              miss_clear_q;
+
   // Hold off until the core has left reset for two cycles
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -399,13 +406,17 @@ module cqm_regs
     end
   end
 
+  // The launch-miss word is decoded from the latched address, which equals
+  // the one-hot select in the decode cycle and needs no select register.
+  assign miss_word = c_addr[5:2] == 4'(WORD_LAUNCH_MISS);
+
   // Select the global word
   always_ff @(posedge unit_clk) begin
     if (core_state == C_DECODE) begin
       global_rd_q <= ({32{c_word_sel[WORD_ID]}} & ID_VALUE)
                    | ({32{c_word_sel[WORD_CTRL]}} & {29'd0, alpha_q})
                    | ({32{c_word_sel[WORD_STATUS]}} & {15'd0, ready_c, 5'd0, free_count})
-                   | ({32{c_word_sel[WORD_LAUNCH_MISS]}} & 32'd0)
+                   | ({32{miss_word}} & {27'd0, miss_flag, miss_port})
                    | ({32{c_word_sel[WORD_REFUSE_THR]}} & cnt_refuse_threshold)
                    | ({32{c_word_sel[WORD_REFUSE_LATE]}} & cnt_refuse_late)
                    | ({32{c_word_sel[WORD_REFUSE_HOR]}} & cnt_refuse_horizon)
@@ -507,6 +518,20 @@ module cqm_regs
     end
   end
 
+  // A write of 1 to LAUNCH_MISS bit 4 clears the flag in the cycle after it
+  // is applied, the cycle of cfg_changed, in which the gate engine's clock
+  // gate is open
+  always_ff @(posedge unit_clk) begin
+    if (!rst_n) begin
+      miss_clear_q <= 1'b0;
+    end
+    else begin
+      miss_clear_q <= core_state == C_ACCESS && c_we && dec_global && miss_word && c_wstrb[0] && c_wdata[4];
+    end
+  end
+
+  assign miss_clear = miss_clear_q;
+
   // Limit the slot shift to its legal range
   function automatic logic [SHIFT_W-1:0] clamp_shift(input logic [SHIFT_W-1:0] value);
     if (value < SHIFT_W'(SHIFT_MIN)) begin
diff --git a/rtl/cqm_txsel.sv b/rtl/cqm_txsel.sv
index 5a0f8b0..a9da987 100644
--- a/rtl/cqm_txsel.sv
+++ b/rtl/cqm_txsel.sv
@@ -55,6 +55,7 @@ module cqm_txsel
   input  logic                               cfg_changed,
   output logic [NUM_PORTS-1:0][CREDIT_W-1:0] outstanding,
   output logic [NUM_PORTS-1:0]               resume_pending,
+  output logic [NUM_PORTS-1:0]               port_holding,
   output logic [NUM_PORTS-1:0][13:0]         resume_bytes,
   output logic [NUM_PORTS-1:0][INDEX_W-1:0]  resume_index,
   output logic [31:0]                        cnt_cpl_drops,
@@ -146,6 +147,7 @@ module cqm_txsel
   logic [NUM_LISTS-1:0]                 list_issue;
   logic [NUM_LISTS-1:0]                 list_avail;
   logic [NUM_LISTS-1:0]                 list_queue_empty;
+  logic [NUM_LISTS-1:0]                 list_holding;
   logic [NUM_LISTS-1:0][DESC_W-1:0]     head_desc;
   logic [NUM_LISTS-1:0][INDEX_W-1:0]    head_index;
   logic [NUM_LISTS-1:0]                 pop;
@@ -303,6 +305,7 @@ module cqm_txsel
     assign list_fetchable[l] = cur_valid_q & ~chase_q & (total_q < CNT_W'(DEPTH));
     assign list_idle[l]      = ~cur_valid_q & (total_q < CNT_W'(DEPTH));
     assign list_avail[l]     = (cnt_q != '0) | f3_list_hit[l];
+    assign list_holding[l]   = cur_valid_q | queued_q | (total_q != '0);
 
     // Hold each prefetch entry behind its own clock gate
     logic [DEPTH-1:0][DESC_W-1:0]  entry_desc;
@@ -730,6 +733,7 @@ module cqm_txsel
 
     assign port_busy[p]      = pending_q | busy_q | crd_q[p];
     assign resume_pending[p] = pending_q;
+    assign port_holding[p]   = list_holding[EXP] | list_holding[PRE] | pending_q;
     assign resume_index[p]   = index_q;
     assign resume_bytes[p]   = bytes_q;
     assign res_want[p]       = pending_q & ~fetched_q & ~busy_q;
