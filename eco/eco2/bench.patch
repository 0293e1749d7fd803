diff --git a/model/cqm_model.sv b/model/cqm_model.sv
--- a/model/cqm_model.sv
+++ b/model/cqm_model.sv
@@ -1224,6 +1224,27 @@
     endfunction
 
     // Work left before the run can end
+    // Frames from one on that were granted after the event of the slot after
+    // theirs had become due, or less than margin cycles before it, and so may
+    // have been held across it
+    function int granted_late(int first, int margin, output string text);
+      int count;
+      count = 0;
+      text = "";
+      for (int i = first; i < frames.size(); i++) begin
+        cqm_frame f;
+        longint next_due;
+        f = frames[i];
+        if (f.sends == 0 || !f.slot_known || f.rescheduled) continue;
+        next_due = due_of(int'(f.port), f.slot + 1);
+        if (next_due >= 0 && f.tx_cycle + margin > next_due) begin
+          if (count == 0) text = $sformatf("%s sent in cycle %0d, next event due in cycle %0d", frame_text(f), f.tx_cycle, next_due);
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
     function int open_work();
       int n;
       n = eval_q.size() + unresolved_q.size();
diff --git a/tb/cqm_tb.sv b/tb/cqm_tb.sv
--- a/tb/cqm_tb.sv
+++ b/tb/cqm_tb.sv
@@ -1325,6 +1325,7 @@
     $display("[%0d] steady window closes, drain", cycle);
     gen_mode = 0;
     drain(8000);
+    expect_reg(REG_LAUNCH_MISS, 32'h10, 32'h10, "flag after the grant pause and the held resumes");
     $display("FIGURE enqueue_per_cycle %0.4f", win_offered > 0 ? real'(win_accepted) / real'(win_offered) : 0.0);
     $display("FIGURE transmit_per_cycle %0.4f", win_cycles > 0 ? real'(win_tx) / real'(win_cycles) : 0.0);
     $display("window: %0d cycles, %0d offered, %0d accepted, %0d granted, free count down to %0d", win_cycles, win_offered,
@@ -4644,6 +4645,318 @@
     check_quiet_state(16'hFFFF);
   endtask
 
+  // Launch-miss flag
+
+  // Cycles from the acceptance of a register write to the cycle in which the
+  // register file applies it. A write taken at the end of cycle c starts at
+  // the next axi_clk edge, reaches the register file in c+3, and is decoded
+  // in c+4 and applied in c+5.
+  localparam int WRITE_APPLY = 5;
+
+  // The gate engine holds the launch-miss flag and clears it in the cycle
+  // after the register file applies the clearing write
+  localparam int MISS_CLEAR_APPLY = WRITE_APPLY + 1;
+
+  function automatic bit [31:0] miss_word(int p);
+    return 32'h10 | 32'(p);
+  endfunction
+
+  // Wait until the event of a slot has been taken, which happens within the
+  // release window after it is due
+  task automatic wait_event(int p, longint slot);
+    while (model.due_of(p, slot) < 0) wait_cycles(1);
+    wait_cycles(RELEASE_WINDOW + 8);
+  endtask
+
+  // First slot of a port whose event is not yet due
+  function automatic longint pending_slot(int p);
+    longint j;
+    j = model.next_slot[p];
+    while (model.due_of(p, j) >= 0) j++;
+    return j;
+  endfunction
+
+  // S = 20: an express frame released at the start of its slot and granted at
+  // once, with a launch time 200 us later. The time of day is stepped to just
+  // before each event, which fires no passed event.
+  task automatic miss_wide_slot();
+    longint j;
+    bit [19:0] h;
+    for (int i = 0; i < 64; i++) gcl_plan[2][i] = gcl_entry(1'b1, 1'b1, 1'b0, 0);
+    bring_up(16'h0004, 20, 8, 3, 0, 63);
+    j = pending_slot(2);
+    h = next_handle;
+    enqueue_at(cycle + 1, make_desc(2, 1'b0, slot_start(2, j) + 200000));
+    wait_cycles(20);
+    tod_jump_to = plan_event(2, j) - 200;
+    tod_jump = 1'b1;
+    wait_event(2, j);
+    wait_sent(h, cycle + 100);
+    if (sent_cycle(h) < 0 || sent_cycle(h) > model.due_of(2, j) + 64) begin
+      model.mismatch($sformatf("S 20: express frame of port 2 slot %0d not granted within 64 cycles of its event in cycle %0d", j,
+                               model.due_of(2, j)));
+    end
+    $display("[%0d] S 20: port 2 frame with launch time 200 us into slot %0d granted in cycle %0d, event due in cycle %0d", cycle, j,
+             sent_cycle(h), model.due_of(2, j));
+    tod_jump_to = plan_event(2, j + 1) - 200;
+    tod_jump = 1'b1;
+    wait_event(2, j + 1);
+    expect_reg(REG_LAUNCH_MISS, 32'h0, 32'hFFFF_FFFF, "after the next event of a frame granted early in a 2^20 ns slot");
+    drain(2000);
+  endtask
+
+  // Traffic on every port at a quarter of the enqueue rate, so that each
+  // frame is granted long before the next event of its port
+  task automatic miss_workload();
+    int first;
+    int late;
+    string text;
+    plan_open(16'hFFFF, 11);
+    crd_delay_min = 8;
+    crd_delay_max = 24;
+    cpl_delay_min = 8;
+    cpl_delay_max = 24;
+    preempt_pct = 0;
+    bring_up(16'hFFFF, 10, 15, 3, 0, 63);
+    first = model.frames.size();
+    gen_mode = 1;
+    gen_pattern = 0;
+    gen_ahead = 2;
+    gen_near_pct = 20;
+    $display("[%0d] workload on every port, S 10, one enqueue offered in four cycles", cycle);
+    for (int n = 0; n < 6000; n++) begin
+      offer = (n % 4 == 0);
+      if (n % 1000 == 0) plan_ahead(16'hFFFF, 20);
+      wait_cycles(1);
+    end
+    offer = 1'b1;
+    gen_mode = 0;
+    drain(4000);
+    late = model.granted_late(first, 8, text);
+    $display("[%0d] workload: %0d frames granted, %0d of them near or after the next event of their port", cycle,
+             model.frames.size() - first, late);
+    if (late > 0) model.bench_fault($sformatf("workload case needs every frame on time: %s", text));
+    expect_reg(REG_LAUNCH_MISS, 32'h0, 32'hFFFF_FFFF, "after a workload with every frame granted before its next event");
+  endtask
+
+  // Port 9 holds a preemptable frame under hold_req across its next event.
+  // Writes of 0, and of 1 without byte 0, leave the flag set.
+  task automatic miss_hold(output bit [19:0] h);
+    longint j;
+    axi_write(REG_LAUNCH_MISS, 32'h10);
+    j = pending_slot(9);
+    hold_next[9] = 1'b1;
+    put_frame(9, 1'b1, j, 0, h);
+    wait_event(9, j);
+    expect_reg(REG_LAUNCH_MISS, 32'h0, 32'hFFFF_FFFF, "with port 9 holding a frame of its last event");
+    wait_event(9, j + 1);
+    expect_reg(REG_LAUNCH_MISS, miss_word(9), 32'hFFFF_FFFF, "after the next event of port 9");
+    hold_next[9] = 1'b0;
+    wait_sent(h, cycle + 200);
+    axi_write(REG_LAUNCH_MISS, 32'h0);
+    expect_reg(REG_LAUNCH_MISS, miss_word(9), 32'hFFFF_FFFF, "after a write of 0");
+    axi_write(REG_LAUNCH_MISS, 32'h10, 4'b1110);
+    expect_reg(REG_LAUNCH_MISS, miss_word(9), 32'hFFFF_FFFF, "after a write of 1 with byte 0 off");
+  endtask
+
+  // Misses on ports 3 and 12 in turn, port 3 recorded until the flag is
+  // cleared, then the next miss of port 12. Port 3 holds from its event at
+  // 20 ns into each slot, port 12 from its event at 141 ns.
+  task automatic miss_in_turn();
+    longint j;
+    longint k;
+    bit [19:0] h3;
+    bit [19:0] h12;
+    j = pending_slot(3);
+    hold_next[3] = 1'b1;
+    hold_next[12] = 1'b1;
+    put_frame(3, 1'b1, j, 0, h3);
+    put_frame(12, 1'b1, j + 1, 0, h12);
+    wait_event(12, j + 2);
+    $display("[%0d] ports 3 and 12 missed their events of slots %0d and %0d", cycle, j + 1, j + 2);
+    expect_reg(REG_LAUNCH_MISS, miss_word(3), 32'hFFFF_FFFF, "after misses on ports 3 and 12");
+    hold_next[3] = 1'b0;
+    wait_sent(h3, cycle + 200);
+    wait_event(12, pending_slot(12));
+    axi_write(REG_LAUNCH_MISS, 32'h10);
+    expect_reg(REG_LAUNCH_MISS, 32'h0, 32'hFFFF_FFFF, "after a write of 1 between events");
+    wait_event(12, pending_slot(12));
+    expect_reg(REG_LAUNCH_MISS, miss_word(12), 32'hFFFF_FFFF, "after the next miss of port 12");
+    hold_next[12] = 1'b0;
+    wait_sent(h12, cycle + 200);
+  endtask
+
+  // A clearing write applied in the cycle in which port 12 takes an event with
+  // a frame held, and in the cycles around it. The flag records port 3 before
+  // each write. A write applied after the event clears the flag, one applied
+  // in the cycle of the event or before it leaves port 12 recorded.
+  task automatic miss_at_write();
+    bit [19:0] h3;
+    bit [19:0] h12;
+    longint j;
+    longint take;
+    longint apply;
+    int delta;
+    int seen[int];
+    int aim;
+    int trials;
+    axi_op op;
+    bit [31:0] value;
+    j = pending_slot(3);
+    hold_next[3] = 1'b1;
+    hold_next[12] = 1'b1;
+    put_frame(3, 1'b1, j, 0, h3);
+    put_frame(12, 1'b1, j, 0, h12);
+    wait_event(12, j);
+    trials = 0;
+    aim = -2;
+    while (!(seen.exists(0) && (seen.exists(-1) || seen.exists(-2)) && (seen.exists(1) || seen.exists(2))) && trials < 16) begin
+      // Clear after the event of port 12, so that port 3 is recorded next
+      axi_write(REG_LAUNCH_MISS, 32'h10);
+      k_wait_event(3);
+      expect_reg(REG_LAUNCH_MISS, miss_word(3), 32'hFFFF_FFFF, "before a clearing write at an event of port 12");
+
+      // Offer the write so that it applies about aim cycles after the event is taken
+      take = predict_due(plan_event(12, pending_slot(12))) + 1;
+      while (cycle < take - MISS_CLEAR_APPLY - 3 + aim) @(negedge clk);
+      op = axi_new(AXI_WRITE, REG_LAUNCH_MISS, 32'h10, 4'hF, axi_group());
+      axi_submit(op);
+      axi_wait(op);
+      apply = op.accept_clk + MISS_CLEAR_APPLY;
+      take = model.due_of(12, pending_slot(12) - 1) + 1;
+      delta = int'(apply - take);
+      axi_read(REG_LAUNCH_MISS, value);
+      $display("[%0d] clearing write applied in cycle %0d, event of port 12 taken in cycle %0d: LAUNCH_MISS 0x%08h", cycle, apply,
+               take, value);
+      if (delta >= -2 && delta <= 2) begin
+        seen[delta] = 1;
+        if (value != (delta <= 0 ? miss_word(12) : 32'h0)) begin
+          model.mismatch($sformatf("clearing write applied %0d cycles after the event of port 12: LAUNCH_MISS 0x%08h, expected 0x%08h",
+                                   delta, value, delta <= 0 ? miss_word(12) : 32'h0));
+        end
+      end
+      aim = aim >= 2 ? -2 : aim + 1;
+      trials++;
+    end
+    if (!seen.exists(0)) model.bench_fault("no clearing write met an event of port 12 in its cycle");
+    hold_next[3] = 1'b0;
+    hold_next[12] = 1'b0;
+    wait_sent(h3, cycle + 200);
+    wait_sent(h12, cycle + 200);
+  endtask
+
+  // Wait for the next event of a port to be taken
+  task automatic k_wait_event(int p);
+    wait_event(p, pending_slot(p));
+  endtask
+
+  // Cycle in which an event time becomes due: the first cycle whose time of
+  // day three cycles before, plus 3, reaches it. The time advances by 16/15 ns
+  // a cycle.
+  function automatic longint predict_due(longint unsigned e);
+    longint c;
+    longint unsigned t;
+    int acc;
+    c = cycle;
+    t = tod_value;
+    acc = tod_acc;
+    while (t + 3 < e) begin
+      acc = acc + 16;
+      t = t + longint'(acc / 15);
+      acc = acc % 15;
+      c++;
+    end
+    return c + 3;
+  endfunction
+
+  // Ports 5 and 10 miss in one cycle. Both have the same offset, so their
+  // events are due together. Port 5 holds three released slots, so its queue
+  // is full and its event is taken ahead of its release; port 10 holds one
+  // and is released at its event. The lower port number is recorded.
+  task automatic miss_two_ports();
+    longint j;
+    bit [19:0] h5[3];
+    bit [19:0] h10;
+    j = pending_slot(5);
+    hold_next[5] = 1'b1;
+    hold_next[10] = 1'b1;
+    for (int n = 0; n < 3; n++) put_frame(5, 1'b1, j + n, 0, h5[n]);
+    put_frame(10, 1'b1, j + 2, 0, h10);
+    wait_event(5, j + 2);
+    if (model.due_of(5, j + 2) != model.due_of(10, j + 2)) begin
+      model.bench_fault($sformatf("events of ports 5 and 10 due in cycles %0d and %0d", model.due_of(5, j + 2), model.due_of(10, j + 2)));
+    end
+    axi_write(REG_LAUNCH_MISS, 32'h10);
+    expect_reg(REG_LAUNCH_MISS, 32'h0, 32'hFFFF_FFFF, "cleared before ports 5 and 10 miss together");
+    wait_event(5, j + 3);
+    $display("[%0d] ports 5 and 10 took the events of slot %0d due in cycle %0d", cycle, j + 3, model.due_of(5, j + 3));
+    expect_reg(REG_LAUNCH_MISS, miss_word(5), 32'hFFFF_FFFF, "after misses on ports 5 and 10 in one cycle");
+    hold_next[5] = 1'b0;
+    hold_next[10] = 1'b0;
+    for (int n = 0; n < 3; n++) wait_sent(h5[n], cycle + 400);
+    wait_sent(h10, cycle + 400);
+  endtask
+
+  // Each reset alone with the flag set, and a read of the flag offered so
+  // that it is taken in the first cycle after the reset
+  task automatic miss_resets();
+    axi_op op;
+    drain(4000);
+    expect_reg(REG_LAUNCH_MISS, miss_word(9), 32'hFFFF_FFFF, "before the resets");
+
+    $display("[%0d] axi_rst_n low with the flag set", cycle);
+    axi_rst_next = 1'b0;
+    wait_cycles(12);
+    op = axi_new(AXI_READ, REG_LAUNCH_MISS, 32'h0, 4'h0, axi_group());
+    axi_submit(op);
+    axi_rst_next = 1'b1;
+    axi_wait(op);
+    if (op.aborted || op.rdata != miss_word(9)) begin
+      model.mismatch($sformatf("LAUNCH_MISS read in the first cycle after the AXI reset returns 0x%08h, expected 0x%08h", op.rdata,
+                               miss_word(9)));
+    end
+    if (op.addr_taken > axi_reset_end + 3) begin
+      model.mismatch($sformatf("read offered at the end of the AXI reset taken in axi_clk cycle a'+%0d", op.addr_taken - axi_reset_end));
+    end
+
+    $display("[%0d] rst_n low with the flag set", cycle);
+    rst_next = 1'b0;
+    wait_cycles(12);
+    op = axi_new(AXI_READ, REG_LAUNCH_MISS, 32'h0, 4'h0, axi_group());
+    axi_submit(op);
+    rst_next = 1'b1;
+    axi_wait(op);
+    if (op.aborted || op.rdata != 32'h0) begin
+      model.mismatch($sformatf("LAUNCH_MISS read in the first cycle after the core reset returns 0x%08h, expected 0", op.rdata));
+    end
+    if (op.accept_clk != core_ready_at) begin
+      model.mismatch($sformatf("read offered during the core reset taken in cycle %0d, readies up in cycle %0d", op.accept_clk,
+                               core_ready_at));
+    end
+  endtask
+
+  task automatic test_launch_miss();
+    bit [19:0] h;
+    miss_wide_slot();
+    miss_workload();
+
+    // S = 8; ports 3 and 12 take their events at 20 and 141 ns into each
+    // slot, ports 5 and 10 together at 60 ns
+    for (int i = 0; i < 64; i++) begin
+      for (int p = 0; p < 16; p++) gcl_plan[p][i] = gcl_entry(1'b1, 1'b1, 1'b0, 100);
+      gcl_plan[3][i] = gcl_entry(1'b1, 1'b1, 1'b0, 20);
+      gcl_plan[12][i] = gcl_entry(1'b1, 1'b1, 1'b0, 141);
+      gcl_plan[5][i] = gcl_entry(1'b1, 1'b1, 1'b0, 60);
+      gcl_plan[10][i] = gcl_entry(1'b1, 1'b1, 1'b0, 60);
+    end
+    bring_up(16'h1628, 8, 8, 3, 0, 63);
+    miss_in_turn();
+    miss_at_write();
+    miss_two_ports();
+    miss_hold(h);
+    miss_resets();
+  endtask
+
   // End of the run
   task automatic finish_run();
     finished = 1'b1;
@@ -4741,10 +5054,16 @@
   initial begin
     wait (started);
     if (test_name == "axi_gcl") begin
-      watchdog_cycles = 19000;
+      watchdog_cycles = 79000;
       test_axi_gcl();
+      test_launch_miss();
       axi_gcl_done = 1'b1;
     end
+    if (test_name == "launch_miss") begin
+      watchdog_cycles = 60000;
+      test_launch_miss();
+      finish_run();
+    end
   end
 
   // The reset_core run goes on with register writes answered around short core resets
@@ -4895,7 +5214,7 @@
                             "review_release", "review_append", "review_schedules", "review_hold", "review_mac", "review_behind",
                             "reset_core_write", "slot_width_change",
                             "gate_events_together", "tod_step_due",
-                            "minimum", "realign_edge"})) begin
+                            "minimum", "launch_miss"})) begin
       model.bench_fault($sformatf("unknown test %s", test_name));
       finish_run();
     end
