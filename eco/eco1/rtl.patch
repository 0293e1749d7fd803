diff --git a/rtl/cqm.sv b/rtl/cqm.sv
index 5ee36fd..0085558 100644
--- a/rtl/cqm.sv
+++ b/rtl/cqm.sv
@@ -132,6 +132,7 @@ module cqm
   logic [NUM_PORTS-1:0]               cfg_enable;
   logic [NUM_PORTS-1:0][SHIFT_W-1:0]  cfg_shift;
   logic [NUM_PORTS-1:0][CREDIT_W-1:0] cfg_credit_limit;
+  logic [NUM_PORTS-1:0][3:0]          cfg_minimum;
   logic                               cfg_changed;
 
   // Status and counters
@@ -276,6 +277,7 @@ module cqm
     .free_data            (free_data),
     .cfg_alpha            (cfg_alpha),
     .cfg_enable           (cfg_enable),
+    .cfg_minimum          (cfg_minimum),
     .s_eff                (s_eff),
     .slot_start           (slot_start),
     .slot_closed          (slot_closed),
@@ -470,6 +472,7 @@ module cqm
     .axi_rst_n            (axi_rst_regs_n),
     .scan_en              (scan_en),
     .core_ready           (gate_ready),
+    .cfg_minimum          (cfg_minimum),
     .axi_awvalid          (axi_awvalid),
     .axi_awready          (axi_awready),
     .axi_awaddr           (axi_awaddr),
diff --git a/rtl/cqm_admit.sv b/rtl/cqm_admit.sv
index 4ec2b8e..0db4d43 100644
--- a/rtl/cqm_admit.sv
+++ b/rtl/cqm_admit.sv
@@ -17,6 +17,7 @@ module cqm_admit
 
   input  logic [2:0]                          cfg_alpha,
   input  logic [NUM_PORTS-1:0]                cfg_enable,
+  input  logic [NUM_PORTS-1:0][3:0]           cfg_minimum,
 
   input  logic [NUM_PORTS-1:0][SHIFT_W-1:0]   s_eff,
   input  logic [NUM_PORTS-1:0][LAUNCH_W-1:0]  slot_start,
@@ -252,6 +253,21 @@ module cqm_admit
 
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
   logic        decide;
@@ -263,7 +279,7 @@ module cqm_admit
 
   assign free_empty = free_count == '0;
   assign decide     = e1_valid_q & ~e1_stall & ~shift_stale & (alloc_valid | free_empty);
-  assign admit_ok   = rules_pass & below_threshold;
+  assign admit_ok   = rules_pass & (below_threshold | below_minimum);
   assign admit      = decide & admit_ok;
   assign refuse     = decide & ~admit_ok;
   assign e1_load    = ~e1_valid_q | decide;
diff --git a/rtl/cqm_regs.sv b/rtl/cqm_regs.sv
index 9248095..5ae1324 100644
--- a/rtl/cqm_regs.sv
+++ b/rtl/cqm_regs.sv
@@ -36,6 +36,7 @@ module cqm_regs
   // Configuration
   output logic [2:0]                           cfg_alpha,
   output logic [NUM_PORTS-1:0]                 cfg_enable,
+  output logic [NUM_PORTS-1:0][3:0]            cfg_minimum,
   output logic [NUM_PORTS-1:0][SHIFT_W-1:0]    cfg_shift,
   output logic [NUM_PORTS-1:0][CREDIT_W-1:0]   cfg_credit_limit,
   output logic                                 cfg_changed,
@@ -294,6 +295,7 @@ module cqm_regs
   logic [NUM_PORTS-1:0]              enable_q;
   logic [NUM_PORTS-1:0][SHIFT_W-1:0] shift_q;
   logic [NUM_PORTS-1:0][CREDIT_W-1:0] credit_q;
+  logic [NUM_PORTS-1:0][3:0]         minimum_q;
 
   // Reserved entry bits read as zero whatever the array holds
   localparam logic [31:0] GCL_READ_MASK = 32'hE0FF_FFFF;
@@ -416,7 +418,7 @@ module cqm_regs
   // Assemble the port words
   always_comb begin
     for (int p = 0; p < NUM_PORTS; p++) begin
-      port_cfg_word[p]    = {12'd0, credit_q[p], 3'd0, shift_q[p], 7'd0, enable_q[p]};
+      port_cfg_word[p]    = {4'd0, minimum_q[p], 4'd0, credit_q[p], 3'd0, shift_q[p], 7'd0, enable_q[p]};
       port_status_word[p] = {4'd0, resume_pending[p], gate_hold[p], gate_pre_open[p], gate_exp_open[p],
                              2'd0, n_slot[p], outstanding[p], 1'b0, occ[p]};
       port_resume_word[p] = {6'd0, resume_index[p], 2'd0, resume_bytes[p]};
@@ -485,6 +487,7 @@ module cqm_regs
         shift_q[p]  <= SHIFT_W'(SHIFT_RESET);
         credit_q[p] <= CREDIT_W'(CREDIT_RESET);
       end
+      minimum_q <= '0;
     end
     else if (core_state == C_ACCESS && c_we && dec_port && c_addr[3:2] == 2'd0) begin
       for (int p = 0; p < NUM_PORTS; p++) begin
@@ -497,6 +500,9 @@ module cqm_regs
         if (c_port_sel[p] && c_wstrb[2]) begin
           credit_q[p] <= c_wdata[19:16];
         end
+        if (c_port_sel[p] && c_wstrb[3]) begin
+          minimum_q[p] <= c_wdata[27:24];
+        end
       end
     end
   end
@@ -527,6 +533,7 @@ module cqm_regs
   assign cfg_enable       = enable_q;
   assign cfg_shift        = shift_q;
   assign cfg_credit_limit = credit_q;
+  assign cfg_minimum      = minimum_q;
 
   // Drive the gate control list request from the latched command
   assign gcl_req   = gcl_req_q;
