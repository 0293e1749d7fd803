--- a/rtl/cqm.sv
+++ b/rtl/cqm.sv
@@ -133,4 +133,5 @@
   logic [NUM_PORTS-1:0][SHIFT_W-1:0]  cfg_shift;
   logic [NUM_PORTS-1:0][CREDIT_W-1:0] cfg_credit_limit;
+  logic [NUM_PORTS-1:0][3:0]          cfg_minimum;
 
   // Status and counters
@@ -264,4 +265,5 @@
     .cfg_alpha            (cfg_alpha),
     .cfg_enable           (cfg_enable),
+    .cfg_minimum          (cfg_minimum),
     .s_eff                (s_eff),
     .slot_start           (slot_start),
@@ -458,4 +460,5 @@
     .cfg_shift            (cfg_shift),
     .cfg_credit_limit     (cfg_credit_limit),
+    .cfg_minimum          (cfg_minimum),
     .free_count           (free_count),
     .occ                  (occ),
--- a/rtl/cqm_admit.sv
+++ b/rtl/cqm_admit.sv
@@ -16,4 +16,5 @@
   input  logic [2:0]                          cfg_alpha,
   input  logic [NUM_PORTS-1:0]                cfg_enable,
+  input  logic [NUM_PORTS-1:0][3:0]           cfg_minimum,
 
   input  logic [NUM_PORTS-1:0][SHIFT_W-1:0]   s_eff,
@@ -245,4 +246,19 @@
   assign below_threshold = {3'b0, e1_occ} < threshold;
 
+  // Guaranteed minimum, while 32 descriptors stay free
+  logic [3:0]  minimum_sel;
+  logic        below_minimum;
+
+  always_comb begin
+    minimum_sel = '0;
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      if (e1_hot[p]) begin
+        minimum_sel = minimum_sel | cfg_minimum[p];
+      end
+    end
+  end
+
+  assign below_minimum = (e1_occ < COUNT_W'(minimum_sel)) & (free_count > COUNT_W'(32));
+
   // Decision
   logic        free_empty;
@@ -256,5 +272,5 @@
   assign free_empty = free_count == '0;
   assign decide     = e1_valid_q & ~e1_stall & ~shift_stale & (alloc_valid | free_empty);
-  assign admit_ok   = rules_pass & below_threshold;
+  assign admit_ok   = rules_pass & (below_threshold | below_minimum);
   assign admit      = decide & admit_ok;
   assign refuse     = decide & ~admit_ok;
--- a/rtl/cqm_regs.sv
+++ b/rtl/cqm_regs.sv
@@ -37,4 +37,5 @@
   output logic [NUM_PORTS-1:0][SHIFT_W-1:0]    cfg_shift,
   output logic [NUM_PORTS-1:0][CREDIT_W-1:0]   cfg_credit_limit,
+  output logic [NUM_PORTS-1:0][3:0]            cfg_minimum,
 
   // Status
@@ -286,4 +287,5 @@
   logic [NUM_PORTS-1:0][SHIFT_W-1:0] shift_q;
   logic [NUM_PORTS-1:0][CREDIT_W-1:0] credit_q;
+  logic [NUM_PORTS-1:0][3:0]         minimum_q;
 
   // Reserved entry bits read as zero whatever the array holds
@@ -400,5 +402,5 @@
   always_comb begin
     for (int p = 0; p < NUM_PORTS; p++) begin
-      port_cfg_word[p]    = {12'd0, credit_q[p], 3'd0, shift_q[p], 7'd0, enable_q[p]};
+      port_cfg_word[p]    = {4'd0, minimum_q[p], 4'd0, credit_q[p], 3'd0, shift_q[p], 7'd0, enable_q[p]};
       port_status_word[p] = {4'd0, resume_pending[p], gate_hold[p], gate_pre_open[p], gate_exp_open[p],
                              2'd0, n_slot[p], outstanding[p], 1'b0, occ[p]};
@@ -469,4 +471,5 @@
         credit_q[p] <= CREDIT_W'(CREDIT_RESET);
       end
+      minimum_q <= '0;
     end
     else if (core_state == C_ACCESS && c_we && dec_port && c_addr[3:2] == 2'd0) begin
@@ -481,4 +484,7 @@
           credit_q[p] <= c_wdata[19:16];
         end
+        if (c_port_sel[p] && c_wstrb[3]) begin
+          minimum_q[p] <= c_wdata[27:24];
+        end
       end
     end
@@ -500,4 +506,5 @@
   assign cfg_shift        = shift_q;
   assign cfg_credit_limit = credit_q;
+  assign cfg_minimum      = minimum_q;
 
   // Drive the gate control list request from the latched command
