diff --git a/tb/cqm_tb.sv b/tb/cqm_tb.sv
--- a/tb/cqm_tb.sv
+++ b/tb/cqm_tb.sv
@@ -2126,7 +2126,7 @@
     axi_write(REG_CTRL, 32'h0000_0005);
     expect_reg(REG_CTRL, 32'h5);
     axi_write(16'h0130, 32'hFFFF_FFFF);
-    expect_reg(16'h0130, 32'h000F_1801);
+    expect_reg(16'h0130, 32'h0F0F_1801);
     axi_write(16'h0130, 32'h0000_0300);
     expect_reg(16'h0130, 32'h0000_0800);
     axi_write(16'h0130, 32'h0000_1400);
@@ -4475,6 +4475,175 @@
     end
   endtask
 
+  // Held completions of a port
+  function automatic int held_of(int p);
+    int n;
+    n = 0;
+    foreach (held_port[i]) if (held_port[i] == p) n++;
+    return n;
+  endfunction
+
+  // Wait until every admitted frame of a port is sent and its completion held
+  task automatic wait_all_held(int p);
+    int n;
+    n = 0;
+    while (held_of(p) < model.occupancy(p) && n < 8000) begin
+      wait_cycles(8);
+      n += 8;
+    end
+    if (n >= 8000) model.mismatch($sformatf("port %0d: %0d of %0d frames sent after 8000 cycles", p, held_of(p), model.occupancy(p)));
+  endtask
+
+  // Release the first held completions of a port, one a cycle
+  task automatic release_some(int p, int count);
+    int i;
+    int n;
+    i = 0;
+    n = 0;
+    while (i < held_cpl.size() && n < count) begin
+      if (held_port[i] == p) begin
+        push_cpl(cycle + 1 + n, held_cpl[i]);
+        held_cpl.delete(i);
+        held_port.delete(i);
+        n++;
+      end
+      else i++;
+    end
+    if (n < count) model.mismatch($sformatf("port %0d holds %0d completions, %0d wanted", p, n, count));
+  endtask
+
+  // Enqueue frames for a port, one a cycle in groups of 16, each group for a
+  // slot whose event is far enough ahead that none is late, and wait for
+  // their decisions
+  task automatic offer_frames(int p, int count);
+    int n;
+    n = 0;
+    while (n < count) begin
+      longint j;
+      j = safe_slot(p, 100);
+      for (int k = 0; k < 16 && n < count; k++) begin
+        enqueue_at(cycle + 1 + k, make_desc(p, 1'(n % 2), launch_in(p, j)));
+        n++;
+      end
+      while (enq_q.size() > 0) wait_cycles(1);
+    end
+    wait_cycles(12);
+  endtask
+
+  // Bring the free count down to a value with frames of the port that holds
+  // the fewest, other than port p. Decisions may slip while the allocator has
+  // no index ready, so the fill is not strict.
+  task automatic fill_to(int p, int free);
+    int q;
+    q = p == 0 ? 1 : 0;
+    for (int r = 0; r < 16; r++) begin
+      if (r != p && model.occupancy(r) < model.occupancy(q)) q = r;
+    end
+    model.strict_mode = 1'b0;
+    if (model.free_count() > free) offer_frames(q, model.free_count() - free);
+    model.strict_mode = 1'b1;
+    if (model.free_count() != free) model.mismatch($sformatf("free count %0d, wanted %0d", model.free_count(), free));
+  endtask
+
+  // Bring the free count up to a value with completions of the port that
+  // holds the most, other than port p
+  task automatic free_to(int p, int free);
+    int q;
+    q = p == 0 ? 1 : 0;
+    for (int r = 0; r < 16; r++) begin
+      if (r != p && model.occupancy(r) > model.occupancy(q)) q = r;
+    end
+    wait_all_held(q);
+    release_some(q, free - model.free_count());
+    while (model.free_count() < free) wait_cycles(4);
+  endtask
+
+  function automatic bit [15:0] port_cfg_addr(int p);
+    return 16'h0100 + 16'(p * 16);
+  endfunction
+
+  // Guaranteed minimum on every port, with every completion held, so that
+  // the free count is exact. Alpha 2^-4 puts the threshold at 2 near 36 free.
+  // The schedule starts well past any slot of a test before it in the run.
+  task automatic test_minimum();
+    plan_open(16'hFFFF, 7);
+    cpl_hold = 16'hFFFF;
+    bring_up(16'hFFFF, 8, 15, 3, 64'h0000_0130_0000_0000, 63);
+    $display("[%0d] fill the pool to 36 free", cycle);
+    model.strict_mode = 1'b0;
+    for (int p = 0; p < 16; p++) offer_frames(p, p < 12 ? 62 : 61);
+    model.strict_mode = 1'b1;
+    if (model.free_count() != 36) model.mismatch($sformatf("free count %0d after the fill, wanted 36", model.free_count()));
+
+    for (int p = 0; p < 16; p++) begin
+      $display("[%0d] port %0d: empty it, then 36 free", cycle, p);
+      set_alpha(3);
+      wait_all_held(p);
+      release_held(p);
+      while (model.occupancy(p) > 0) wait_cycles(4);
+      fill_to(p, 36);
+      set_alpha(-4);
+      expect_reg(port_cfg_addr(p), 32'h0, 32'h0F00_0000, "minimum after the reset");
+
+      // A minimum of 0 changes nothing: occupancy 0 and 1 pass the threshold, 2 is refused
+      $display("[%0d] port %0d: minimum 0", cycle, p);
+      offer_frames(p, 4);
+      if (model.occupancy(p) != 2) model.mismatch($sformatf("port %0d holds %0d, expected 2", p, model.occupancy(p)));
+
+      // Minimum 15: occupancy 2 and 3 go in with 34 and 33 free, and 32 free refuses occupancy 4
+      $display("[%0d] port %0d: minimum 15 at 34, 33 and 32 free", cycle, p);
+      axi_write(port_cfg_addr(p), 32'hF00_0000, 4'b1000);
+      expect_reg(port_cfg_addr(p), 32'h0F0F_0000, 32'h0F0F_0000, "minimum 15 written alone");
+      offer_frames(p, 4);
+      if (model.occupancy(p) != 4) model.mismatch($sformatf("port %0d holds %0d, expected 4", p, model.occupancy(p)));
+
+      // Minimum 9 at 100 free, where the threshold is 6: fill port p up to 9
+      $display("[%0d] port %0d: minimum 9 up to occupancy 9", cycle, p);
+      free_to(p, 100);
+      axi_write(port_cfg_addr(p), 32'h900_0000, 4'b1000);
+      offer_frames(p, 7);
+      if (model.occupancy(p) != 9) model.mismatch($sformatf("port %0d holds %0d, expected 9", p, model.occupancy(p)));
+
+      // A completion of port p in each cycle around the decision of a frame at occupancy 9
+      for (int rel = -3; rel <= 2; rel++) begin
+        longint t;
+        int i;
+        while (held_of(p) == 0) wait_cycles(4);
+        t = cycle + 4;
+        i = 0;
+        while (held_port[i] != p) i++;
+        push_cpl(t + rel, held_cpl[i]);
+        held_cpl.delete(i);
+        held_port.delete(i);
+        enqueue_at(t, make_desc(p, 1'b0, launch_in(p, safe_slot(p, 60))));
+        wait_cycles(20);
+        while (model.occupancy(p) < 9) offer_frames(p, 1);
+      end
+
+      // The field written while frames of the port flow
+      $display("[%0d] port %0d: minimum written while frames flow", cycle, p);
+      begin
+        longint j;
+        j = safe_slot(p, 200);
+        for (int n = 0; n < 48; n++) enqueue_at(cycle + 2 + 2 * n, make_desc(p, 1'b0, launch_in(p, j)));
+        wait_cycles(3);
+        axi_write(port_cfg_addr(p), 32'hC00_0000, 4'b1000);
+        axi_write(port_cfg_addr(p), 32'h0, 4'b1000);
+        while (enq_q.size() > 0) wait_cycles(1);
+        wait_cycles(12);
+      end
+    end
+
+    model.strict_mode = 1'b0;
+    set_alpha(0);
+    cpl_hold = '0;
+    release_held();
+    plan_ahead(16'hFFFF, 63);
+    drain(30000);
+    check_counters();
+    check_quiet_state(16'hFFFF);
+  endtask
+
   // End of the run
   task automatic finish_run();
     finished = 1'b1;
@@ -4542,10 +4711,16 @@
   initial begin
     wait (started);
     if (test_name == "refusals") begin
-      watchdog_cycles = 16000;
+      watchdog_cycles = 140000;
       test_refusals();
+      test_minimum();
       refusals_done = 1'b1;
     end
+    if (test_name == "minimum") begin
+      watchdog_cycles = 120000;
+      test_minimum();
+      finish_run();
+    end
   end
 
   initial begin
@@ -4719,7 +4894,8 @@
     if (!(test_name inside {"workload", "idle", "release_latency", "same_list", "refusals", "axi_gcl", "reset_core", "reset_axi",
                             "review_release", "review_append", "review_schedules", "review_hold", "review_mac", "review_behind",
                             "reset_core_write", "slot_width_change",
-                            "gate_events_together", "tod_step_due", "realign_edge"})) begin
+                            "gate_events_together", "tod_step_due",
+                            "minimum", "realign_edge"})) begin
       model.bench_fault($sformatf("unknown test %s", test_name));
       finish_run();
     end
