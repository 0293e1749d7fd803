// Calendar queue manager testbench

`timescale 1ns/1ps

module cqm_tb;

  import cqm_pkg::*;
  import cqm_model_pkg::*;

  // Clocks and resets
  real   period_ns = 1.0666;
  logic  clk = 1'b0;
  logic  axi_clk = 1'b0;
  logic  rst_n = 1'b0;
  logic  axi_rst_n = 1'b0;

  // Port signals
  logic         enq_valid = 1'b0;
  logic         enq_ready;
  logic [79:0]  enq_desc = '0;
  logic         cpl_valid = 1'b0;
  logic         cpl_ready;
  logic [31:0]  cpl_data = '0;
  logic         tx_valid;
  logic [71:0]  tx_desc;
  logic [15:0]  crd_return = '0;
  logic [15:0]  hold_req = '0;
  logic [63:0]  tod_ns = '0;
  logic         free_valid;
  logic [31:0]  free_data;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cqm dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .enq_valid   (enq_valid),
    .enq_ready   (enq_ready),
    .enq_desc    (enq_desc),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .tx_valid    (tx_valid),
    .tx_desc     (tx_desc),
    .crd_return  (crd_return),
    .hold_req    (hold_req),
    .tod_ns      (tod_ns),
    .free_valid  (free_valid),
    .free_data   (free_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Register map
  localparam bit [15:0] REG_ID           = 16'h0000;
  localparam bit [15:0] REG_CTRL         = 16'h0004;
  localparam bit [15:0] REG_STATUS       = 16'h0008;
  localparam bit [15:0] REG_LAUNCH_MISS  = 16'h000C;
  localparam bit [15:0] REG_REFUSE_BASE  = 16'h0010;
  localparam bit [15:0] REG_CPL_DROPS    = 16'h0020;
  localparam bit [15:0] REG_CPL_RESUMED  = 16'h0024;
  localparam bit [31:0] ID_VALUE         = 32'h4351_4D01;
  localparam bit [31:0] PORT_CFG_RESET   = 32'h0004_0C00;

  // Cycles after rst_n falls by which the AXI4-Lite readies are low
  localparam int AXI_READY_FALL = 7;

  // Run control
  cqm_model     model;
  string        test_name;
  int           seed;
  longint       cycle = 0;
  longint       watchdog_cycles = 200000;
  bit           finished = 1'b0;

  // Time of day with exact 16/15 ns steps
  longint unsigned tod_value;
  int           tod_acc = 0;
  bit           tod_jump = 1'b0;
  bit           tod_fast = 1'b0;
  bit           tod_slow = 1'b0;
  longint unsigned tod_jump_to;

  // Pins that the sequencer sets for the next cycle
  logic         rst_next = 1'b0;
  logic [15:0]  hold_next = '0;

  // Enqueue source
  bit [79:0]    enq_q[$];
  longint       enq_at[$];
  bit           offer = 1'b1;
  int           gen_mode = 0;
  int           gen_port = 0;
  int           gen_pre_pct = 25;
  int           gen_ahead = 3;
  int           gen_near_pct = 10;
  int           gen_margin = 64;
  bit           gen_staged_only = 1'b0;
  int           gen_after = 32;
  bit           gen_thin = 1'b0;
  int           gen_no_port = 0;
  int           gen_repeats = 0;
  int           gen_prev_port = -1;
  longint       gen_prev_slot = 0;
  int           gen_count[longint];
  bit [15:0]    gen_ports = '1;
  int           gen_pattern = 0;
  longint       gen_slot_base = 0;
  int           gen_step = 0;
  bit [19:0]    next_handle;

  // MAC side
  int           crd_delay_min = 8;
  int           crd_delay_max = 24;
  int           cpl_delay_min = 12;
  int           cpl_delay_max = 40;
  int           preempt_pct = 0;
  bit [15:0]    crd_manual = '0;
  bit [15:0]    cpl_hold = '0;
  longint       crd_q[16][$];
  longint       cq_time[$];
  bit [31:0]    cq_data[$];
  bit [31:0]    held_cpl[$];
  int           held_port[$];
  bit           preempted_index[1024];
  bit [15:0]    preempt_open = '0;
  int           force_preempt = -1;
  int           force_bytes = -1;
  int           preempt_delay = -1;

  // MAC queue and preemption state per port
  int           mac_held[16];
  int           preempt_index[16];
  bit           preempt_credit[16];
  longint       resume_end[16];
  bit [31:0]    wait_cpl[16][$];
  int           wait_cpl_after[16][$];
  int           wait_crd_after[16][$];
  int           wait_handle[16][$];
  longint       done_at[int];
  int           overfill_faults = 0;

  // Grants seen by the MAC
  int           grant_count_at[longint];
  bit [71:0]    resume_seen[$];
  longint       resume_seen_at[$];
  longint       reset_grant_at[$];
  int           reset_grant_port[$];

  // Schedules
  int           port_shift[16];
  bit [31:0]    gcl_plan[16][64];
  bit [31:0]    gcl_value[16][64];
  bit           gcl_valid[16][64];
  int           gcl_wq_port[$];
  int           gcl_wq_entry[$];

  // AXI master
  longint       axi_cycle = 0;
  bit           axi_time_check = 1'b1;

  // Measurements
  bit           window_on = 1'b0;
  longint       win_cycles = 0;
  longint       win_offered = 0;
  longint       win_accepted = 0;
  longint       win_tx = 0;
  int           win_min_free = 1024;
  longint       offered_total = 0;
  longint       accepted_total = 0;
  longint       tx_since_mark[16];
  longint       last_tx_cycle = -1;
  bit           rst_low_prev = 1'b1;
  longint       core_ready_at = -1;
  int           ready_faults = 0;

  // Clock generation; axi_clk toggles on every rising edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0666;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // Pin trace of the AXI4-Lite ports between two clk cycles, for debugging
  longint trace_from = -1;
  bit     trace_stall = 1'b0;
  bit [79:0] recent_desc[$];
  int     trace_port = -1;
  longint trace_to = -1;
  always @(posedge axi_clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("[%0d] aw %0d/%0d 0x%04h w %0d/%0d 0x%08h/%h b %0d/%0d %0d ar %0d/%0d 0x%04h r %0d/%0d 0x%08h rst %0d/%0d", cycle,
               axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_wstrb, axi_bvalid, axi_bready, axi_bresp,
               axi_arvalid, axi_arready, axi_araddr, axi_rvalid, axi_rready, axi_rdata, rst_n, axi_rst_n);
    end
  end

  // Random numbers
  function automatic int urand(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  // Descriptor of one frame
  function automatic bit [79:0] make_desc(int p, bit pre, longint unsigned launch);
    bit [79:0] d;
    d = '0;
    d[79:76] = 4'(p);
    d[75] = pre;
    d[74:72] = 3'($urandom);
    d[71:58] = 14'(urand(60, 9600));
    d[57:38] = next_handle;
    d[37:0] = 38'(launch);
    next_handle = next_handle + 1;
    return d;
  endfunction

  function automatic bit [31:0] gcl_entry(bit express, bit preempt, bit hold, int offset);
    return {express, preempt, hold, 5'b0, 24'(offset)};
  endfunction

  // Event time of a slot by the plan
  function automatic longint unsigned plan_event(int p, longint slot);
    return (longint'(slot) << port_shift[p]) + model.event_offset(gcl_plan[p][slot % 64], port_shift[p]);
  endfunction

  // First slot of a port whose event lies at least margin ns ahead
  function automatic longint safe_slot(int p, int margin);
    longint j;
    j = model.next_slot[p];
    if (!model.tracked[p]) return longint'(tod_value >> port_shift[p]) + 2;
    while (plan_event(p, j) < tod_value + longint'(margin)) j++;
    return j;
  endfunction

  function automatic longint unsigned slot_start(int p, longint slot);
    return longint'(slot) << port_shift[p];
  endfunction

  // Launch time inside a slot
  function automatic longint unsigned launch_in(int p, longint slot);
    return slot_start(p, slot) + longint'($urandom % (1 << port_shift[p]));
  endfunction

  // Completion word
  function automatic bit [31:0] cpl_word(int p, int kind, int bytes, bit g, int index);
    return {4'(p), 2'(kind), 14'(bytes), g, 1'b0, 10'(index)};
  endfunction

  // Queue a completion for a cycle
  function automatic void push_cpl(longint at, bit [31:0] data);
    int pos;
    pos = cq_time.size();
    while (pos > 0 && cq_time[pos - 1] > at) pos--;
    cq_time.insert(pos, at);
    cq_data.insert(pos, data);
  endfunction

  // Queue a credit return for a port
  function automatic void push_credit(int p, longint at);
    if (crd_q[p].size() > 0 && crd_q[p][crd_q[p].size() - 1] >= at) at = crd_q[p][crd_q[p].size() - 1] + 1;
    crd_q[p].push_back(at);
  endfunction

  // Staged slot of a port away from its events. The event of slot N lies at
  // least gen_margin ns ahead, and slot N-1 has been released and N staged.
  // A release waits for room in the selector, which is known only once a
  // frame of the last list that holds frames has been sent, in each class.
  // Each empty slot after it and the staging get gen_after cycles.
  function automatic bit staged_open(int p);
    longint n;
    longint last;
    longint j;
    longint ready_at;
    n = model.next_slot[p];
    if (plan_event(p, n) < tod_value + longint'(gen_margin)) return 1'b0;
    last = model.due_of(p, n - 1);
    if (last < 0) return 1'b1;
    ready_at = last + longint'(gen_after);
    for (int k = 0; k < 2; k++) begin
      j = n - 1;
      while (j > n - 64 && !gen_count.exists((j * 16 + p) * 2 + k)) j--;
      if (gen_count.exists((j * 16 + p) * 2 + k)) begin
        if (model.tx_slot_last[2 * p + k] < j) return 1'b0;
        if (model.tx_slot_at[2 * p + k] + longint'(gen_after) * (n - j) > ready_at) begin
          ready_at = model.tx_slot_at[2 * p + k] + longint'(gen_after) * (n - j);
        end
      end
    end
    return cycle >= ready_at;
  endfunction

  // Next frame of the traffic generator
  function automatic void generate_frame(longint c);
    int p;
    longint j;
    bit pre;
    int tries;
    tries = 0;
    do begin
      p = gen_port;
      gen_port = (gen_port + 1) % 16;
      tries++;
    end while (!gen_ports[p] && tries < 17);
    case (gen_pattern)
      1: begin
        // Aligned: every port on the same slot, one past the staged one
        j = safe_slot(p, 96) + 1;
        if (gen_slot_base < j) gen_slot_base = j;
        j = gen_slot_base;
        if (p == 15 || gen_step % 64 == 63) gen_step++;
      end
      2: begin
        // Four-way stagger: port p on slots with slot mod 4 = p mod 4
        j = safe_slot(p, 96);
        while (j % 4 != p % 4) j++;
      end
      3: begin
        // Sixteen-way stagger: distinct lists of bank 0
        j = safe_slot(p, 96);
        while (j % 16 != p) j++;
      end
      default: begin
        // Only staged slots: a port gives way from shortly before its event
        // until the next slot has been staged
        tries = 0;
        while (gen_staged_only && !staged_open(p) && tries < 16) begin
          do begin
            p = gen_port;
            gen_port = (gen_port + 1) % 16;
          end while (!gen_ports[p]);
          tries++;
        end
        j = safe_slot(p, gen_margin);

        // With no port clear, repeat the last frame's list, which the bypass
        // serves. Near its event the frame may be refused as late, which
        // still takes it in one cycle.
        if (gen_staged_only && !staged_open(p)) begin
          if (gen_prev_port >= 0) begin
            p = gen_prev_port;
            j = gen_prev_slot;
            gen_repeats++;
          end
          else gen_no_port++;
        end
        if (urand(0, 99) < gen_near_pct) j = j + urand(1, gen_ahead);
        gen_prev_port = p;
        gen_prev_slot = j;
      end
    endcase
    pre = (urand(0, 99) < gen_pre_pct);
    if (gen_count.exists((j * 16 + p) * 2 + int'(pre))) gen_count[(j * 16 + p) * 2 + int'(pre)]++;
    else gen_count[(j * 16 + p) * 2 + int'(pre)] = 1;
    enq_q.push_back(make_desc(p, pre, launch_in(p, j)));
    enq_at.push_back(c);
  endfunction

  // Size of the MAC queue, the larger limit that a grant in cycle c may use
  function automatic int mac_limit(int p, longint c);
    int lim0;
    int lim1;
    bit two;
    model.possible(2, p, c - 1, lim0, lim1, two);
    return lim0 > lim1 ? lim0 : lim1;
  endfunction

  // Send a done completion, or hold it while the port's completions are held
  function automatic void mac_done(int p, longint at, bit [31:0] word, int handle);
    if (cpl_hold[p]) begin
      held_cpl.push_back(word);
      held_port.push_back(p);
      done_at[handle] = -1;
    end
    else begin
      push_cpl(at, word);
      done_at[handle] = at;
    end
  endfunction

  // End a resumed frame in cycle t, then start the frames that waited behind it
  function automatic void mac_resume_end(int p, longint t);
    preempt_open[p] = 1'b0;
    if (preempt_credit[p]) push_credit(p, t);
    preempt_credit[p] = 1'b0;
    resume_end[p] = t;
    while (wait_cpl[p].size() > 0) begin
      bit [31:0] word;
      int crd_after;
      word = wait_cpl[p].pop_front();
      crd_after = wait_crd_after[p].pop_front();
      if (crd_after >= 0) push_credit(p, t + crd_after);
      mac_done(p, t + wait_cpl_after[p].pop_front(), word, wait_handle[p].pop_front());
    end
  endfunction

  // A core reset clears the resume state, so a preempted frame is never
  // resumed. The MAC drops it and returns its credit.
  function automatic void mac_abandon(longint c);
    for (int p = 0; p < 16; p++) begin
      if (!preempt_open[p]) continue;
      preempted_index[preempt_index[p]] = 1'b0;
      mac_resume_end(p, c + 1);
    end
  endfunction

  // MAC reaction to a grant. Every grant that takes a credit enters the MAC
  // queue, which holds as many descriptors as the credit limit.
  function automatic void mac_grant(longint c, bit [71:0] d);
    int p;
    int index;
    int handle;
    bit pre;
    bit resume;
    bit preempt;
    int crd_after;
    int cpl_after;
    longint base;
    bit [31:0] word;
    p = int'(d[71:68]);
    pre = d[67];
    index = int'(d[29:20]);
    handle = int'(d[49:30]);
    resume = d[19];

    // Count the queue against the credit limit
    if (!resume) begin
      mac_held[p]++;
      if (!model.core_in_reset && mac_held[p] > mac_limit(p, c) && overfill_faults < 5) begin
        overfill_faults++;
        model.mismatch($sformatf("MAC queue of port %0d overfilled: %0d descriptors hold credits, credit limit %0d", p, mac_held[p],
                                 mac_limit(p, c)));
      end
    end

    // Draw the credit delay for every grant, the resume's too, so that the
    // random numbers of later grants keep their order
    crd_after = crd_manual[p] ? -1 : urand(crd_delay_min, crd_delay_max);

    // One preempted frame at a time per port, as on the wire. The draw is a
    // statement of its own, because a simulator may evaluate it inside && even
    // when an earlier term is false, which moves every later random number.
    preempt = 1'b0;
    if (pre && !resume && !preempted_index[index] && !preempt_open[p] && !cpl_hold[p]) begin
      preempt = urand(0, 99) < preempt_pct;
      if (force_preempt == p) preempt = 1'b1;
    end
    if (resume && preempt_open[p] && preempt_index[p] == index && force_preempt == p) preempt = 1'b1;
    if (model.core_in_reset) preempt = 1'b0;
    if (preempt) begin
      if (force_preempt == p) force_preempt = -1;
      if (!resume) begin
        preempted_index[index] = 1'b1;
        preempt_index[p] = index;
        preempt_open[p] = 1'b1;
        preempt_credit[p] = crd_after >= 0;
      end
      else push_cpl(c + urand(2, 6), cpl_word(p, 2, 0, d[18], index));
      word = cpl_word(p, 1, force_bytes >= 0 ? force_bytes : int'(d[63:50]) / 2, d[18], index);
      force_bytes = -1;
      push_cpl(c + (preempt_delay >= 0 ? preempt_delay : urand(cpl_delay_min, cpl_delay_max)), word);
      return;
    end

    // End the resumed frame with its done completion, which also returns
    // the credit of its first grant
    if (resume) begin
      preempted_index[index] = 1'b0;
      push_cpl(c + urand(2, 6), cpl_word(p, 2, 0, d[18], index));
      base = c + (cpl_hold[p] ? 0 : urand(cpl_delay_min, cpl_delay_max)) + 8;
      mac_done(p, base, cpl_word(p, 0, int'(d[63:50]), d[18], index), handle);
      if (preempt_open[p] && preempt_index[p] == index) mac_resume_end(p, base);
      return;
    end

    // Hold a preemptable frame while another of its port is preempted
    word = cpl_word(p, 0, int'(d[63:50]), d[18], index);
    cpl_after = cpl_hold[p] ? 0 : urand(cpl_delay_min, cpl_delay_max);
    if (pre && preempt_open[p]) begin
      wait_handle[p].push_back(handle);
      wait_cpl[p].push_back(word);
      wait_cpl_after[p].push_back(cpl_after);
      wait_crd_after[p].push_back(crd_after);
      done_at[handle] = -1;
      return;
    end
    base = (pre && resume_end[p] > c) ? resume_end[p] : c;
    if (crd_after >= 0) push_credit(p, base + crd_after);
    mac_done(p, base + cpl_after, word, handle);
  endfunction

  // Per-cycle sampling, checking and driving
  always @(posedge clk) begin
    longint c;
    bit enq_fire;
    bit cpl_fire;
    c = cycle;
    enq_fire = enq_valid && enq_ready;
    cpl_fire = cpl_valid && cpl_ready;

    // Reset state and ready outputs during a core reset
    model.set_tod(c, tod_value);
    if (!rst_n) begin
      model.core_reset(c, !axi_rst_n);
      core_ready_at = -1;
      if (c > 20 && ready_faults < 3 &&
          ((c - model.reset_start >= RESET_ENTRY_CYCLES && (enq_ready || cpl_ready)) ||
           (c - model.reset_start >= AXI_READY_FALL && (axi_awready || axi_wready || axi_arready)))) begin
        ready_faults++;
        model.mismatch($sformatf("ready high in cycle r+%0d of the core reset (enq %0d cpl %0d aw %0d w %0d ar %0d)",
                                 c - model.reset_start, enq_ready, cpl_ready, axi_awready, axi_wready, axi_arready));
      end
    end
    else if (rst_low_prev) begin
      model.core_reset_release(c);
    end
    rst_low_prev = !rst_n;
    if (rst_n && model.reset_end > 0 && c == model.reset_end + 16 && !(enq_ready && cpl_ready)) begin
      model.mismatch($sformatf("enq_ready %0d and cpl_ready %0d in cycle r'+16 after the core reset", enq_ready, cpl_ready));
    end

    // Outputs of the block
    model.hold(c, hold_req);
    if (trace_port >= 0 && tx_valid && tx_desc[71:68] == trace_port) begin
      $display("[%0d] tx port %0d pre %0d index %0d resume %0d gen %0d handle 0x%05h", c, trace_port, tx_desc[67], tx_desc[29:20], tx_desc[19], tx_desc[18], tx_desc[49:30]);
    end
    if (trace_port >= 0 && cpl_valid && cpl_ready && cpl_data[31:28] == trace_port) begin
      $display("[%0d] cpl port %0d kind %0d index %0d gen %0d", c, trace_port, cpl_data[27:26], cpl_data[9:0], cpl_data[11]);
    end
    if (tx_valid && c > 20) begin
      model.transmit(c, tx_desc);
      last_tx_cycle = c;
      tx_since_mark[tx_desc[71:68]]++;
      mac_grant(c, tx_desc);
      if (window_on) win_tx++;
    end
    model.credit_cycle(c, tx_valid && c > 20, tx_desc, crd_return);
    if (tx_valid && c > 20) begin
      grant_count_at[longint'(tx_desc[49:30]) * 2 + longint'(tx_desc[19])] = model.last_grant_count[tx_desc[71:68]];
      if (tx_desc[19]) begin
        resume_seen.push_back(tx_desc);
        resume_seen_at.push_back(c);
      end
      if (model.core_in_reset) begin
        reset_grant_at.push_back(c);
        reset_grant_port.push_back(int'(tx_desc[71:68]));
      end
    end
    if (!rst_n && c - model.reset_start == RESET_ENTRY_CYCLES) mac_abandon(c);
    if (!rst_n && !axi_rst_n) for (int p = 0; p < 16; p++) mac_held[p] = 0;
    if (free_valid && c > 20) begin
      if (!model.core_in_reset || c - model.reset_start < RESET_ENTRY_CYCLES) model.free_out(c, free_data);
      else model.mismatch($sformatf("free_valid high in cycle %0d during the core reset", c));
    end

    // Transfers into the block
    if (cpl_fire) begin
      if (!model.core_in_reset) model.completion(c, cpl_data);
      void'(cq_time.pop_front());
      void'(cq_data.pop_front());
    end
    if (enq_fire) begin
      model.enqueue(c, enq_desc);
      void'(enq_q.pop_front());
      void'(enq_at.pop_front());
    end
    if (trace_stall && window_on && enq_valid && !enq_ready) begin
      string s;
      s = "";
      for (int i = recent_desc.size() - 1; i >= 0 && i >= recent_desc.size() - 6; i--) begin
        int rp;
        longint rs;
        rp = int'(recent_desc[i][79:76]);
        rs = longint'(recent_desc[i][37:0] >> port_shift[rp]);
        s = {s, $sformatf(" p%0d/N+%0d/b%0d", rp, rs - (model.next_slot[rp] & ((64'd1 << (38 - port_shift[rp])) - 1)),
                          calendar_bank(4'(rp), 6'(rs)))};
      end
      $display("[%0d] enqueue stall, recent frames (port/slot from N/bank):%s", c, s);
    end
    if (enq_fire) begin
      recent_desc.push_back(enq_desc);
      if (recent_desc.size() > 8) void'(recent_desc.pop_front());
    end
    if (enq_valid) offered_total++;
    if (enq_fire) accepted_total++;
    if (window_on) begin
      if (model.free_count() < win_min_free) win_min_free = model.free_count();
      win_cycles++;
      if (enq_valid) win_offered++;
      if (enq_fire) win_accepted++;
    end
    model.decide(c);
    model.settle(c);

    // Time of day for the next cycle
    if (tod_jump) begin
      tod_value = tod_jump_to;
      tod_jump = 1'b0;
    end
    else if (tod_fast) begin
      tod_value = tod_value + 2;
    end
    else if (tod_slow) begin
      tod_value = tod_value + 1;
    end
    else begin
      tod_acc = tod_acc + 16;
      tod_value = tod_value + longint'(tod_acc / 15);
      tod_acc = tod_acc % 15;
    end
    tod_ns <= tod_value;
    rst_n <= rst_next;
    hold_req <= hold_next;

    // Enqueue for the next cycle; valid stays up until the transfer
    if (gen_mode != 0 && offer && enq_q.size() == 0 && (!gen_thin || model.free_count() >= 128 || c % 4 == 0)) generate_frame(c + 1);
    if (enq_q.size() > 0 && enq_at[0] <= c + 1 && (offer || (enq_valid && !enq_fire))) begin
      enq_valid <= 1'b1;
      enq_desc <= enq_q[0];
    end
    else begin
      enq_valid <= 1'b0;
    end

    // Completion for the next cycle
    if (cq_time.size() > 0 && cq_time[0] <= c + 1) begin
      cpl_valid <= 1'b1;
      cpl_data <= cq_data[0];
    end
    else begin
      cpl_valid <= 1'b0;
    end

    // Credit returns for the next cycle
    for (int p = 0; p < 16; p++) begin
      if (crd_q[p].size() > 0 && crd_q[p][0] <= c + 1) begin
        crd_return[p] <= 1'b1;
        void'(crd_q[p].pop_front());
        if (mac_held[p] > 0) mac_held[p]--;
      end
      else crd_return[p] <= 1'b0;
    end

    cycle <= cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles && !finished) begin
      model.mismatch($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // Waits; the sequencer works on falling edges
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint c);
    while (cycle < c) @(negedge clk);
  endtask

  task automatic wait_tod(longint unsigned t);
    while (tod_value < t) @(negedge clk);
  endtask

  // AXI4-Lite master. Every pin is sampled and driven in this one process on
  // the edge, because a task that waits on the edge itself may wake after the
  // block's flops have updated. Tasks only queue accesses and wait.
  localparam int AXI_WRITE = 0;
  localparam int AXI_READ = 1;

  // One access, with the offer delays of its channels and of its response
  // ready counted in axi_clk cycles from the start of its group
  class axi_op;
    int        kind;
    bit [15:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        id;
    int        group;
    int        addr_at;
    int        data_at;
    int        resp_at;
    longint    addr_taken = -1;
    longint    data_taken = -1;
    longint    accept_axi = -1;
    longint    accept_clk = -1;
    longint    resp_axi = -1;
    longint    resp_clk = -1;
    longint    done_clk = -1;
    bit        aborted = 1'b0;
    bit        timed = 1'b0;
    bit [31:0] rdata;
  endclass

  axi_op        axi_wait_q[$];
  axi_op        axi_act[$];
  axi_op        axi_aw_op;
  axi_op        axi_w_op;
  axi_op        axi_ar_op;
  int           axi_next_id = 0;
  int           axi_next_group = 0;
  longint       axi_group_start = 0;
  bit           axi_abort = 1'b0;
  logic         axi_rst_next = 1'b0;
  int           axi_since_reset = 100;
  int           axi_ready_faults = 0;
  int           axi_low_count = 0;
  longint       axi_reset_end = 0;

  function automatic axi_op axi_new(int kind, bit [15:0] addr, bit [31:0] data, bit [3:0] strb, int group,
                                    int addr_at = 0, int data_at = 0, int resp_at = 0);
    axi_op op;
    op = new();
    op.kind = kind;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.id = axi_next_id;
    axi_next_id++;
    op.group = group;
    op.addr_at = addr_at;
    op.data_at = data_at;
    op.resp_at = resp_at;
    return op;
  endfunction

  function automatic int axi_group();
    axi_next_group++;
    return axi_next_group;
  endfunction

  // Oldest access of a kind that still waits for its response
  function automatic axi_op axi_oldest(int kind);
    foreach (axi_act[i]) begin
      if (axi_act[i].kind == kind && axi_act[i].done_clk < 0 && !axi_act[i].aborted) return axi_act[i];
    end
    return null;
  endfunction

  // Holding register of a channel in use by a taken access
  function automatic bit axi_held(int channel);
    foreach (axi_act[i]) begin
      axi_op op;
      op = axi_act[i];
      if (op.done_clk >= 0 || op.aborted) continue;
      if (channel == 0 && op.kind == AXI_WRITE && op.addr_taken >= 0) return 1'b1;
      if (channel == 1 && op.kind == AXI_WRITE && op.data_taken >= 0) return 1'b1;
      if (channel == 2 && op.kind == AXI_READ && op.addr_taken >= 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Offer the next address and data of the group for the next cycle
  task automatic axi_offer(longint now);
    longint rel;
    rel = now + 1 - axi_group_start;
    if (axi_aw_op == null) begin
      foreach (axi_act[i]) begin
        if (axi_act[i].kind != AXI_WRITE || axi_act[i].addr_taken >= 0 || axi_act[i].aborted) continue;
        if (rel >= axi_act[i].addr_at) begin
          axi_aw_op = axi_act[i];
          axi_awvalid <= 1'b1;
          axi_awaddr <= axi_act[i].addr;
        end
        break;
      end
    end
    if (axi_w_op == null) begin
      foreach (axi_act[i]) begin
        if (axi_act[i].kind != AXI_WRITE || axi_act[i].data_taken >= 0 || axi_act[i].aborted) continue;
        if (rel >= axi_act[i].data_at) begin
          axi_w_op = axi_act[i];
          axi_wvalid <= 1'b1;
          axi_wdata <= axi_act[i].data;
          axi_wstrb <= axi_act[i].strb;
        end
        break;
      end
    end
    if (axi_ar_op == null) begin
      foreach (axi_act[i]) begin
        if (axi_act[i].kind != AXI_READ || axi_act[i].addr_taken >= 0 || axi_act[i].aborted) continue;
        if (rel >= axi_act[i].addr_at) begin
          axi_ar_op = axi_act[i];
          axi_arvalid <= 1'b1;
          axi_araddr <= axi_act[i].addr;
        end
        break;
      end
    end
    begin
      axi_op wop;
      axi_op rop;
      wop = axi_oldest(AXI_WRITE);
      rop = axi_oldest(AXI_READ);
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      if (wop != null) axi_bready <= rel >= wop.resp_at;
      if (rop != null) axi_rready <= rel >= rop.resp_at;
    end
  endtask

  task automatic axi_start_group(longint now);
    int g;
    if (axi_act.size() > 0 || axi_wait_q.size() == 0) return;
    g = axi_wait_q[0].group;
    while (axi_wait_q.size() > 0 && axi_wait_q[0].group == g) axi_act.push_back(axi_wait_q.pop_front());
    if (axi_act.size() == 1) axi_act[0].timed = 1'b1;
    axi_group_start = now + 1;
  endtask

  // Acceptance of an access once its address, and for a write its data, are held
  task automatic axi_accepted(axi_op op, longint now);
    if (op.kind == AXI_WRITE && (op.addr_taken < 0 || op.data_taken < 0)) return;
    op.accept_axi = now;
    op.accept_clk = cycle;
    if (op.kind == AXI_WRITE) model.reg_write(op.addr, op.data, op.strb, cycle, OPEN_END, op.id);
  endtask

  // First cycle of a response: time limit, and the write applied
  task automatic axi_response_seen(axi_op op, longint now);
    int limit;
    if (op.resp_axi >= 0) return;
    op.resp_axi = now;
    op.resp_clk = cycle;
    limit = (op.addr >= 16'h1000 && op.addr < 16'h2000) ? 32 : 16;
    if (axi_time_check && op.timed && op.accept_axi >= 0 && now - op.accept_axi > limit) begin
      model.mismatch($sformatf("%s 0x%04h answered %0d axi_clk cycles after it was taken, limit %0d",
                               op.kind == AXI_WRITE ? "write to" : "read of", op.addr, now - op.accept_axi, limit));
    end
    if (op.kind == AXI_WRITE) begin
      // A write taken before a core reset and answered after it is applied after the reset
      if (model.reset_start >= op.accept_clk && model.reset_start > 0) begin
        if (cycle < model.reset_start + RESET_ENTRY_CYCLES) model.reg_write_done(op.id, cycle);
        else model.reg_write(op.addr, op.data, op.strb, model.reset_end, cycle, op.id);
      end
      else model.reg_write_done(op.id, cycle);
    end
  endtask

  always @(posedge axi_clk) begin
    longint now;
    now = axi_cycle;
    axi_rst_n <= axi_rst_next;
    if (!axi_rst_n) axi_since_reset = 0;
    else if (axi_since_reset < 100) axi_since_reset++;

    // Outputs at their reset values from cycle a+3 of an AXI4-Lite reset
    if (!axi_rst_n) begin
      if (axi_low_count >= 3 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) && axi_ready_faults < 3) begin
        axi_ready_faults++;
        model.mismatch($sformatf("AXI4-Lite output high in cycle a+%0d of axi_rst_n (aw %0d w %0d ar %0d b %0d r %0d)", axi_low_count,
                                 axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      axi_low_count++;
    end
    else begin
      if (axi_low_count > 0) axi_reset_end = now;
      axi_low_count = 0;
    end
    if (axi_abort || !axi_rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      foreach (axi_act[i]) begin
        axi_act[i].aborted = 1'b1;
        axi_act[i].done_clk = cycle;
      end
      axi_act.delete();
      axi_aw_op = null;
      axi_w_op = null;
      axi_ar_op = null;
      axi_abort = 1'b0;

      // An access queued for the end of the reset is offered in its first cycle
      if (!axi_rst_n && axi_rst_next) begin
        axi_start_group(now);
        axi_offer(now);
      end
    end
    else begin
      // Readies while their holding registers are free, once the front end
      // has come up after a core reset. After a reset shorter than the
      // readies' fall time they are still high when rst_n rises, so they
      // count only from cycle r+7 on.
      if (rst_n && core_ready_at < 0 && cycle >= model.reset_start + AXI_READY_FALL && (axi_awready || axi_wready || axi_arready)) begin
        core_ready_at = cycle;
      end
      if (axi_since_reset >= 4 && rst_n && core_ready_at >= 0 && cycle >= core_ready_at + 2 && axi_ready_faults < 3) begin
        if ((!axi_awready && !axi_held(0)) || (!axi_wready && !axi_held(1)) || (!axi_arready && !axi_held(2))) begin
          axi_ready_faults++;
          model.mismatch($sformatf("AXI4-Lite ready low with its holding register free (aw %0d w %0d ar %0d)",
                                   axi_awready, axi_wready, axi_arready));
        end
      end

      // Responses with nothing outstanding
      if (rst_n && cycle > 40 && axi_since_reset >= 3) begin
        axi_op wop;
        axi_op rop;
        wop = axi_oldest(AXI_WRITE);
        rop = axi_oldest(AXI_READ);
        if (axi_bvalid) begin
          if (wop == null) model.mismatch("axi_bvalid high with no write held");
          else if (wop.accept_axi < 0) model.mismatch("axi_bvalid high with no write held");
          else axi_response_seen(wop, now);
        end
        if (axi_rvalid) begin
          if (rop == null) model.mismatch("axi_rvalid high with no read held");
          else if (rop.accept_axi < 0) model.mismatch("axi_rvalid high with no read held");
          else axi_response_seen(rop, now);
        end
      end

      // Transfers at this edge
      if (axi_awvalid && axi_awready && axi_aw_op != null) begin
        axi_aw_op.addr_taken = now;
        axi_accepted(axi_aw_op, now);
        axi_aw_op = null;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready && axi_w_op != null) begin
        axi_w_op.data_taken = now;
        axi_accepted(axi_w_op, now);
        axi_w_op = null;
        axi_wvalid <= 1'b0;
      end
      if (axi_arvalid && axi_arready && axi_ar_op != null) begin
        axi_ar_op.addr_taken = now;
        axi_accepted(axi_ar_op, now);
        axi_ar_op = null;
        axi_arvalid <= 1'b0;
      end
      if (axi_bvalid && axi_bready) begin
        axi_op op;
        op = axi_oldest(AXI_WRITE);
        if (op == null) model.mismatch("write response with no write outstanding");
        else if (op.accept_axi >= 0) begin
          if (axi_bresp != 2'b00) model.mismatch($sformatf("write to 0x%04h answered with response %0d", op.addr, axi_bresp));
          axi_response_seen(op, now);
          op.done_clk = cycle;
        end
      end
      if (axi_rvalid && axi_rready) begin
        axi_op op;
        op = axi_oldest(AXI_READ);
        if (op == null) model.mismatch("read data with no read outstanding");
        else if (op.accept_axi >= 0) begin
          if (axi_rresp != 2'b00) model.mismatch($sformatf("read of 0x%04h answered with response %0d", op.addr, axi_rresp));
          axi_response_seen(op, now);
          op.rdata = axi_rdata;
          op.done_clk = cycle;
        end
      end

      // Group finished, or stuck
      if (axi_act.size() > 0) begin
        bit all_done;
        all_done = 1'b1;
        foreach (axi_act[i]) if (axi_act[i].done_clk < 0) all_done = 1'b0;
        if (all_done) axi_act.delete();
        else if (now - axi_group_start > 4000) begin
          model.mismatch($sformatf("AXI4-Lite access to 0x%04h not finished within 4000 axi_clk cycles", axi_act[0].addr));
          axi_abort = 1'b1;
        end
      end
      axi_start_group(now);
      axi_offer(now);
    end
  end

  // Queue accesses and wait for them
  task automatic axi_submit(axi_op op);
    axi_wait_q.push_back(op);
  endtask

  task automatic axi_wait(axi_op op);
    while (op.done_clk < 0) @(negedge clk);
  endtask

  task automatic axi_access(int kind, bit [15:0] addr, bit [31:0] data, bit [3:0] strb, output bit [31:0] result);
    axi_op op;
    op = axi_new(kind, addr, data, strb, axi_group());
    axi_submit(op);
    axi_wait(op);
    result = op.rdata;
  endtask

  task automatic axi_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    bit [31:0] unused;
    axi_access(AXI_WRITE, addr, data, strb, unused);
  endtask

  task automatic axi_read(bit [15:0] addr, output bit [31:0] data);
    axi_access(AXI_READ, addr, 32'h0, 4'h0, data);
  endtask

  // Read a register and compare under a mask
  task automatic expect_reg(bit [15:0] addr, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF, string what = "");
    bit [31:0] data;
    axi_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      model.mismatch($sformatf("register 0x%04h %s reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, what, data, value, mask));
    end
  endtask

  // Gate control list writer, in order of need. Up to eight entries go out
  // as one burst, so that each address and data word waits in the front
  // end's holding registers while the write before it runs. Waiters look at
  // the burst's accesses, because the simulator dropped a busy flag that was
  // set and cleared around the waits of this process.
  axi_op        gcl_burst[$];

  function automatic bit gcl_writing();
    if (gcl_wq_port.size() > 0) return 1'b1;
    foreach (gcl_burst[k]) if (gcl_burst[k].done_clk < 0) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (gcl_wq_port.size() > 0 && !finished) begin
      int g;
      int p;
      int i;
      gcl_burst.delete();
      g = axi_group();
      while (gcl_wq_port.size() > 0 && gcl_burst.size() < 8) begin
        p = gcl_wq_port.pop_front();
        i = gcl_wq_entry.pop_front();
        if (!gcl_valid[p][i] || gcl_value[p][i] != gcl_plan[p][i]) begin
          gcl_burst.push_back(axi_new(AXI_WRITE, 16'h1000 + 16'(p * 256) + 16'(i * 4), gcl_plan[p][i], 4'hF, g));
          gcl_value[p][i] = gcl_plan[p][i];
          gcl_valid[p][i] = 1'b1;
        end
      end
      foreach (gcl_burst[k]) axi_submit(gcl_burst[k]);
      foreach (gcl_burst[k]) axi_wait(gcl_burst[k]);
    end
  end

  // Queue the entries of a range of slots for the writer
  task automatic plan_slots(bit [15:0] ports, longint from_slot, longint to_slot);
    for (longint j = from_slot; j <= to_slot; j++) begin
      for (int p = 0; p < 16; p++) begin
        if (!ports[p]) continue;
        gcl_wq_port.push_back(p);
        gcl_wq_entry.push_back(int'(j % 64));
      end
    end
  endtask

  task automatic wait_gcl_written();
    while (gcl_writing()) @(negedge clk);
  endtask

  // Power-up reset of both domains
  task automatic power_up(longint unsigned t0);
    tod_value = t0;
    tod_ns = t0;
    rst_next = 1'b0;
    axi_rst_next = 1'b0;
    wait_cycles(16);
    axi_rst_next = 1'b1;
    rst_next = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int n;
    n = 0;
    while (!(enq_ready && cpl_ready) && n < 2000) begin
      @(negedge clk);
      n++;
    end
    if (n >= 2000) model.mismatch("enq_ready and cpl_ready stay low after the reset");
  endtask

  // Port configuration
  task automatic configure(bit [15:0] ports, int s, int credit, bit en);
    for (int p = 0; p < 16; p++) begin
      if (!ports[p]) continue;
      port_shift[p] = s;
      axi_write(16'h0100 + 16'(p * 16), {12'b0, 4'(credit), 3'b0, 5'(s), 7'b0, en});
    end
  endtask

  task automatic set_alpha(int k);
    axi_write(REG_CTRL, 32'(k) & 32'h7);
  endtask

  // Move the ports onto the planned schedule. The entries are written first,
  // then PORT_CFG right after an event of the reset slot width, then a step of
  // the time of day past any event that an unwritten entry can hold (2^24 ns)
  // fires the pending event, and each port restarts with the new width there.
  task automatic sync_ports(bit [15:0] ports, int s, int credit, longint unsigned min_start, int ahead, int align = -1);
    longint unsigned target;
    longint first;
    target = tod_value + 64'h0100_0000 + 64'h1_0000;
    if (target < min_start) target = min_start;
    first = longint'(target >> s) + 1;
    if (align >= 0) while (first % 64 != align) first++;
    target = (longint'(first) << s) + 8;
    plan_slots(ports, first, first + (ahead > 63 ? ahead : 63));
    wait_gcl_written();
    while (tod_value % 4096 < 300 || tod_value % 4096 > 1200) wait_cycles(1);

    // Every port moves to the new width, so that none catches up on the passed slots
    for (int p = 0; p < 16; p++) begin
      port_shift[p] = s;
      axi_write(16'h0100 + 16'(p * 16), {12'b0, 4'(credit), 3'b0, 5'(s), 7'b0, ports[p]});
    end
    $display("[%0d] step time of day from %0d to %0d for ports 0x%04h", cycle, tod_value, target, ports);
    tod_jump_to = target;
    tod_jump = 1'b1;
    wait_cycles(200);
    for (int p = 0; p < 16; p++) begin
      if (ports[p]) model.port_sync(p, s, longint'(tod_value >> s) + 1);
    end
  endtask

  // Keep the writer ahead of the schedule
  task automatic plan_ahead(bit [15:0] ports, longint slots);
    longint from;
    int p0;
    p0 = 0;
    for (int p = 0; p < 16; p++) if (ports[p]) p0 = p;
    from = model.next_slot[p0];
    plan_slots(ports, from, from + slots);
  endtask

  // Wait until every admitted frame is sent and completed
  task automatic drain(int limit);
    int n;
    gen_mode = 0;
    n = 0;
    while (n < limit && (model.open_work() > 0 || enq_q.size() > 0 || cq_time.size() > 0 || held_cpl.size() > 0 || credits_waiting() > 0)) begin
      wait_cycles(16);
      n += 16;
    end
    if (n >= limit) begin
      model.mismatch($sformatf("drain not finished after %0d cycles: %0d frames open, %0d enqueues and %0d completions waiting",
                               limit, model.open_work(), enq_q.size(), cq_time.size() + held_cpl.size()));
    end
  endtask

  function automatic int credits_waiting();
    int n;
    n = 0;
    for (int p = 0; p < 16; p++) n += crd_q[p].size();
    return n;
  endfunction

  // Release the held completions, one a cycle
  task automatic release_held(int port = -1);
    int i;
    i = 0;
    while (i < held_cpl.size()) begin
      if (port < 0 || held_port[i] == port) begin
        push_cpl(cycle + 1 + i, held_cpl[i]);
        held_cpl.delete(i);
        held_port.delete(i);
      end
      else i++;
    end
  endtask

  // Compare the counters with the model when nothing is moving
  task automatic check_counters();
    expect_reg(REG_REFUSE_BASE + 0, 32'(model.refuse_count[0]), 32'hFFFF_FFFF, "REFUSE_THRESHOLD");
    expect_reg(REG_REFUSE_BASE + 4, 32'(model.refuse_count[1]), 32'hFFFF_FFFF, "REFUSE_LATE");
    expect_reg(REG_REFUSE_BASE + 8, 32'(model.refuse_count[2]), 32'hFFFF_FFFF, "REFUSE_HORIZON");
    expect_reg(REG_REFUSE_BASE + 12, 32'(model.refuse_count[3]), 32'hFFFF_FFFF, "REFUSE_DISABLED");
    expect_reg(REG_CPL_DROPS, 32'(model.cpl_drops), 32'hFFFF_FFFF, "CPL_DROPS");
    expect_reg(REG_CPL_RESUMED, 32'(model.cpl_resumed), 32'hFFFF_FFFF, "CPL_RESUMED");
  endtask

  task automatic check_quiet_state(bit [15:0] ports);
    expect_reg(REG_STATUS, {15'b0, 1'b1, 5'b0, 11'(model.free_count())}, 32'h0001_07FF, "STATUS");
    for (int p = 0; p < 16; p++) begin
      if (!ports[p]) continue;
      expect_reg(16'h0104 + 16'(p * 16), {16'b0, 4'(model.outstanding[p]), 1'b0, 11'(model.occupancy(p))}, 32'h0000_F7FF,
                 $sformatf("PORT_STATUS(%0d)", p));
    end
  endtask

  // Free count and occupancy while grants and credits still move
  task automatic check_pool(bit [15:0] ports);
    expect_reg(REG_STATUS, {15'b0, 1'b1, 5'b0, 11'(model.free_count())}, 32'h0001_07FF, "STATUS");
    for (int p = 0; p < 16; p++) begin
      if (!ports[p]) continue;
      expect_reg(16'h0104 + 16'(p * 16), {21'b0, 11'(model.occupancy(p))}, 32'h0000_07FF, $sformatf("PORT_STATUS(%0d) occupancy", p));
    end
  endtask

  // Default schedule: both gates open, a small offset per port
  task automatic plan_open(bit [15:0] ports, int offset_step);
    for (int p = 0; p < 16; p++) begin
      if (!ports[p]) continue;
      for (int i = 0; i < 64; i++) gcl_plan[p][i] = gcl_entry(1'b1, 1'b1, 1'b0, (p * offset_step + (i % 4) * 3) % 200);
    end
  endtask

  // Enqueue one frame in a given cycle
  task automatic enqueue_at(longint c, bit [79:0] d);
    enq_q.push_back(d);
    enq_at.push_back(c);
  endtask

  // Start of every run
  task automatic bring_up(bit [15:0] ports, int s, int credit, int k, longint unsigned min_start, int ahead);
    $display("[%0d] reset, then ports 0x%04h at S %0d, credit %0d, alpha 2^%0d", cycle, ports, s, credit, k);
    power_up(64'h0000_0123_4560_0008 + (longint'(seed % 64) << 12));
    set_alpha(k);
    sync_ports(ports, s, credit, min_start, ahead);
  endtask

  // Sustained traffic on every port. During the first slots some frames go to
  // the slots after the staged one; from the pause on every frame goes to its
  // port's staged slot, the case for which one enqueue per cycle is stated.
  // The pause (credit limit 0 on every port) builds a backlog, so that the
  // window measures the transmit side at saturation.
  task automatic test_workload();
    longint unsigned wrap_point;
    int held_ports[2] = '{5, 13};
    wrap_point = 64'h0000_0140_0000_0000 - 64'd6000;
    plan_open(16'hFFFF, 9);

    // Port 15 holds offsets of 300 ns, past its 256 ns slots. Its events are
    // limited to 192 ns, the latest allowed, so the last one before the 2^38 ns
    // wrap of the launch time falls 64 ns ahead of the wrap.
    for (int i = 0; i < 64; i++) gcl_plan[15][i] = gcl_entry(1'b1, 1'b1, 1'b0, 300);
    crd_delay_min = 8;
    crd_delay_max = 24;
    cpl_delay_min = 8;
    cpl_delay_max = 24;
    preempt_pct = 4;
    bring_up(16'hFFFF, 8, 15, 3, wrap_point, 63);
    $display("[%0d] traffic on all ports, enqueue offered every cycle", cycle);
    gen_mode = 1;
    gen_pattern = 0;
    gen_ahead = 2;
    gen_near_pct = 10;
    gen_pre_pct = 25;
    wait_cycles(960);
    gen_near_pct = 0;
    gen_margin = 24;
    gen_after = 16;
    gen_staged_only = 1'b1;
    $display("[%0d] grants paused to build a backlog", cycle);
    for (int p = 0; p < 16; p++) axi_write(16'h0100 + 16'(p * 16), {12'b0, 4'd0, 3'b0, 5'd8, 7'b0, 1'b1});
    wait_cycles(100);
    for (int p = 0; p < 16; p++) axi_write(16'h0100 + 16'(p * 16), {12'b0, 4'd15, 3'b0, 5'd8, 7'b0, 1'b1});
    wait_cycles(200);
    $display("[%0d] steady window opens", cycle);
    $display("FIGURE workload_begin_ns %0d", longint'($realtime));
    gen_no_port = 0;
    gen_repeats = 0;
    window_on = 1'b1;
    wait_cycles(1000);

    // Preempted frames of ports 5 and 13 whose resumes wait 1500 cycles
    // under hold_req. A resume that has been fetched takes no further reads,
    // so the other ports keep one grant per cycle.
    foreach (held_ports[i]) begin
      force_preempt = held_ports[i];
      while (force_preempt >= 0) wait_cycles(1);
      hold_next[held_ports[i]] = 1'b1;
      $display("[%0d] port %0d preempted, hold_req[%0d] high for 1500 cycles", cycle, held_ports[i], held_ports[i]);
    end
    wait_cycles(1500);
    hold_next = '0;
    wait_cycles(4700);
    window_on = 1'b0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("[%0d] steady window closes, drain", cycle);
    gen_mode = 0;
    drain(8000);
    $display("FIGURE enqueue_per_cycle %0.4f", win_offered > 0 ? real'(win_accepted) / real'(win_offered) : 0.0);
    $display("FIGURE transmit_per_cycle %0.4f", win_cycles > 0 ? real'(win_tx) / real'(win_cycles) : 0.0);
    $display("window: %0d cycles, %0d offered, %0d accepted, %0d granted, free count down to %0d", win_cycles, win_offered,
             win_accepted, win_tx, win_min_free);
    $display("window: %0d frames repeated the last list with no staged slot clear, %0d found neither", gen_repeats, gen_no_port);

    // Every frame went to a staged slot or repeated a list, and a backlog was
    // kept, so the stated one enqueue and one grant per cycle must hold
    if (gen_no_port == 0 && win_accepted != win_offered) begin
      model.mismatch($sformatf("enqueue took %0d of %0d frames offered to staged slots and repeated lists", win_accepted, win_offered));
    end
    if (win_tx != win_cycles) model.mismatch($sformatf("%0d grants in a window of %0d cycles with a backlog", win_tx, win_cycles));
    check_counters();
    check_quiet_state(16'hFFFF);
  endtask

  // Links up, timers running, no frames
  task automatic test_idle();
    longint unsigned boundary;
    longint unsigned widened;
    longint tx_before;
    boundary = 64'h000C_0000_0000_0000;

    // The workload's schedule, so that the window holds the same gate events
    plan_open(16'hFFFF, 9);
    for (int i = 0; i < 64; i++) gcl_plan[15][i] = gcl_entry(1'b1, 1'b1, 1'b0, 300);
    bring_up(16'hFFFF, 8, 15, 0, boundary - 4000, 20);
    plan_ahead(16'hFFFF, 16);
    wait_gcl_written();
    step_across(boundary);
    $display("[%0d] idle window", cycle);
    $display("FIGURE idle_begin_ns %0d", longint'($realtime));
    tx_before = model.tx_count;
    wait_cycles(2400);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (model.tx_count != tx_before) model.mismatch($sformatf("%0d descriptors sent with no frames queued", model.tx_count - tx_before));
    if (model.free_count_seen != 0) model.mismatch($sformatf("%0d buffers returned with no frames offered", model.free_count_seen));
    check_counters();
    check_quiet_state(16'hFFFF);
    change_shift();
    restart_admission(6);
    widen_slots(12, widened);
    restart_admission(12);
  endtask

  // Forward step across a time of day at which bit 50 sets, with one express
  // frame queued on every port. The catch-up releases them all.
  task automatic step_across(longint unsigned boundary);
    if (tod_value + 1000 > boundary) model.bench_fault("time of day already past the step boundary");
    $display("[%0d] one express frame per port, then a step from %0d to 2000 ns past %0d", cycle, tod_value, boundary);
    for (int p = 0; p < 16; p++) enqueue_at(cycle + 1, make_desc(p, 1'b0, launch_in(p, safe_slot(p, 100))));
    wait_cycles(30);
    tod_jump_to = boundary + 2000;
    tod_jump = 1'b1;
    wait_cycles(2);
    while (model.open_work() > 0) wait_cycles(8);
    for (int p = 0; p < 16; p++) wait_caught_up(p, 3000);
  endtask

  // Port p from S 8 to S 10 before an event that falls 200 to 700 ns into a
  // 1024 ns slot, so the restart slot is known. Returns the restart slot's start.
  task automatic widen_slots(int p, output longint unsigned b);
    longint j;
    bit [15:0] cfg_addr;
    cfg_addr = 16'h0100 + 16'(16 * p);
    j = safe_slot(p, 300);
    while (plan_event(p, j) % 1024 < 200 || plan_event(p, j) % 1024 > 700) j++;
    while (model.due_of(p, j - 1) < 0) wait_cycles(1);
    wait_cycles(4);
    $display("[%0d] port %0d to S 10 before the event of slot %0d at %0d", cycle, p, j, plan_event(p, j));
    model.tracked[p] = 1'b0;
    axi_write(cfg_addr, {12'b0, 4'd15, 3'b0, 5'd10, 7'b0, 1'b1});
    expect_reg(cfg_addr, {12'b0, 4'd15, 3'b0, 5'd10, 7'b0, 1'b1}, 32'hFFFF_FFFF, $sformatf("PORT_CFG(%0d) right after the write", p));
    expect_reg(cfg_addr + 16'h4, {10'b0, 6'(j % 64), 16'b0}, 32'h003F_0000, $sformatf("PORT_STATUS(%0d) next slot before the change applies", p));
    if (tod_value >= plan_event(p, j)) model.bench_fault($sformatf("PORT_CFG(%0d) write finished after the event it should precede", p));
    wait_tod(plan_event(p, j) + 64);
    b = (plan_event(p, j) >> 10) << 10;
    port_shift[p] = 10;
    model.port_sync(p, 10, longint'(b >> 10));
    wait_cycles(20);
  endtask

  // Change of S on an idle port. Slot N still closes under S 8, then the
  // port restarts from the time of day with S 10. The event of slot N falls
  // inside one 1024 ns slot, so the restart slot is known.
  task automatic change_shift();
    longint j;
    longint unsigned b;
    longint due_cycle;
    longint base_tx;
    widen_slots(6, b);

    // One express frame on the new schedule, timed from its event
    j = safe_slot(6, 300) + 1;
    while (!gcl_plan[6][j % 64][31]) j++;
    $display("[%0d] port 6 restarted at slot %0d of 1024 ns, one express frame in slot %0d", cycle, b >> 10, j);
    base_tx = model.tx_per_port[6];
    enqueue_at(cycle + 1, make_desc(6, 1'b0, launch_in(6, j)));
    wait_cycles(100);
    expect_reg(16'h0164, {10'b0, 6'(model.next_slot[6] % 64), 16'b0}, 32'h003F_0000, "PORT_STATUS(6) next slot with S 10");
    while (model.due_of(6, j) < 0) wait_cycles(1);
    due_cycle = model.due_pin_of(6, j);
    while (model.tx_per_port[6] == base_tx && cycle < due_cycle + 100) wait_cycles(1);
    if (model.tx_per_port[6] == base_tx) model.mismatch("port 6 sent nothing within 100 cycles of its event after the change of S");
    else if (last_tx_cycle - due_cycle > 8) model.mismatch($sformatf("release latency %0d cycles on port 6 after the change of S", last_tx_cycle - due_cycle));
    drain(3000);
    check_counters();
    latency_sweep();
  endtask

  // Port p back from S 10 to S 8 at the event of slot j, 600 ns into it. The
  // port releases j and initializes from the time of day into slot 4j+2 of
  // 256 ns, which starts past every launch time of j. Frames for j decided
  // from the cycle after the event on, those decided while the port
  // initializes included, must be refused as late. None is decided before
  // the event, because a frame still merging would make the release wait and
  // the change of S with it. The new S moves the decision of a waiting frame
  // by a cycle, so the frames are not held to their decision cycles.
  task automatic restart_admission(int p);
    longint j;
    longint first;
    longint unsigned e;
    bit clash;
    bit [19:0] handles[$];
    cqm_frame f;
    int late;
    bit [15:0] cfg_addr;
    cfg_addr = 16'h0100 + 16'(16 * p);
    j = safe_slot(p, 400);
    do begin
      j++;
      first = 4 * j + 2;
      clash = 1'b0;
      for (longint k = first; k < first + 4; k++) clash |= k % 64 == j % 64;
    end while (clash);
    gcl_plan[p][j % 64] = gcl_entry(1'b1, 1'b1, 1'b0, 600);
    for (longint k = first; k < first + 4; k++) gcl_plan[p][k % 64] = gcl_entry(1'b1, 1'b1, 1'b0, 192);
    plan_slots(16'(1) << p, j, j);
    plan_slots(16'(1) << p, first, first + 3);
    wait_gcl_written();
    if (tod_value >= plan_event(p, j - 1)) model.bench_fault($sformatf("GCL(%0d) entry of the restart slot written after it was read", p));
    while (model.due_of(p, j - 1) < 0) wait_cycles(1);
    wait_cycles(20);
    e = plan_event(p, j);
    $display("[%0d] port %0d to S 8 before the event of slot %0d at %0d", cycle, p, j, e);
    axi_write(cfg_addr, {12'b0, 4'd15, 3'b0, 5'd8, 7'b0, 1'b1});
    if (tod_value >= e) model.bench_fault($sformatf("PORT_CFG(%0d) write finished after the event it should precede", p));
    model.restart_at(p, j, 8);

    // Offer one frame for slot j per cycle, the first decided a cycle after the event
    while (tod_value + 3 < e) wait_cycles(1);
    for (int n = 0; n < 16; n++) begin
      handles.push_back(next_handle);
      enqueue_at(cycle + 2 + n, make_desc(p, 1'(n % 2), slot_start(p, j) + longint'(n * 5)));
    end
    while (enq_q.size() > 0) wait_cycles(1);
    wait_cycles(8);
    port_shift[p] = 8;
    late = 0;
    foreach (handles[i]) begin
      f = model.frames[model.by_handle[int'(handles[i])]];
      if (f.lo < model.due_of(p, j)) model.bench_fault($sformatf("%s decided in cycle %0d, before the event in cycle %0d", model.frame_text(f), f.lo, model.due_of(p, j)));
      if (f.state == F_REFUSED) late++;
      else model.mismatch($sformatf("%s of released slot %0d decided in cycle %0d, %0d cycles after the event, not refused as late",
                                    model.frame_text(f), j, f.lo, f.lo - model.due_of(p, j)));
    end
    $display("[%0d] restart of port %0d: %0d of %0d frames for slot %0d refused as late, decided from cycle %0d to %0d after the event", cycle,
             p, late, handles.size(), j, model.frames[model.by_handle[int'(handles[0])]].lo - model.due_of(p, j),
             model.frames[model.by_handle[int'(handles[handles.size() - 1])]].lo - model.due_of(p, j));
    if (model.first_slot[p] != first) model.bench_fault($sformatf("model restarted port %0d at slot %0d, planned %0d", p, model.first_slot[p], first));
    expect_reg(cfg_addr + 16'h4, {10'b0, 6'(first % 64), 16'b0}, 32'h003F_0000, $sformatf("PORT_STATUS(%0d) next slot after the restart with S 8", p));
    drain(3000);
    check_counters();
  endtask

  // Every port in turn with random offsets and gates: an express frame in a
  // slot whose express gate opens, timed from its event. Then on every port
  // at once, an express frame in a slot whose closed gate holds it until the
  // next event, and a preemptable frame.
  task automatic latency_sweep();
    longint slot_sweep[16];
    int worst;
    worst = -1;
    for (int p = 0; p < 16; p++) begin
      longint j;
      longint due_cycle;
      bit [19:0] handle;
      int id;
      if (p == 6) continue;
      j = safe_slot(p, 150) + 1;
      while (!gcl_plan[p][j % 64][31]) j++;
      handle = next_handle;
      enqueue_at(cycle + 1, make_desc(p, 1'b0, launch_in(p, j)));
      while (model.due_of(p, j) < 0) wait_cycles(1);
      due_cycle = model.due_pin_of(p, j);
      wait_cycles(20);
      id = model.by_handle[int'(handle)];
      if (model.frames[id].sends == 0) model.mismatch($sformatf("port %0d: express frame of slot %0d not sent 20 cycles after its event", p, j));
      else begin
        if (model.frames[id].tx_cycle - due_cycle > worst) worst = int'(model.frames[id].tx_cycle - due_cycle);
        if (model.frames[id].tx_cycle - due_cycle > 8) begin
          model.mismatch($sformatf("release latency %0d cycles on port %0d slot %0d, bound 8", model.frames[id].tx_cycle - due_cycle, p, j));
        end
      end
    end
    $display("[%0d] latency sweep over every port, worst %0d cycles", cycle, worst);
    for (int p = 0; p < 16; p++) begin
      longint j;
      if (p == 6) continue;
      j = safe_slot(p, 1500) + 1;
      slot_sweep[p] = j;
      gcl_plan[p][j % 64] = gcl_entry(1'b0, 1'(p % 2), 1'(p % 2), urand(0, 255));
      gcl_plan[p][(j + 1) % 64] = gcl_entry(1'b1, 1'(p % 3 != 0), 1'b0, urand(0, 255));
      gcl_plan[p][(j + 2) % 64] = gcl_entry(1'b1, 1'b1, 1'b0, urand(0, 255));
      plan_slots(16'(1 << p), j, j + 2);
    end
    wait_gcl_written();
    $display("[%0d] closed gates in the next slots of every port, express and preemptable frames held", cycle);
    for (int p = 0; p < 16; p++) begin
      if (p == 6) continue;
      enqueue_at(cycle + 1, make_desc(p, 1'b0, launch_in(p, slot_sweep[p])));
      enqueue_at(cycle + 1, make_desc(p, 1'b1, launch_in(p, slot_sweep[p])));
      enqueue_at(cycle + 1, make_desc(p, 1'b1, launch_in(p, slot_sweep[p] + 1)));
    end
    drain(6000);
  endtask

  // One express frame on an idle port, timed from the event
  task automatic test_release_latency();
    int worst;
    int ports[4];
    worst = -1;
    ports[0] = 5;
    ports[1] = 12;
    ports[2] = 0;
    ports[3] = 9;
    for (int p = 0; p < 16; p++) begin
      for (int i = 0; i < 64; i++) gcl_plan[p][i] = gcl_entry(1'b1, 1'b1, 1'b0, 17 + 29 * (i % 8) + p);
    end
    bring_up(16'h1221, 8, 4, 0, 0, 30);
    for (int n = 0; n < 8; n++) begin
      int p;
      longint j;
      longint due_cycle;
      longint sent;
      longint base_tx;
      p = ports[n % 4];
      j = safe_slot(p, 120) + 1;
      $display("[%0d] port %0d, one express frame in slot %0d", cycle, p, j);
      enqueue_at(cycle + 1, make_desc(p, 1'b0, launch_in(p, j)));
      base_tx = model.tx_per_port[p];
      while (model.due_of(p, j) < 0) wait_cycles(1);
      due_cycle = model.due_pin_of(p, j);
      while (model.tx_per_port[p] == base_tx && cycle < due_cycle + 100) wait_cycles(1);
      sent = last_tx_cycle;
      if (model.tx_per_port[p] == base_tx) model.mismatch($sformatf("port %0d sent nothing within 100 cycles of its event", p));
      else begin
        $display("[%0d] event due in cycle %0d, tx_valid in cycle %0d: %0d cycles", cycle, due_cycle, sent, sent - due_cycle);
        if (sent - due_cycle > worst) worst = int'(sent - due_cycle);
        if (sent - due_cycle > 8) model.mismatch($sformatf("release latency %0d cycles on port %0d, bound 8", sent - due_cycle, p));
      end
      wait_cycles(urand(20, 60));
    end
    drain(2000);
    $display("FIGURE release_latency_cycles %0d", worst);
    step_forward();
    step_backward();
  endtask

  // Forward step of the time of day over 20 slots: frames queued in the
  // next slots go out during the catch-up, and N ends past the new time
  task automatic step_forward();
    longint j;
    longint unsigned target;
    j = safe_slot(5, 100);
    $display("[%0d] frames for port 5 slots %0d to %0d and port 12 slot %0d, then a forward step of 20 slots", cycle, j, j + 3, j + 1);
    for (int n = 0; n < 4; n++) begin
      enqueue_at(cycle + 1, make_desc(5, 1'b0, launch_in(5, j + n)));
      enqueue_at(cycle + 1, make_desc(5, 1'b1, launch_in(5, j + n)));
    end
    enqueue_at(cycle + 1, make_desc(12, 1'b0, launch_in(12, j + 1)));
    wait_cycles(30);
    target = tod_value + 20 * 256;
    tod_jump_to = target;
    tod_jump = 1'b1;
    wait_cycles(2);
    while (model.open_work() > 0) wait_cycles(8);
    wait_caught_up(5, 4000);
    wait_caught_up(12, 4000);
    expect_reg(16'h0154, 32'h0300_0000, 32'h0700_0000, "PORT_STATUS(5) gates after the catch-up");
    j = safe_slot(5, 100) + 1;
    enqueue_at(cycle + 1, make_desc(5, 1'b0, launch_in(5, j)));
    drain(2000);
  endtask

  // Poll PORT_STATUS until N matches the slot after the time of day
  task automatic wait_caught_up(int p, int limit);
    bit [31:0] data;
    longint start;
    start = cycle;
    do begin
      axi_read(16'h0104 + 16'(p * 16), data);
      if (data[21:16] == 6'(model.next_slot[p] % 64)) break;
      wait_cycles(32);
    end while (cycle < start + limit);
    if (data[21:16] != 6'(model.next_slot[p] % 64)) begin
      model.mismatch($sformatf("port %0d at slot %0d, %0d cycles after a step of the time of day, expected %0d", p, data[21:16], cycle - start,
                               model.next_slot[p] % 64));
    end
    else $display("[%0d] port %0d caught up at slot %0d", cycle, p, data[21:16]);
  endtask

  // Wait until the latest event of a port has taken effect and its next one
  // is far enough ahead for a register read
  task automatic wait_between_events(int p);
    while (model.next_event[p] < tod_value + 100 ||
           (model.due_of(p, model.next_slot[p] - 1) >= 0 && cycle < model.due_of(p, model.next_slot[p] - 1) + 4)) begin
      wait_cycles(1);
    end
  endtask

  // Gates of PORT_STATUS against a gate control list entry
  task automatic expect_gates(int p, bit [31:0] entry, string what);
    expect_reg(16'h0104 + 16'(p * 16), {5'b0, entry[29], entry[30], entry[31], 24'b0}, 32'h0700_0000, what);
  endtask

  // Next slot N of PORT_STATUS as an absolute slot between two bounds
  task automatic read_next_slot(int p, longint lo, longint hi, output longint slot);
    bit [31:0] data;
    axi_read(16'h0104 + 16'(p * 16), data);
    slot = lo;
    while (slot <= hi && slot % 64 != longint'(data[21:16])) slot++;
    if (slot > hi) begin
      model.mismatch($sformatf("PORT_STATUS(%0d) next slot %0d, expected a slot from %0d to %0d", p, data[21:16], lo, hi));
      slot = lo;
    end
  endtask

  // Backward step of 10 slots: no event until the time of day reaches E
  // again, and launch times before B are late
  task automatic step_backward();
    longint n5;
    longint unsigned b;
    longint unsigned e;
    n5 = model.next_slot[5];
    while (model.due_of(5, n5 - 1) < 0 || cycle < model.due_of(5, n5 - 1) + 20) wait_cycles(1);
    b = slot_start(5, n5);
    e = plan_event(5, n5);
    $display("[%0d] backward step of 10 slots with slot %0d of port 5 pending, event at %0d", cycle, n5, e);
    tod_jump_to = tod_value - 10 * 256;
    tod_jump = 1'b1;
    wait_cycles(8);
    enqueue_at(cycle + 1, make_desc(5, 1'b0, b - 1));
    enqueue_at(cycle + 1, make_desc(5, 1'b1, tod_value));
    enqueue_at(cycle + 1, make_desc(5, 1'b0, b + 10));
    enqueue_at(cycle + 1, make_desc(5, 1'b1, b + 256 + 5));
    enqueue_at(cycle + 1, make_desc(5, 1'b0, b + 64 * 256));
    wait_cycles(40);
    expect_reg(16'h0154, {10'b0, 6'(n5 % 64), 16'b0}, 32'h003F_0000, "PORT_STATUS(5) next slot while the time is behind");
    while (tod_value < e + 40) wait_cycles(8);
    drain(3000);
  endtask

  // Repeated enqueues to one list
  task automatic test_same_list();
    longint j;
    longint start;
    longint accepted0;
    longint offered0;
    plan_open(16'h0018, 5);
    bring_up(16'h0018, 8, 15, 3, 0, 40);
    j = safe_slot(3, 100) + 2;
    $display("[%0d] 200 express frames to port 3 slot %0d, one a cycle", cycle, j);
    accepted0 = accepted_total;
    offered0 = offered_total;
    start = cycle + 2;
    for (int n = 0; n < 200; n++) enqueue_at(start, make_desc(3, 1'b0, launch_in(3, j)));
    wait_cycles(260);
    $display("[%0d] 150 preemptable frames to port 4 slot %0d, then alternate two lists", cycle, j + 1);
    start = cycle + 2;
    for (int n = 0; n < 150; n++) enqueue_at(start, make_desc(4, 1'b1, launch_in(4, j + 1)));
    for (int n = 0; n < 100; n++) enqueue_at(start, make_desc(3, n % 2, launch_in(3, j + 2)));
    wait_cycles(300);
    $display("FIGURE same_list_enqueue_per_cycle %0.4f", real'(accepted_total - accepted0) / real'(offered_total - offered0));
    if (accepted_total - accepted0 != offered_total - offered0) begin
      model.mismatch($sformatf("repeated enqueues to one list took %0d cycles for %0d frames", offered_total - offered0, accepted_total - accepted0));
    end

    // Three and then four words in turn, each copy merged from further back
    $display("[%0d] 70 frames each to three words in turn, then to four", cycle);
    start = cycle + 2;
    for (int n = 0; n < 210; n++) enqueue_at(start, make_desc(3, 1'(n % 5 == 0), launch_in(3, j + 3 + n % 3)));
    wait_cycles(240);
    start = cycle + 2;
    for (int n = 0; n < 280; n++) begin
      int p;
      p = (n % 4 < 2) ? 3 : 4;
      enqueue_at(start, make_desc(p, 1'(n % 7 == 0), launch_in(p, j + 6 + n % 2)));
    end
    wait_cycles(320);

    // Port 4 disabled with frames queued: they still go out, new ones are refused
    j = safe_slot(4, 100) + 1;
    $display("[%0d] 12 frames for port 4 slot %0d, then port 4 disabled", cycle, j);
    for (int n = 0; n < 12; n++) enqueue_at(cycle + 1, make_desc(4, 1'(n % 3 == 0), launch_in(4, j)));
    wait_cycles(30);
    axi_write(16'h0140, {12'b0, 4'd15, 3'b0, 5'd8, 7'b0, 1'b0});
    for (int n = 0; n < 3; n++) enqueue_at(cycle + 1, make_desc(4, 1'(n % 2), launch_in(4, j + 1)));
    while (model.due_of(4, j) < 0) wait_cycles(4);
    wait_cycles(120);
    axi_write(16'h0140, {12'b0, 4'd15, 3'b0, 5'd8, 7'b0, 1'b1});

    // Frames into the staged slot right up to its event
    j = safe_slot(3, 40);
    $display("[%0d] frames into port 3 slot %0d until 12 cycles before its event", cycle, j);
    while (plan_event(3, j) > tod_value + 14) begin
      bit pre;
      pre = 1'(urand(0, 1));
      enqueue_at(cycle + 1, make_desc(3, pre, launch_in(3, j)));
      wait_cycles(1);
    end
    plan_ahead(16'h0018, 8);
    drain(4000);
    check_counters();
    released_word_stall();
  endtask

  // Bank of a calendar word
  function automatic int word_bank(int p, longint slot);
    return int'((slot & 3) ^ (p & 3) ^ (p >> 2) ^ ((slot >> 2) & 3));
  endfunction

  // Frames for the word that port 3 released last (slot n + 64), while the
  // staging of slot n + 1 waits for the same bank. A stream of frames to a
  // third word of that bank keeps a merge arriving at the bank's holding
  // register in every cycle, so the stage read of word n + 1 is held off and
  // every later frame for word n that needs a read stalls in E1. The list
  // that the first of them started must keep its frames. The other ports move
  // to S 24, so that no other port stages a word meanwhile.
  task automatic released_word_stall();
    longint n;
    longint m;
    longint due_cycle;
    int extra;
    bit [19:0] first_handle[2];
    cqm_frame f;

    $display("[%0d] other ports to S 24, frames for port 3 words just released", cycle);
    for (int p = 0; p < 16; p++) begin
      if (p == 3) continue;
      model.tracked[p] = 1'b0;
      port_shift[p] = 24;
      axi_write(16'h0100 + 16'(p * 16), {12'b0, 4'd15, 3'b0, 5'd24, 7'b0, 1'b0});
    end
    wait_cycles(800);

    for (int round = 0; round < 2; round++) begin
      n = safe_slot(3, 300);
      while (n % 8 != 7) n++;
      m = n + 17;
      if (word_bank(3, n) != word_bank(3, n + 1) || word_bank(3, m) != word_bank(3, n)) model.bench_fault("words of port 3 not in one bank");
      while (plan_event(3, n) > tod_value + 30) wait_cycles(1);
      $display("[%0d] port 3 round %0d: slot %0d released with frames streaming to slot %0d, then frames for slot %0d (bank %0d)",
               cycle, round, n, m, n + 64, word_bank(3, n));

      // Stream to slot m through the event, then one frame in six for slot n + 64
      extra = 0;
      first_handle[round] = 20'h0;
      while (extra < 5) begin
        due_cycle = model.due_of(3, n);
        if (due_cycle >= 0 && cycle >= due_cycle + 4 && (cycle - due_cycle) % 6 == 4) begin
          if (extra == 0) first_handle[round] = next_handle;
          enqueue_at(cycle + 1, make_desc(3, 1'b0, launch_in(3, n + 64)));
          extra++;
        end
        else enqueue_at(cycle + 1, make_desc(3, 1'(urand(0, 1)), launch_in(3, m)));
        wait_cycles(1);
      end
      wait_cycles(300);
      if (!model.by_handle.exists(int'(first_handle[round]))) model.bench_fault("first frame for the released word not seen");
      else begin
        f = model.frames[model.by_handle[int'(first_handle[round])]];
        if (f.state == F_REFUSED) model.bench_fault($sformatf("%s refused, so the released word stays empty", model.frame_text(f)));
      end
    end
    plan_ahead(16'h0008, 70);
    step_to_queued(16'h0008);
    drain(20000);
    check_counters();
  endtask

  // Step the time of day to four slots before the latest slot that still
  // holds a frame of the ports, rather than wait for it to come round. The
  // step stays well short of the 128 slots at which a port realigns.
  task automatic step_to_queued(bit [15:0] ports);
    longint unsigned target;
    longint ahead;
    target = 0;
    ahead = 0;
    foreach (model.frames[i]) begin
      cqm_frame f;
      f = model.frames[i];
      if (!ports[f.port] || !(f.state inside {F_ADMITTED, F_PENDING}) || f.sends > 0 || !f.slot_known) continue;
      if (slot_start(f.port, f.slot - 4) > target) target = slot_start(f.port, f.slot - 4);
      if (f.slot - model.next_slot[f.port] > ahead) ahead = f.slot - model.next_slot[f.port];
    end
    if (target < tod_value + 2048 || ahead > 100) return;
    $display("[%0d] step of the time of day from %0d to %0d, four slots before the last queued frame", cycle, tod_value, target);
    tod_jump_to = target;
    tod_jump = 1'b1;
    wait_cycles(2);
  endtask

  // Every refusal reason, the horizon edges and the exact threshold
  task automatic test_refusals();
    longint j;
    longint unsigned b;
    int span;
    int k;
    for (int p = 0; p < 16; p++) begin
      for (int i = 0; i < 64; i++) gcl_plan[p][i] = gcl_entry(1'b1, 1'b1, 1'b0, 40 + 7 * p);
    end
    cpl_hold = 16'h000C;
    bring_up(16'h000E, 8, 15, -4, 0, 63);
    configure(16'h0001, 8, 15, 1'b0);
    model.strict_mode = 1'b1;
    span = 256;

    // Disabled port, with and without a late launch
    $display("[%0d] port 0 disabled", cycle);
    for (int n = 0; n < 4; n++) enqueue_at(cycle + 1 + n * 3, make_desc(0, 1'(n % 2), tod_value + 2000 - longint'(n) * 3000));
    wait_cycles(40);

    // Late and horizon on port 1, away from its events
    $display("[%0d] port 1 late and beyond the horizon", cycle);
    j = model.next_slot[1];
    while (plan_event(1, j) < tod_value + 80 || (model.due_of(1, j - 1) >= 0 && model.due_of(1, j - 1) + 24 > cycle)) begin
      wait_cycles(4);
      j = model.next_slot[1];
    end
    b = slot_start(1, j);
    enqueue_at(cycle + 1, make_desc(1, 1'b1, b));
    enqueue_at(cycle + 1, make_desc(1, 1'b0, b + span - 1));
    enqueue_at(cycle + 1, make_desc(1, 1'b0, b - 1));
    enqueue_at(cycle + 2, make_desc(1, 1'b0, b - 64'd5000));
    enqueue_at(cycle + 3, make_desc(1, 1'b0, b + (64'd1 << 37)));
    enqueue_at(cycle + 4, make_desc(1, 1'b1, b + (64'd1 << 37) - 1));
    enqueue_at(cycle + 5, make_desc(1, 1'b0, b + 64 * span));
    enqueue_at(cycle + 6, make_desc(1, 1'b0, b + 64 * span - 1));
    enqueue_at(cycle + 7, make_desc(1, 1'b1, b + span));
    enqueue_at(cycle + 8, make_desc(1, 1'b0, b + 63 * span));
    wait_cycles(30);

    // Horizon edge across an event
    j = safe_slot(1, 60);
    $display("[%0d] port 1 horizon edge around the event of slot %0d", cycle, j);
    while (plan_event(1, j) > tod_value + 8) wait_cycles(1);
    for (int n = 0; n < 24; n++) begin
      enqueue_at(cycle + 1, make_desc(1, 1'b0, slot_start(1, j + 64) + 32));
      enqueue_at(cycle + 1, make_desc(1, 1'b1, slot_start(1, j) + 100));
      wait_cycles(2);
    end
    wait_cycles(40);

    // Fill port 2 to the threshold and hold its completions
    j = safe_slot(2, 40);
    $display("[%0d] fill port 2 at alpha 2^-4 into slot %0d", cycle, j);
    for (int n = 0; n < 70; n++) enqueue_at(cycle + 1, make_desc(2, 1'(n % 3 == 0), launch_in(2, j)));
    j = safe_slot(3, 40);
    for (int n = 0; n < 30; n++) enqueue_at(cycle + 1, make_desc(3, 1'b0, launch_in(3, j)));
    while (model.tx_per_port[2] < 55 || model.tx_per_port[3] < 25) wait_cycles(8);
    wait_cycles(40);

    // Completions against enqueues in every relative cycle
    $display("[%0d] completions against enqueues at the threshold edge", cycle);
    for (int n = 0; n < 48; n++) begin
      int rel;
      int p;
      longint t;
      rel = (n % 6) - 3;
      p = (n % 5 == 4) ? 3 : 2;
      t = cycle + 4;
      if (held_cpl.size() > 0 && n % 4 != 3) begin
        int i;
        i = 0;
        while (i < held_cpl.size() - 1 && held_port[i] != p) i++;
        push_cpl(t + rel, held_cpl[i]);
        held_cpl.delete(i);
        held_port.delete(i);
      end
      j = safe_slot(p, 60) + 1;
      enqueue_at(t, make_desc(p, 1'b0, launch_in(p, j)));
      if (n % 3 == 0) enqueue_at(t + 1, make_desc(p == 2 ? 3 : 2, 1'b0, launch_in(p == 2 ? 3 : 2, j)));
      wait_cycles(12);
    end

    // Alpha at every value
    for (k = -4; k <= 3; k++) begin
      set_alpha(k);
      wait_cycles(8);
      j = safe_slot(2, 60) + 1;
      for (int n = 0; n < 6; n++) enqueue_at(cycle + 1 + n, make_desc(2, 1'b0, launch_in(2, j)));
      wait_cycles(20);
    end
    set_alpha(-4);
    model.strict_mode = 1'b0;
    release_held();
    cpl_hold = '0;
    plan_ahead(16'h000E, 63);
    step_to_queued(16'h000E);
    drain(20000);
    check_counters();
    check_quiet_state(16'h000F);
    refusal_stream();
  endtask

  // A refused frame in every cycle while idle port 2 releases a slot of 16
  // express frames. The refusals take no index, so the release bound holds.
  task automatic refusal_stream();
    longint j;
    longint e;
    longint due_cycle;
    longint base_tx;
    set_alpha(0);
    j = safe_slot(2, 200) + 1;
    $display("[%0d] 16 express frames for port 2 slot %0d, then a refused frame for port 0 in every cycle", cycle, j);
    for (int n = 0; n < 16; n++) enqueue_at(cycle + 1, make_desc(2, 1'b0, launch_in(2, j)));
    wait_cycles(40);
    e = plan_event(2, j);
    base_tx = model.tx_per_port[2];
    while (model.due_of(2, j) < 0 || model.tx_per_port[2] == base_tx) begin
      if (enq_q.size() < 2) begin
        bit pre;
        pre = 1'(urand(0, 1));
        enqueue_at(cycle + 1, make_desc(0, pre, tod_value + 5000));
      end
      wait_cycles(1);
      if (tod_value > e + 600) break;
    end
    due_cycle = model.due_pin_of(2, j);
    if (model.tx_per_port[2] == base_tx) model.mismatch($sformatf("port 2 sent nothing within 560 cycles of its event in cycle %0d", due_cycle));
    else begin
      $display("[%0d] event due in cycle %0d, first express descriptor in cycle %0d", cycle, due_cycle, last_tx_cycle);
      if (last_tx_cycle - due_cycle > 8) begin
        model.mismatch($sformatf("release latency %0d cycles on idle port 2 while port 0 frames are refused, bound 8", last_tx_cycle - due_cycle));
      end
    end
    set_alpha(-4);
    plan_ahead(16'h000E, 8);
    drain(4000);
    check_counters();
  endtask

  // Port 2 alone realigns after a forward step to slot N + 2^20 + 128. Its
  // timer's slot N + 1 is then one slot after the time of day's slot, modulo
  // 128. The new timer's slot must be 127 slots back, so that every word is
  // passed and released, and not the one after the time of day's slot. The
  // other ports move to S 24 first, so that none of them realigns.
  task automatic test_realign_edge();
    $display("[%0d] realign edge: ports other than 2 to S 24", cycle);
    for (int q = 0; q < 16; q++) begin
      if (q == 2) continue;
      model.tracked[q] = 1'b0;
      port_shift[q] = 24;
      axi_write(16'h0100 + 16'(q * 16), {12'b0, 4'(model.credit_limit[q]), 3'b0, 5'd24, 7'b0, model.enable[q]});
    end
    wait_cycles(300);

    // Step well clear of an event, so that the armed entry is that of slot N
    wait_between_events(2);
    behind_step(2, (64'd1 << 20) + 128, 62, "forward step of port 2 to slot N + 2^20 + 128");
    check_counters();
    check_quiet_state(16'h0004);
  endtask

  // Wait for every access of a group
  task automatic axi_wait_all(axi_op ops[$]);
    foreach (ops[i]) axi_wait(ops[i]);
  endtask

  function automatic void expect_order(axi_op first, axi_op second, string what);
    if (first.resp_axi < 0 || second.resp_axi < 0 || first.resp_axi >= second.resp_axi) begin
      model.mismatch($sformatf("%s: response of 0x%04h in axi_clk cycle %0d, expected before that of 0x%04h in cycle %0d",
                               what, first.addr, first.resp_axi, second.addr, second.resp_axi));
    end
  endfunction

  function automatic void expect_data(axi_op op, bit [31:0] value, string what);
    if (op.rdata != value) model.mismatch($sformatf("%s: read of 0x%04h returns 0x%08h, expected 0x%08h", what, op.addr, op.rdata, value));
  endfunction

  // Independent channels, write first, and a read passing a write without data
  task automatic axi_channels();
    axi_op ops[$];
    axi_op w0;
    axi_op w1;
    axi_op r0;
    axi_op r1;
    int g;

    // Write and read of CTRL offered in one idle cycle
    $display("[%0d] write and read of CTRL offered in one cycle", cycle);
    g = axi_group();
    w0 = axi_new(AXI_WRITE, REG_CTRL, 32'h6, 4'hF, g);
    r0 = axi_new(AXI_READ, REG_CTRL, 32'h0, 4'h0, g);
    ops = '{w0, r0};
    foreach (ops[i]) axi_submit(ops[i]);
    axi_wait_all(ops);
    if (w0.addr_taken != w0.data_taken || w0.addr_taken != r0.addr_taken) begin
      model.mismatch($sformatf("AW, W and AR offered together taken in axi_clk cycles %0d, %0d and %0d", w0.addr_taken, w0.data_taken,
                               r0.addr_taken));
    end
    expect_order(w0, r0, "write and read held together");
    expect_data(r0, 32'h6, "read held with a write");

    // The write's data comes 40 cycles after its address, so the read passes it
    $display("[%0d] read of CTRL passes a write whose data is late", cycle);
    g = axi_group();
    w0 = axi_new(AXI_WRITE, REG_CTRL, 32'h3, 4'hF, g, 0, 40);
    r0 = axi_new(AXI_READ, REG_CTRL, 32'h0, 4'h0, g, 4);
    ops = '{w0, r0};
    foreach (ops[i]) axi_submit(ops[i]);
    axi_wait_all(ops);
    if (r0.resp_axi < 0 || r0.resp_axi >= w0.data_taken) begin
      model.mismatch($sformatf("read of CTRL answered in axi_clk cycle %0d, not before the late write data taken in cycle %0d",
                               r0.resp_axi, w0.data_taken));
    end
    expect_data(r0, 32'h6, "read passing a write");
    expect_reg(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "after the late write data");

    // Data ahead of its address
    $display("[%0d] write data ahead of its address", cycle);
    g = axi_group();
    w0 = axi_new(AXI_WRITE, REG_CTRL, 32'h1, 4'hF, g, 6, 0);
    axi_submit(w0);
    axi_wait(w0);
    expect_reg(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "after data ahead of address");

    // A write and a read taken while a slow read waits for its ready
    $display("[%0d] PORT_CFG(3) write and read taken while a GCL read waits", cycle);
    g = axi_group();
    r0 = axi_new(AXI_READ, 16'h1700, 32'h0, 4'h0, g, 0, 0, 60);
    w1 = axi_new(AXI_WRITE, 16'h0130, 32'h000A_0901, 4'hF, g, 6, 6);
    r1 = axi_new(AXI_READ, 16'h0130, 32'h0, 4'h0, g, 6);
    ops = '{r0, w1, r1};
    foreach (ops[i]) axi_submit(ops[i]);
    axi_wait_all(ops);
    if (w1.accept_axi < 0 || r1.accept_axi < 0 || w1.accept_axi > r0.resp_axi + 60 || r1.accept_axi > r0.resp_axi + 60 ||
        w1.accept_clk > r0.done_clk || r1.accept_clk > r0.done_clk) begin
      model.mismatch($sformatf("write and read of PORT_CFG(3) taken in clk cycles %0d and %0d, not while the GCL read ran (to cycle %0d)",
                               w1.accept_clk, r1.accept_clk, r0.done_clk));
    end
    expect_order(r0, w1, "GCL read then the waiting write");
    expect_order(w1, r1, "write and read waiting together");
    expect_data(r1, 32'h000A_0901, "read waiting with a write");
    axi_write(16'h0130, PORT_CFG_RESET);

    // Two writes in one burst, the second taken while the first runs
    $display("[%0d] two writes back to back", cycle);
    g = axi_group();
    w0 = axi_new(AXI_WRITE, 16'h0140, 32'h0003_0901, 4'hF, g);
    w1 = axi_new(AXI_WRITE, 16'h0150, 32'h0002_0A00, 4'hF, g);
    ops = '{w0, w1};
    foreach (ops[i]) axi_submit(ops[i]);
    axi_wait_all(ops);
    if (w1.accept_clk > w0.resp_clk) begin
      model.mismatch($sformatf("second write taken in clk cycle %0d, after the first one's response in cycle %0d", w1.accept_clk, w0.resp_clk));
    end
    expect_order(w0, w1, "two writes");
    expect_reg(16'h0140, 32'h0003_0901, 32'hFFFF_FFFF, "first of two writes");
    expect_reg(16'h0150, 32'h0002_0A00, 32'hFFFF_FFFF, "second of two writes");
    axi_write(16'h0140, PORT_CFG_RESET);
    axi_write(16'h0150, PORT_CFG_RESET);
    axi_write(REG_CTRL, 32'h0);
  endtask

  // Register reset values, access rules and the gate control list
  task automatic test_axi_gcl();
    bit [31:0] values[64];
    longint j;
    power_up(64'h0000_0055_0000_0008);
    $display("[%0d] reset values", cycle);
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_CTRL, 32'h0);
    expect_reg(REG_STATUS, 32'h0001_0400);
    expect_reg(REG_LAUNCH_MISS, 32'h0);
    for (int i = 0; i < 6; i++) expect_reg(REG_REFUSE_BASE + 16'(4 * i), 32'h0);
    for (int p = 0; p < 16; p++) begin
      expect_reg(16'h0100 + 16'(16 * p), PORT_CFG_RESET);
      expect_reg(16'h0104 + 16'(16 * p), 32'h0, 32'h0800_F7FF, $sformatf("PORT_STATUS(%0d)", p));
      expect_reg(16'h0108 + 16'(16 * p), 32'h0);
    end

    $display("[%0d] writes, strobes, reserved fields and unmapped addresses", cycle);
    axi_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 32'h7);
    axi_write(REG_CTRL, 32'h0000_0005, 4'h0);
    expect_reg(REG_CTRL, 32'h7);
    axi_write(REG_CTRL, 32'h0000_0005);
    expect_reg(REG_CTRL, 32'h5);
    axi_write(16'h0130, 32'hFFFF_FFFF);
    expect_reg(16'h0130, 32'h000F_1801);
    axi_write(16'h0130, 32'h0000_0300);
    expect_reg(16'h0130, 32'h0000_0800);
    axi_write(16'h0130, 32'h0000_1400);
    expect_reg(16'h0130, 32'h0000_1400);
    axi_write(16'h0140, 32'h00FF_0A01, 4'b0010);
    expect_reg(16'h0140, 32'h0004_0A00);
    axi_write(16'h0140, 32'h0009_0000, 4'b0100);
    expect_reg(16'h0140, 32'h0009_0A00);
    axi_write(REG_ID, 32'h1234_5678);
    expect_reg(REG_ID, ID_VALUE);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'h0001_0400);
    axi_write(REG_LAUNCH_MISS, 32'hFFFF_FFFF);
    expect_reg(REG_LAUNCH_MISS, 32'h0);
    axi_write(16'h0028, 32'hFFFF_FFFF);
    expect_reg(16'h0028, 32'h0);
    axi_write(16'h010C, 32'hFFFF_FFFF);
    expect_reg(16'h010C, 32'h0);
    expect_reg(16'h0200, 32'h0);
    expect_reg(16'h2000, 32'h0);
    expect_reg(16'hFFFC, 32'h0);
    expect_reg(16'h1002, 32'h0, 32'h0, "unaligned");
    axi_write(REG_CTRL, 32'h0);
    axi_write(16'h0130, PORT_CFG_RESET);

    // A write and a read offered together, with the write response held back
    axi_channels();

    $display("[%0d] gate control list of port 7, all 64 entries", cycle);
    for (int i = 0; i < 64; i++) begin
      values[i] = $urandom;
      axi_write(16'h1700 + 16'(4 * i), values[i]);
    end
    for (int i = 0; i < 64; i++) expect_reg(16'h1700 + 16'(4 * i), values[i] & 32'hE0FF_FFFF, 32'hFFFF_FFFF, $sformatf("GCL(7,%0d)", i));
    axi_write(16'h1700 + 16'(4 * 5), 32'hA5A5_A5A5, 4'b0101);
    expect_reg(16'h1700 + 16'(4 * 5), {values[5][31:24], 8'hA5, values[5][15:8], 8'hA5} & 32'hE0FF_FFFF, 32'hFFFF_FFFF, "GCL(7,5) strobed");
    axi_write(16'h1700 + 16'(4 * 4), 32'h5A5A_5A5A, 4'b1010);
    expect_reg(16'h1700 + 16'(4 * 4), {8'h5A, values[4][23:16], 8'h5A, values[4][7:0]} & 32'hE0FF_FFFF, 32'hFFFF_FFFF, "GCL(7,4) strobed");
    expect_reg(16'h1600 + 16'(4 * 5), 32'h0, 32'h0, "GCL(6,5)");

    $display("[%0d] rewrite of a running schedule on port 7", cycle);
    for (int i = 0; i < 64; i++) gcl_plan[7][i] = gcl_entry(1'b1, 1'b1, 1'b0, 30);
    for (int i = 0; i < 64; i++) gcl_valid[7][i] = 1'b0;
    sync_ports(16'h0080, 8, 8, 0, 63);
    j = safe_slot(7, 120);
    for (int n = 0; n < 8; n++) begin
      enqueue_at(cycle + 1 + n, make_desc(7, 1'b0, launch_in(7, j + n)));
      enqueue_at(cycle + 1 + n, make_desc(7, 1'b1, launch_in(7, j + n)));
    end
    wait_cycles(20);

    // New offsets and gates for slots that the engine has not read yet
    gcl_plan[7][(j + 3) % 64] = gcl_entry(1'b1, 1'b1, 1'b0, 180);
    gcl_plan[7][(j + 4) % 64] = gcl_entry(1'b0, 1'b1, 1'b0, 5);
    gcl_plan[7][(j + 5) % 64] = gcl_entry(1'b1, 1'b0, 1'b0, 250);
    gcl_plan[7][(j + 6) % 64] = gcl_entry(1'b1, 1'b1, 1'b1, 77);
    plan_slots(16'h0080, j + 3, j + 6);
    wait_gcl_written();
    for (int n = 3; n <= 6; n++) begin
      expect_reg(16'h1700 + 16'(4 * ((j + n) % 64)), gcl_plan[7][(j + n) % 64], 32'hFFFF_FFFF, "rewritten GCL");
    end
    while (model.due_of(7, j + 9) < 0) wait_cycles(10);
    wait_cycles(60);
    expect_reg(16'h0174, {10'b0, 6'((model.next_slot[7]) % 64), 16'b0}, 32'h003F_0000, "PORT_STATUS(7) next slot");
    drain(4000);
    check_counters();
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    longint j;
    longint unsigned t;
    int align;
    longint shift_slots;
    int g;
    axi_op held_write;
    axi_op held_read;
    axi_op status_read;
    plan_open(16'hFFFF, 13);
    crd_delay_min = 30;
    crd_delay_max = 90;
    cpl_delay_min = 40;
    cpl_delay_max = 120;
    bring_up(16'hFFFF, 8, 15, 3, 0, 40);
    gen_mode = 1;
    gen_pattern = 0;
    gen_ahead = 4;
    $display("[%0d] traffic on all ports", cycle);
    for (int n = 0; n < 10; n++) begin
      // A refusal in every cycle keeps a descriptor bank from the fetch
      // (see refusals), so frames are offered in one cycle of four near the floor
      if (n == 4) begin
        $display("[%0d] completions held on every port, so the free count falls", cycle);
        cpl_hold = 16'hFFFF;
        gen_thin = 1'b1;
      end
      plan_ahead(16'hFFFF, 30);
      wait_cycles(240);
    end

    // Free count and occupancy with the pool near its floor
    gen_thin = 1'b0;
    gen_mode = 0;
    wait_cycles(40);
    $display("[%0d] free count %0d, %0d refusals", cycle, model.free_count(), model.free_count_seen);
    check_pool(16'hFFFF);
    gen_mode = 1;
    wait_cycles(200);

    // Frames far ahead, in words that are used again after the reset
    j = safe_slot(6, 100) + 30;
    for (int n = 0; n < 10; n++) enqueue_at(cycle + 1, make_desc(6, 1'(n % 2), launch_in(6, j)));
    wait_cycles(30);

    // Reset shortly after a boundary of the reset slot width
    t = ((tod_value >> 12) + 1) << 12;
    wait_tod(t + 64);
    gen_mode = 0;
    align = int'(model.next_slot[0] % 64);
    // A write and a read of CTRL offered as rst_n falls, then a STATUS read
    // that waits for the readies after the reset
    while (axi_act.size() > 0 || axi_wait_q.size() > 0) @(negedge clk);
    $display("[%0d] rst_n low with %0d grants outstanding, CTRL write and reads offered", cycle, cq_time.size());
    g = axi_group();
    held_write = axi_new(AXI_WRITE, REG_CTRL, 32'h5, 4'hF, g);
    held_read = axi_new(AXI_READ, REG_CTRL, 32'h0, 4'h0, g);
    status_read = axi_new(AXI_READ, REG_STATUS, 32'h0, 4'h0, g);
    axi_submit(held_write);
    axi_submit(held_read);
    axi_submit(status_read);
    rst_next = 1'b0;
    wait_cycles(8);

    // An enqueue waiting, to be taken in the first cycle that ready is high
    enqueue_at(cycle, make_desc(0, 1'b0, tod_value + 5000));
    wait_cycles(4);
    rst_next = 1'b1;
    while (!enq_ready) @(negedge clk);
    $display("[%0d] core ready after the reset", cycle);
    cpl_hold = '0;
    release_held();
    axi_wait(held_write);
    axi_wait(held_read);
    axi_wait(status_read);
    $display("[%0d] CTRL write taken in cycle %0d, answered in cycle %0d; rst_n low from cycle %0d to %0d", cycle,
             held_write.accept_clk, held_write.resp_clk, model.reset_start, model.reset_end);
    if (held_write.accept_clk >= 0 && held_write.accept_clk < model.reset_start + AXI_READY_FALL &&
        held_write.resp_clk < model.reset_end) begin
      model.mismatch($sformatf("CTRL write taken in cycle %0d of the core reset answered in cycle %0d, before the reset ended in cycle %0d",
                               held_write.accept_clk, held_write.resp_clk, model.reset_end));
    end
    expect_data(held_read, 32'h5, "CTRL read held with a write over the core reset");
    expect_data(status_read, 32'h0001_0400, "STATUS read after the core reset");
    expect_reg(16'h0100, PORT_CFG_RESET, 32'hFFFF_FFFF, "PORT_CFG(0) after core reset");
    expect_reg(REG_CTRL, 32'h5, 32'hFFFF_FFFF, "CTRL written over the core reset");
    while (cq_time.size() > 0) wait_cycles(8);
    wait_cycles(40);
    check_counters();

    // Old completions and credits keep arriving while the ports come back
    $display("[%0d] reconfigure and resynchronize", cycle);
    set_alpha(3);
    shift_slots = model.next_slot[0];
    sync_ports(16'hFFFF, 8, 15, 0, 63, align);
    shift_slots = model.next_slot[0] - shift_slots;
    for (int p = 0; p < 16; p++) tx_since_mark[p] = 0;
    j = j + shift_slots;
    j = safe_slot(6, 100) + (((j - safe_slot(6, 100)) % 64) + 64) % 64;
    $display("[%0d] 10 new frames for port 6 word %0d, which held frames at the reset", cycle, j % 64);
    for (int n = 0; n < 10; n++) enqueue_at(cycle + 1, make_desc(6, 1'(n % 2), launch_in(6, j)));
    gen_mode = 1;
    for (int n = 0; n < 24; n++) begin
      plan_ahead(16'hFFFF, 30);
      wait_cycles(240);
    end
    gen_mode = 0;
    plan_ahead(16'hFFFF, 40);
    drain(12000);
    for (int p = 0; p < 16; p++) begin
      if (tx_since_mark[p] == 0) model.mismatch($sformatf("port %0d sent nothing after the core reset", p));
    end
    check_counters();
    check_quiet_state(16'hFFFF);
  endtask

  // AXI reset alone in mid-transaction
  task automatic test_reset_axi();
    axi_op op;
    longint tx0;
    longint enq0;
    int n;
    plan_open(16'h000F, 17);
    bring_up(16'h000F, 8, 15, 2, 0, 30);
    gen_ports = 16'h000F;
    gen_mode = 1;
    for (int i = 0; i < 4; i++) begin
      plan_ahead(16'h000F, 30);
      wait_cycles(240);
    end

    // Write in progress when axi_rst_n falls, its response held back
    $display("[%0d] axi_rst_n low while a CTRL write waits for its response", cycle);
    tx0 = model.tx_count;
    enq0 = accepted_total;
    axi_time_check = 1'b0;
    op = axi_new(AXI_WRITE, REG_CTRL, 32'h2, 4'hF, axi_group(), 0, 0, 100000);
    axi_submit(op);
    n = 0;
    while (op.resp_axi < 0 && n < 400) begin
      wait_cycles(1);
      n++;
    end
    if (n >= 400) model.mismatch("write to CTRL not answered");
    wait_cycles(2);
    axi_rst_next = 1'b0;
    wait_cycles(12);

    // A read queued to go out in the first cycle after the reset
    op = axi_new(AXI_READ, 16'h0110, 32'h0, 4'h0, axi_group());
    axi_submit(op);
    axi_rst_next = 1'b1;
    axi_wait(op);
    if (op.aborted || op.rdata != {12'b0, 4'd15, 3'b0, 5'd8, 7'b0, 1'b1}) begin
      model.mismatch($sformatf("PORT_CFG(1) read in the first cycle after the AXI reset returns 0x%08h", op.rdata));
    end
    if (op.addr_taken > axi_reset_end + 3) begin
      model.mismatch($sformatf("read offered at the end of the AXI reset taken in axi_clk cycle a'+%0d", op.addr_taken - axi_reset_end));
    end
    expect_reg(REG_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL after the write answered before the AXI reset");

    // Read in progress when axi_rst_n falls
    $display("[%0d] axi_rst_n low while a STATUS read waits for its data", cycle);
    op = axi_new(AXI_READ, REG_STATUS, 32'h0, 4'h0, axi_group(), 0, 0, 100000);
    axi_submit(op);
    n = 0;
    while (op.resp_axi < 0 && n < 400) begin
      wait_cycles(1);
      n++;
    end
    wait_cycles(2);
    axi_rst_next = 1'b0;
    wait_cycles(2);
    axi_rst_next = 1'b1;
    wait_cycles(80);
    axi_time_check = 1'b1;
    axi_write(REG_CTRL, 32'h3);
    expect_reg(REG_CTRL, 32'h3);
    if (model.tx_count == tx0 || accepted_total == enq0) model.mismatch("the core stopped during the AXI reset");
    gen_mode = 0;
    plan_ahead(16'h000F, 30);
    drain(6000);
    check_counters();
  endtask

  // Register writes answered around a short core reset. Each write is taken
  // a few cycles before rst_n is first low in cycle r. Because a write is
  // taken at an axi_clk edge, the lead from that edge to r also sets whether
  // an axi_clk edge starts cycle r, so the odd and even leads give the two
  // phases of the reset against axi_clk. A write is answered in the first
  // cycle in which axi_bvalid is high at the pin.
  int           reset_write_seen[int];
  int           reset_write_cleared[int];
  int           reset_write_in_reset[int];
  int           reset_write_edge[int];
  bit           reset_write_watch = 1'b0;
  longint       reset_write_bvalid_at = -1;

  // First cycle in which axi_bvalid is high at the pin. The bench's AXI4-Lite
  // master sees it only at axi_clk edges, a cycle late in one phase.
  always @(negedge clk) begin
    if (reset_write_watch && axi_bvalid && reset_write_bvalid_at < 0) reset_write_bvalid_at = cycle;
  end

  task automatic reset_write_case(bit [15:0] addr, bit [31:0] value, bit [31:0] reset_value, int lead, int low, string name);
    axi_op op;
    longint r;
    int at;
    bit [31:0] data;
    string phase;

    // Take the write while nothing else is outstanding
    while (axi_act.size() > 0 || axi_wait_q.size() > 0) @(negedge clk);
    wait_cycles(urand(0, 3));
    axi_time_check = 1'b0;
    op = axi_new(AXI_WRITE, addr, value, 4'hF, axi_group());
    reset_write_bvalid_at = -1;
    reset_write_watch = 1'b1;
    axi_submit(op);
    while (op.accept_clk < 0) @(negedge clk);

    // Hold rst_n low from cycle r for the given number of cycles
    r = op.accept_clk + lead;
    if (cycle > r - 1) model.bench_fault($sformatf("%s write taken in cycle %0d, too late for rst_n low in cycle %0d", name, op.accept_clk, r));
    wait_until_cycle(r - 1);
    rst_next = 1'b0;
    wait_until_cycle(r + low - 1);
    rst_next = 1'b1;
    wait_ready();
    axi_wait(op);
    reset_write_watch = 1'b0;
    if (model.reset_start != r) model.bench_fault($sformatf("rst_n low first in cycle %0d, planned %0d", model.reset_start, r));
    if (op.resp_clk < 0 || reset_write_bvalid_at < 0) begin
      model.mismatch($sformatf("%s write taken in cycle %0d never answered over the core reset from cycle %0d", name, op.accept_clk, r));
      return;
    end
    axi_time_check = 1'b1;
    axi_read(addr, data);

    // Tally the response against r, then check the value read back
    at = int'(reset_write_bvalid_at - r);
    if (!reset_write_seen.exists(at)) begin
      reset_write_seen[at] = 0;
      reset_write_cleared[at] = 0;
      reset_write_in_reset[at] = 0;
      reset_write_edge[at] = 0;
    end
    reset_write_seen[at]++;
    if (lead % 2 == 1) reset_write_edge[at]++;
    if (reset_write_bvalid_at >= r && reset_write_bvalid_at < model.reset_end) reset_write_in_reset[at]++;
    if (data == value) return;
    if (data == reset_value) reset_write_cleared[at]++;
    if (data == reset_value && at < RESET_ENTRY_CYCLES) return;
    phase = lead % 2 == 1 ? "an axi_clk edge starting r" : "no axi_clk edge starting r";
    model.mismatch($sformatf("%s reads 0x%08h after a write of 0x%08h taken in cycle r-%0d and answered in cycle r%s%0d, rst_n low %0d cycles from r = %0d, %s",
                             name, data, value, lead, at < 0 ? "-" : "+", at < 0 ? -at : at, low, r, phase));
  endtask

  // Writes of CTRL, then of PORT_CFG, over every lead from 2 to 11 cycles and
  // every reset length from 2 to 6 cycles
  task automatic test_reset_core_write();
    int n;
    int k;
    int p;
    int cleared;
    int earliest;
    int latest;
    bit [31:0] value;
    string what;
    power_up(64'h0000_0123_4560_0008 + (longint'(seed % 64) << 12));
    n = 0;
    for (int target = 0; target < 2; target++) begin
      reset_write_seen.delete();
      reset_write_cleared.delete();
      reset_write_in_reset.delete();
      reset_write_edge.delete();
      what = target == 0 ? "CTRL" : "PORT_CFG";
      $display("[%0d] %s writes over core resets", cycle, what);
      for (int low = 2; low <= 6; low++) begin
        for (int lead = 2; lead <= 11; lead++) begin
          k = n % 7 + 1;
          p = n % 16;
          n++;
          if (target == 0) reset_write_case(REG_CTRL, 32'(k), 32'h0, lead, low, "CTRL");
          else begin
            value = {12'b0, 4'(k), 3'b0, 5'(16 + k), 7'b0, 1'b1};
            reset_write_case(16'h0100 + 16'(p * 16), value, PORT_CFG_RESET, lead, low, $sformatf("PORT_CFG(%0d)", p));
          end
        end
      end

      // Responses per cycle relative to r
      cleared = 0;
      earliest = 1000;
      latest = -1000;
      foreach (reset_write_seen[at]) begin
        $display("[%0d] %s write answered in cycle r%s%0d: %0d writes (%0d with an axi_clk edge starting r), %0d answered during the reset, %0d read the reset value",
                 cycle, what, at < 0 ? "-" : "+", at < 0 ? -at : at, reset_write_seen[at],
                 reset_write_edge[at], reset_write_in_reset[at], reset_write_cleared[at]);
        if (at >= RESET_ENTRY_CYCLES) cleared += reset_write_cleared[at];
        if (at < earliest) earliest = at;
        if (at > latest) latest = at;
      end
      if (earliest >= RESET_ENTRY_CYCLES || latest < RESET_ENTRY_CYCLES) model.bench_fault("no responses on both sides of cycle r+3");
      $display("[%0d] %s: %0d writes answered from cycle r+3 on were lost", cycle, what, cleared);
    end
  endtask

  // Frame source of slot_width_change. Each cycle offers a frame with the
  // given chance, for a port of the set that is not paused, 2 to 63 slots
  // ahead of the slot that holds the time of day.
  int           width_load_pct = 0;
  bit [15:0]    width_ports = '0;
  bit [15:0]    width_paused = '0;
  int           width_moved = 0;

  always @(negedge clk) begin
    if (width_load_pct > 0 && !finished && urand(0, 99) < width_load_pct) begin
      int p;
      int tries;
      p = urand(0, 15);
      tries = 0;
      while ((!width_ports[p] || width_paused[p]) && tries < 16) begin
        p = (p + 1) % 16;
        tries++;
      end
      if (tries < 16) begin
        enqueue_at(cycle + 1, make_desc(p, 1'(urand(0, 99) < 25), launch_in(p, longint'(tod_value >> port_shift[p]) + urand(2, 63))));
      end
    end
  end

  // Frames of port p queued and not yet sent
  function automatic int width_queued(int p);
    int n;
    n = 0;
    foreach (model.frames[i]) begin
      if (model.frames[i].port == p && model.frames[i].state inside {F_ADMITTED, F_PENDING} && model.frames[i].sends == 0 &&
          !model.frames[i].reset_lost) n++;
    end
    return n;
  endfunction

  // Follow port p through its restart at the event of slot j. The port's
  // frames are held back from 150 ns before the event until 40 cycles after
  // it, because a frame decided while the port restarts may take either S,
  // which the model cannot follow. Frames linked under the old S that wait in
  // their words are moved to the slot of the new schedule that reaches their
  // word, and the model then checks them against that slot's event. Frames of
  // slot j itself are released under the old S and are only held to list order.
  task automatic width_restart(int p, longint j, int s_new);
    longint k;
    longint first;
    int moved;
    int released;
    cqm_frame f;
    while (tod_value + 150 < plan_event(p, j)) wait_cycles(1);
    width_paused[p] = 1'b1;
    while (model.due_of(p, j) < 0) wait_cycles(1);
    k = model.due_of(p, j);
    first = model.first_slot[p];
    port_shift[p] = s_new;
    moved = 0;
    released = 0;
    foreach (model.frames[i]) begin
      f = model.frames[i];
      if (f.port != p || f.sends > 0 || !(f.state inside {F_ADMITTED, F_PENDING}) || f.reset_lost || !f.slot_known || f.rescheduled) continue;
      if (f.slot <= j) begin
        f.rescheduled = 1'b1;
        released++;
      end
      else begin
        f.slot = first + ((f.slot - first) % 64 + 64) % 64;
        moved++;
      end
    end
    width_moved += moved;
    $display("[%0d] port %0d restarted with S %0d at the event of slot %0d in cycle %0d, next slot %0d: %0d frames released under the old S, %0d moved to the new schedule",
             cycle, p, s_new, j, k, first, released, moved);
    wait_until_cycle(k + 40);
    foreach (model.frames[i]) begin
      f = model.frames[i];
      if (f.port == p && f.lo >= k - 4 && f.lo <= k + 40) model.bench_fault($sformatf("%s decided in cycle %0d, while port %0d restarts", model.frame_text(f), f.lo, p));
    end
    width_paused[p] = 1'b0;
    wait_between_events(p);
    expect_reg(16'h0104 + 16'(p * 16), {10'b0, 6'(model.next_slot[p] % 64), 16'b0}, 32'h003F_0000,
               $sformatf("PORT_STATUS(%0d) next slot after the restart with S %0d", p, s_new));
  endtask

  // Change the slot width of a running port. The write follows the event of
  // slot j-1, so the event of j is the restart. That event must lie at least
  // 64 ns inside a slot of the new width, so that the restart slot does not
  // depend on the cycle in which the port initializes.
  task automatic width_change(int p, int s_new);
    longint j;
    longint unsigned pos;
    int queued;
    j = safe_slot(p, 300);
    do begin
      pos = plan_event(p, j) % (64'd1 << s_new);
      if (pos < 64 || pos > (64'd1 << s_new) - 64) j++;
    end while (pos < 64 || pos > (64'd1 << s_new) - 64);
    while (j > model.first_slot[p] && (model.due_of(p, j - 1) < 0 || cycle < model.due_of(p, j - 1) + 16)) wait_cycles(1);
    queued = width_queued(p);
    if (queued == 0) model.bench_fault($sformatf("no frame of port %0d queued at the change of S", p));
    $display("[%0d] PORT_CFG(%0d) to S %0d with %0d frames queued, restart at the event of slot %0d", cycle, p, s_new, queued, j);
    model.restart_at(p, j, s_new);
    axi_write(16'h0100 + 16'(p * 16), {12'b0, 4'd15, 3'b0, 5'(s_new), 7'b0, 1'b1});
    if (tod_value + 150 >= plan_event(p, j)) model.bench_fault($sformatf("PORT_CFG(%0d) write finished too close to the event of slot %0d", p, j));
    width_restart(p, j, s_new);
  endtask

  // Changes of S while frames are queued. Port 3 goes through S 10, 9, 8, 11
  // and 8 beside port 12 at S 8, at 20% load. Then after a core reset both
  // ports take enable and S 8 or 9 in one write while frames arrive at 60%
  // load, so frames are linked under the reset S of 12 first. The entries'
  // offset of 2148 ns puts each restart event 100 ns into a slot of the new
  // width, and the two ports' reset-width events 1024 ns apart.
  task automatic test_slot_width_change();
    int shifts[5] = '{10, 9, 8, 11, 8};
    longint slot12;
    for (int i = 0; i < 64; i++) begin
      gcl_plan[3][i] = gcl_entry(1'b1, 1'b1, 1'b0, 2148);
      gcl_plan[12][i] = gcl_entry(1'b1, 1'b1, 1'b0, 3172);
    end
    crd_delay_min = 8;
    crd_delay_max = 24;
    bring_up(16'h1008, 8, 15, 3, 0, 63);
    width_ports = 16'h1008;
    width_load_pct = 20;
    wait_cycles(800);
    foreach (shifts[n]) begin
      width_change(3, shifts[n]);
      wait_cycles(600);
    end
    width_load_pct = 0;
    step_to_queued(16'h1008);
    drain(12000);
    check_counters();
    $display("[%0d] %0d frames moved to a new schedule on port 3", cycle, width_moved);

    // Core reset a quarter into a slot of 4096 ns, then enable and S in one write
    while (tod_value % 4096 < 900 || tod_value % 4096 > 1000) wait_cycles(1);
    $display("[%0d] core reset", cycle);
    rst_next = 1'b0;
    wait_cycles(8);
    rst_next = 1'b1;
    wait_ready();
    slot12 = longint'(tod_value >> 12);
    for (int p = 0; p < 16; p++) port_shift[p] = SHIFT_RESET;
    model.port_sync(3, SHIFT_RESET, slot12);
    model.port_sync(12, SHIFT_RESET, slot12);
    width_moved = 0;
    width_load_pct = 60;
    wait_cycles(20);
    model.restart_at(3, slot12, 8);
    model.restart_at(12, slot12, 9);
    $display("[%0d] PORT_CFG(3) to enable and S 8 and PORT_CFG(12) to enable and S 9 at 60%% load, events of slot %0d of 4096 ns ahead",
             cycle, slot12);
    axi_write(16'h0130, {12'b0, 4'd15, 3'b0, 5'd8, 7'b0, 1'b1});
    axi_write(16'h01C0, {12'b0, 4'd15, 3'b0, 5'd9, 7'b0, 1'b1});
    if (tod_value + 150 >= plan_event(3, slot12)) model.bench_fault("PORT_CFG(3) write finished too close to the event of the reset width");
    width_restart(3, slot12, 8);
    width_restart(12, slot12, 9);
    wait_cycles(600);
    width_load_pct = 0;
    step_to_queued(16'h1008);
    drain(12000);
    $display("[%0d] %0d frames linked under S 12 moved to a new schedule", cycle, width_moved);
    check_counters();
    check_quiet_state(16'h1008);
  endtask

  // Gate events of every port due together, and a time step at an event.
  // The pin values of tod_ns are kept per cycle, so that the runs find each
  // event's due cycle k from the pins themselves.
  bit           tod_record = 1'b0;
  longint unsigned tod_pin[longint];
  int           refuse_reason[int];
  longint       refuse_cycle[int];
  bit           together_on = 1'b0;
  longint       together_first;
  longint       together_latest;
  longint       together_due[longint];
  longint       together_last_grant[16][2];
  int           together_grants[2];
  int           together_closed[2];
  int           together_express_first = 0;
  int           together_idle = 0;

  // Record the pins, and check every grant while the run is on
  always @(posedge clk) begin
    longint c;
    c = cycle;
    if (tod_record) begin
      tod_pin[c] = tod_ns;
      if (free_valid) begin
        refuse_reason[int'(free_data[19:0])] = int'(free_data[31:29]);
        refuse_cycle[int'(free_data[19:0])] = c;
      end
    end
    if (together_on) together_cycle(c);
  end

  // Latest event of the run due in cycle d or earlier
  function automatic longint together_event_at(longint d);
    longint n;
    n = together_latest;
    while (n >= together_first && together_due[n] > d) n--;
    return n;
  endfunction

  function automatic bit gate_open(bit [31:0] entry, bit pre);
    return pre ? (entry[30] && !entry[29]) : entry[31];
  endfunction

  // Gates of one class for a decision in cycle d. The gates of an event due
  // in cycle k take effect in cycle k+2 at the latest, so from k to k+1
  // either entry may hold. Returns 1 open, 0 closed, -1 before the run.
  function automatic int together_gate(int p, bit pre, longint d, output longint older, output longint newer);
    bit open_old;
    bit open_new;
    older = together_event_at(d - 2);
    newer = together_event_at(d);
    if (older < together_first) return -1;
    open_old = gate_open(gcl_plan[p][older % 64], pre);
    open_new = gate_open(gcl_plan[p][newer % 64], pre);
    if (open_old && open_new) return 1;
    if (!open_old && !open_new) return 0;
    return 2;
  endfunction

  // Oldest frame of a port and class not yet sent whose slot was seen
  // released at least EXPRESS_WAIT cycles before cycle d, so that the
  // selector has fetched it
  function automatic int fetched_frame(int p, bit pre, longint d);
    for (int i = 0; i < model.cand[p][int'(pre)].size(); i++) begin
      cqm_frame g;
      longint t;
      g = model.frames[model.cand[p][int'(pre)][i]];
      if (g.sends > 0 || !g.slot_known || g.rescheduled) continue;
      if (g.state != F_ADMITTED && !(g.state == F_PENDING && g.evaluated && g.mask == (1 << OUT_ADMIT))) continue;
      t = model.released_at(p, g.slot);
      if (t >= 0 && t + EXPRESS_WAIT <= d) return g.id;
    end
    return -1;
  endfunction

  function automatic void together_cycle(longint c);
    longint unsigned t;
    longint d;
    longint older;
    longint newer;
    int p;
    int id;
    bit pre;

    // Events that fall due in this cycle: the pin value of cycle c-3, plus 3,
    // has reached the event time
    if (!tod_pin.exists(c - 3)) return;
    t = tod_pin[c - 3] + 3;
    while (plan_event(0, together_latest + 1) <= t) begin
      together_latest++;
      together_due[together_latest] = c;
    end

    // A grant shown in cycle c was decided in cycle c-1
    d = c - 1;
    if (tx_valid) begin
      p = int'(tx_desc[71:68]);
      pre = tx_desc[67];
      case (together_gate(p, pre, d, older, newer))
        -1: return;
        0: begin
          together_closed[pre]++;
          model.mismatch($sformatf("port %0d granted %s index %0d in cycle %0d, %0d cycles after the event of slot %0d (due in cycle %0d) closed its gate",
                                   p, pre ? "preemptable" : "express", tx_desc[29:20], d, d - together_due[older], older, together_due[older]));
        end
        default: ;
      endcase
      together_grants[pre]++;
      together_last_grant[p][pre] = d;

      // Express goes first once its gate is open. A port that sent express in
      // the last EXPRESS_WAIT cycles may still be fetching, so it is left out.
      if (pre && together_gate(p, 1'b0, d, older, newer) == 1 && together_last_grant[p][0] + EXPRESS_WAIT <= d) begin
        id = fetched_frame(p, 1'b0, d);
        if (id >= 0) begin
          together_express_first++;
          model.mismatch($sformatf("port %0d granted preemptable index %0d in cycle %0d, %0d cycles after the event of slot %0d (due in cycle %0d) opened its express gate, while %s waits",
                                   p, tx_desc[29:20], d, d - together_due[older], older, together_due[older], model.frame_text(model.frames[id])));
        end
      end
      return;
    end

    // No grant decided: no port may hold a fetched descriptor with its gate
    // open and its credit free. A port that sent from the class in the last
    // EXPRESS_WAIT cycles may still be fetching, so it is left out.
    for (p = 0; p < 16; p++) begin
      for (int cls = 0; cls < 2; cls++) begin
        if (together_gate(p, 1'(cls), d, older, newer) != 1) continue;
        if (together_last_grant[p][cls] + EXPRESS_WAIT > d || hold_req[p]) continue;
        if (model.outstanding[p] + 2 + cls > model.credit_limit[p]) continue;
        id = fetched_frame(p, 1'(cls), d);
        if (id < 0) continue;
        together_idle++;
        if (together_idle <= 5) begin
          model.mismatch($sformatf("no grant decided in cycle %0d, %0d cycles after the event of slot %0d (due in cycle %0d), while %s waits with its gate open",
                                   d, d - together_due[older], older, together_due[older], model.frame_text(model.frames[id])));
        end
        return;
      end
    end
  endfunction

  // All 16 ports at S 8 on one list, both gates open in even slots,
  // express alone in slots with i mod 4 = 1 and preemptable alone in those
  // with i mod 4 = 3. Every event falls due in the same cycle k on every
  // port. In each round the frames of both classes for the slot after next
  // are offered on every port, about as many as the transmit side drains in
  // a slot. A slot before a gate closes gets more frames of that class, so
  // that the class is still queued at the event.
  task automatic test_gate_events_together();
    longint first;
    longint n;
    int rounds;
    int express_count[4] = '{3, 7, 11, 7};
    int preemptable_count[4] = '{11, 7, 3, 7};
    int m;
    rounds = 10;
    for (int p = 0; p < 16; p++) begin
      for (int i = 0; i < 64; i++) gcl_plan[p][i] = gcl_entry(i % 2 == 0 || i % 4 == 1, i % 2 == 0 || i % 4 == 3, 1'b0, 100);
    end
    crd_delay_min = 8;
    crd_delay_max = 24;
    cpl_delay_min = 8;
    cpl_delay_max = 24;
    preempt_pct = 0;
    bring_up(16'hFFFF, 8, 15, 3, 0, 63);

    // Check from the next event on
    first = model.next_slot[0];
    together_first = first;
    together_latest = first - 1;
    for (int p = 0; p < 16; p++) begin
      together_last_grant[p][0] = -1000;
      together_last_grant[p][1] = -1000;
    end
    together_grants = '{0, 0};
    together_closed = '{0, 0};
    tod_record = 1'b1;
    together_on = 1'b1;
    $display("[%0d] %0d rounds from slot %0d, 14 frames per port and slot", cycle, rounds, first);

    // Offer the frames of slot n + 2 once the event of slot n is due
    for (int r = 0; r < rounds; r++) begin
      n = first - 1 + r;
      if (r > 0) while (together_latest < n) wait_cycles(1);
      m = int'((n + 2) % 4);
      for (int f = 0; f < 11; f++) begin
        for (int p = 0; p < 16; p++) begin
          if (f < express_count[m]) enqueue_at(cycle + 1, make_desc(p, 1'b0, launch_in(p, n + 2)));
          if (f < preemptable_count[m]) enqueue_at(cycle + 1, make_desc(p, 1'b1, launch_in(p, n + 2)));
        end
      end
      $display("[%0d] round %0d: slot %0d due, %0d frames offered for slot %0d, grants of a closed class so far %0d express and %0d preemptable",
               cycle, r, n, 16 * (express_count[m] + preemptable_count[m]), n + 2, together_closed[0], together_closed[1]);
    end
    drain(6000);
    together_on = 1'b0;
    $display("[%0d] events of slots %0d to %0d checked, %0d express and %0d preemptable grants", cycle, first, together_latest,
             together_grants[0], together_grants[1]);
    $display("[%0d] grants of a closed class: %0d express, %0d preemptable; express passed over %0d times, idle with a port eligible %0d times",
             cycle, together_closed[0], together_closed[1], together_express_first, together_idle);
    if (together_latest < first + rounds) model.bench_fault($sformatf("only the events up to slot %0d fell due", together_latest));
    check_counters();
  endtask

  // One port at S 9 with light express traffic, tod_ns at 1 ns a
  // cycle, and a step of tod_ns back by two slots whose first pin value
  // falls some cycles before the event of slot N is due. Frames for slot N
  // arrive all along.
  task automatic tod_step_case(int p, int back);
    longint n;
    longint unsigned e;
    longint planned;
    longint step_cycle;
    longint k;
    longint first_next;
    longint start;
    longint last_sent;
    int linked;
    int late;
    bit [19:0] h;
    bit [19:0] slot_frames[$];
    bit [19:0] later_frames[$];

    n = safe_slot(p, 300);
    e = plan_event(p, n);
    for (int i = 0; i < 2; i++) begin
      put_frame(p, 1'b0, n + 1, 0, h);
      later_frames.push_back(h);
    end
    while (tod_value + 40 < e) wait_cycles(1);

    // At 1 ns a cycle the pin value of this cycle, plus the cycles to go,
    // reaches E in cycle k
    start = cycle;
    planned = cycle + longint'(e - tod_value);
    step_cycle = planned - back;
    model.strict_mode = 1'b1;
    while (cycle < step_cycle + 60 || tod_value < e + 60) begin
      if (cycle % (cycle < step_cycle + 60 ? 4 : 16) == 0) begin
        put_frame(p, 1'b0, n, 0, h);
        slot_frames.push_back(h);
      end
      if (cycle == step_cycle - 1) begin
        tod_jump_to = tod_value + 1 - 1024;
        tod_jump = 1'b1;
      end
      wait_cycles(1);
    end
    model.strict_mode = 1'b0;

    // Wait for the release of slot n + 1
    while (tod_value < plan_event(p, n + 1) + 80) wait_cycles(1);
    foreach (later_frames[i]) wait_sent(later_frames[i], cycle + 100);

    // Due cycle of the event from the pins
    k = start;
    while (k < cycle && !(tod_pin.exists(k - 3) && tod_pin[k - 3] + 3 >= e)) k++;
    if (tod_pin[step_cycle] + 1023 != tod_pin[step_cycle - 1]) model.bench_fault($sformatf("no step of tod_ns in cycle %0d", step_cycle));
    first_next = -1;
    foreach (later_frames[i]) begin
      if (sent_cycle(later_frames[i]) >= 0 && (first_next < 0 || sent_cycle(later_frames[i]) < first_next)) first_next = sent_cycle(later_frames[i]);
    end
    if (first_next < 0) model.mismatch($sformatf("port %0d slot %0d not released by cycle %0d", p, n + 1, cycle));

    // Frames for slot n: linked up to cycle k-1 and sent with the slot,
    // refused as late from cycle k on
    linked = 0;
    late = 0;
    last_sent = -1;
    foreach (slot_frames[i]) begin
      cqm_frame f;
      longint decided;
      f = frame_by(slot_frames[i]);
      if (refuse_reason.exists(int'(slot_frames[i]))) begin
        decided = refuse_cycle[int'(slot_frames[i])] - 1;
        if (refuse_reason[int'(slot_frames[i])] == 1 && decided >= k) late++;
        else model.mismatch($sformatf("%s refused for reason %0d, decided in cycle %0d with the event of slot %0d due in cycle %0d",
                                      model.frame_text(f), refuse_reason[int'(slot_frames[i])], decided, n, k));
      end
      else if (f.t_in + DECIDE_AFTER_TRANSFER >= k) begin
        model.mismatch($sformatf("%s decided in cycle %0d or later, with the event of slot %0d due in cycle %0d, and not refused as late%s",
                                 model.frame_text(f), f.t_in + DECIDE_AFTER_TRANSFER, n, k,
                                 sent_cycle(slot_frames[i]) >= 0 ? $sformatf(" (sent in cycle %0d)", sent_cycle(slot_frames[i])) : ""));
      end
      else if (sent_cycle(slot_frames[i]) < 0) begin
        model.mismatch($sformatf("%s admitted for slot %0d and not sent by cycle %0d, after slot %0d went out", model.frame_text(f), n, cycle, n + 1));
      end
      else begin
        linked++;
        if (sent_cycle(slot_frames[i]) > last_sent) last_sent = sent_cycle(slot_frames[i]);
        if (sent_cycle(slot_frames[i]) <= k) model.mismatch($sformatf("%s sent in cycle %0d, before its event in cycle %0d", model.frame_text(f), sent_cycle(slot_frames[i]), k));
      end
    end
    if (first_next >= 0 && last_sent > first_next) begin
      model.mismatch($sformatf("port %0d sent a frame of slot %0d in cycle %0d, after slot %0d began in cycle %0d", p, n, last_sent, n + 1, first_next));
    end
    if (linked == 0 || late == 0) model.bench_fault($sformatf("slot %0d: %0d frames linked and %0d refused as late, both expected", n, linked, late));
    $display("[%0d] step back 1024 ns in cycle k-%0d: slot %0d due in cycle %0d, %0d frames sent with it, %0d refused as late, last in cycle %0d",
             cycle, back, n, k, linked, late, last_sent);
  endtask

  task automatic test_tod_step_due();
    int p;
    int backs[6] = '{2, 1, 3, 4, 5, 6};
    p = 6;
    for (int i = 0; i < 64; i++) gcl_plan[p][i] = gcl_entry(1'b1, 1'b1, 1'b0, 200);
    preempt_pct = 0;
    tod_slow = 1'b1;
    bring_up(16'h0040, 9, 15, 3, 0, 63);
    tod_record = 1'b1;
    foreach (backs[i]) tod_step_case(p, backs[i]);
    drain(2000);
    check_counters();
  endtask

  // R1 and R2: released lists stay released, frames at the event
  task automatic test_review_release();
    longint j;
    longint unsigned e;
    plan_open(16'h0138, 15);
    bring_up(16'h0138, 8, 15, 3, 0, 63);

    // R1: one slot used, then idle for two calendar cycles. Meanwhile the
    // time of day advances by 2 ns a cycle, the most that the interface allows.
    j = safe_slot(3, 100) + 1;
    $display("[%0d] R1: port 3 slot %0d (word %0d) used once", cycle, j, j % 64);
    for (int n = 0; n < 6; n++) enqueue_at(cycle + 1, make_desc(3, 1'(n / 3), launch_in(3, j)));
    gen_ports = 16'h0030;
    gen_mode = 1;
    offer = 1'b1;
    tod_fast = 1'b1;
    for (int n = 0; model.next_slot[3] <= j + 130; n++) begin
      gen_mode = (n % 4 == 0) ? 1 : 0;
      if (n % 20 == 0) $display("[%0d] R1: slot %0d of port 3", cycle, model.next_slot[3]);
      wait_cycles(240);
    end
    tod_fast = 1'b0;
    gen_mode = 0;
    $display("[%0d] R1: port 3 past slot %0d twice more", cycle, j + 128);

    // R2: enqueue into a slot in every cycle from 8 before to 8 after its
    // event. From round 4 on every other frame goes to the next slot, whose
    // word is staged just after the release.
    for (int round = 0; round < 8; round++) begin
      j = safe_slot(8, 60);
      e = plan_event(8, j);
      $display("[%0d] R2: port 8 slot %0d, event at %0d", cycle, j, e);
      if (round % 2 == 1) for (int n = 0; n < 20; n++) enqueue_at(cycle + 1, make_desc(8, 1'b0, launch_in(8, j)));
      while (tod_value + 12 < e) wait_cycles(1);
      for (int n = 0; n < (round < 4 ? 22 : 32); n++) begin
        longint slot;
        slot = (round >= 4 && n % 2 == 1) ? j + 1 : j;
        enqueue_at(cycle + 1, make_desc(8, 1'((n + round) % 2), slot_start(8, slot) + longint'(n * 7)));
        wait_cycles(1);
      end
      wait_cycles(80);
    end
    drain(6000);
    check_counters();
  endtask

  // R4: releases onto a transmit list at every stage of its prefetch. The
  // even entries hold 255 ns, which the event limits to 192, so the second
  // release of each pair follows the first by 64 to 75 ns. The first list
  // holds 8 to 10 frames at a credit limit of 1, which keeps its tail in the
  // prefetch about that long, so that the second release meets the tail in
  // each step from its fetch to its grant. In half of the rounds a credit
  // limit of 0 holds the tail in the prefetch.
  task automatic test_review_append();
    longint j;
    int gap;
    bit [19:0] tail;
    for (int i = 0; i < 64; i++) gcl_plan[9][i] = gcl_entry(1'b1, 1'b1, 1'b0, (i % 2 == 0) ? 255 : 0);
    crd_delay_min = 3;
    crd_delay_max = 6;
    bring_up(16'h0200, 8, 1, 3, 0, 63);
    for (int round = 0; round < 24; round++) begin
      bit withheld;
      int first_count;
      j = safe_slot(9, 200) + 1;
      if (j % 2 == 1) j++;
      gap = 1 + (round % 12);
      withheld = (round >= 12);
      first_count = 8 + round % 3;
      gcl_plan[9][(j + 1) % 64] = gcl_entry(1'b1, 1'b1, 1'b0, gap - 1);
      plan_slots(16'h0200, j + 1, j + 1);
      wait_gcl_written();
      $display("[%0d] R4: slot %0d with %0d frames, next release %0d ns later, credit %s", cycle, j, first_count,
               plan_event(9, j + 1) - plan_event(9, j), withheld ? "withheld" : "free");
      if (withheld) axi_write(16'h0190, {12'b0, 4'd0, 3'b0, 5'd8, 7'b0, 1'b1});
      for (int n = 0; n < first_count; n++) begin
        tail = next_handle;
        enqueue_at(cycle + 1, make_desc(9, 1'b0, launch_in(9, j)));
      end
      for (int n = 0; n < 3; n++) enqueue_at(cycle + 1, make_desc(9, 1'b0, launch_in(9, j + 1)));
      while (model.due_of(9, j + 1) < 0) wait_cycles(1);
      wait_cycles(30);
      if (withheld) axi_write(16'h0190, {12'b0, 4'd1, 3'b0, 5'd8, 7'b0, 1'b1});
      wait_cycles(60);
      if (!withheld) $display("[%0d] R4: tail of slot %0d granted %0d cycles from the event of slot %0d", cycle, j,
                              sent_cycle(tail) - model.due_of(9, j + 1), j + 1);
    end
    drain(4000);
    check_counters();
  endtask

  // R5: enqueue rate under three schedules
  task automatic measure_rate(int pattern, string name);
    longint offered0;
    longint accepted0;
    real rate;
    gen_pattern = pattern;
    gen_step = 0;
    gen_slot_base = 0;
    gen_mode = 1;
    wait_cycles(100);
    offered0 = offered_total;
    accepted0 = accepted_total;
    wait_cycles(900);
    gen_mode = 0;
    rate = real'(accepted_total - accepted0) / real'(offered_total - offered0);
    $display("FIGURE enqueue_rate_%s %0.4f", name, rate);
    if (rate < 0.5) model.mismatch($sformatf("enqueue rate %0.4f under the %s schedule, below the stated one per two cycles", rate, name));
    plan_ahead(16'hFFFF, 8);
    drain(6000);
  endtask

  task automatic test_review_schedules();
    for (int p = 0; p < 16; p++) begin
      for (int i = 0; i < 64; i++) gcl_plan[p][i] = gcl_entry(1'b1, 1'b1, 1'b0, 60);
    end
    crd_delay_min = 8;
    crd_delay_max = 20;
    cpl_delay_min = 10;
    cpl_delay_max = 30;
    bring_up(16'hFFFF, 8, 15, 3, 0, 40);
    $display("[%0d] R5: aligned schedule", cycle);
    measure_rate(1, "aligned");
    plan_ahead(16'hFFFF, 24);
    $display("[%0d] R5: four-way staggered schedule", cycle);
    measure_rate(2, "staggered");
    plan_ahead(16'hFFFF, 24);
    $display("[%0d] R5: sixteen-way stagger, every list in bank 0", cycle);
    measure_rate(3, "worst");
    check_counters();
    credit_limits();
  endtask

  // Credit limit 2 on every port with slow returns, then the outstanding
  // count read back on ports 8 and 13 with their returns held
  task automatic credit_limits();
    int ports[2];
    longint base[2];
    longint j;
    ports[0] = 8;
    ports[1] = 13;
    $display("[%0d] credit limit 2 on every port, returns 40 to 60 cycles after the grant", cycle);
    crd_delay_min = 40;
    crd_delay_max = 60;
    for (int p = 0; p < 16; p++) axi_write(16'h0100 + 16'(p * 16), {12'b0, 4'd2, 3'b0, 5'd8, 7'b0, 1'b1});
    gen_pattern = 0;
    gen_ahead = 2;
    gen_near_pct = 10;
    gen_mode = 1;
    for (int n = 0; n < 4; n++) begin
      plan_ahead(16'hFFFF, 24);
      wait_cycles(240);
    end
    gen_mode = 0;
    plan_ahead(16'hFFFF, 24);
    drain(8000);

    $display("[%0d] returns held on ports 8 and 13, four frames each", cycle);
    crd_manual = 16'h2100;
    for (int i = 0; i < 2; i++) begin
      base[i] = model.tx_per_port[ports[i]];
      j = safe_slot(ports[i], 100) + 1;
      for (int n = 0; n < 4; n++) enqueue_at(cycle + 1, make_desc(ports[i], 1'(n % 2), launch_in(ports[i], j)));
    end
    while (model.tx_per_port[8] < base[0] + 2 || model.tx_per_port[13] < base[1] + 2) wait_cycles(8);
    wait_cycles(120);
    for (int i = 0; i < 2; i++) begin
      int p;
      p = ports[i];
      if (model.tx_per_port[p] != base[i] + 2) model.mismatch($sformatf("port %0d sent %0d frames with credit limit 2 and no returns", p, model.tx_per_port[p] - base[i]));
      expect_reg(16'h0104 + 16'(p * 16), {16'b0, 4'(model.outstanding[p]), 1'b0, 11'(model.occupancy(p))}, 32'h0000_F7FF,
                 $sformatf("PORT_STATUS(%0d) at the credit limit", p));
    end
    crd_manual = '0;
    for (int i = 0; i < 2; i++) begin
      push_credit(ports[i], cycle + 4);
      push_credit(ports[i], cycle + 9);
    end
    plan_ahead(16'hFFFF, 8);
    drain(4000);
    check_quiet_state(16'hFFFF);
    shift_with_owed();
    check_counters();
  endtask

  // R7: express frames under hold_req and a closed preemptable gate
  task automatic test_review_hold();
    longint j;
    int worst;
    longint due_cycle;
    longint base;
    bit [31:0] data;
    worst = -1;
    for (int i = 0; i < 64; i++) gcl_plan[10][i] = gcl_entry(1'b1, 1'b1, 1'b0, 20);
    bring_up(16'h0400, 8, 15, 3, 0, 63);
    for (int round = 0; round < 3; round++) begin
      j = safe_slot(10, 200) + 2;
      gcl_plan[10][j % 64] = gcl_entry(round == 2 ? 1'b0 : 1'b1, round != 1, round == 2, 20);
      gcl_plan[10][(j + 1) % 64] = gcl_entry(1'b1, 1'b0, 1'b0, 20 + round * 37);
      gcl_plan[10][(j + 2) % 64] = gcl_entry(1'b1, 1'b1, 1'b0, 20);
      plan_slots(16'h0400, j, j + 2);
      wait_gcl_written();
      $display("[%0d] R7 round %0d: preemptable frames in slot %0d held, express in slot %0d", cycle, round, j, j + 1);
      hold_next = (round == 0) ? 16'h0400 : 16'h0000;
      for (int n = 0; n < 4; n++) enqueue_at(cycle + 1, make_desc(10, 1'b1, launch_in(10, j)));
      for (int n = 0; n < 3; n++) enqueue_at(cycle + 1, make_desc(10, 1'b0, launch_in(10, j + 1)));
      while (model.due_of(10, j + 1) < 0) wait_cycles(1);
      due_cycle = model.due_pin_of(10, j + 1);
      base = model.tx_per_port[10];
      while (model.tx_per_port[10] == base && cycle < due_cycle + 60) wait_cycles(1);
      if (model.tx_per_port[10] == base) model.mismatch("no express frame sent under hold");
      else begin
        $display("[%0d] express sent %0d cycles after its event", cycle, last_tx_cycle - due_cycle);
        if (last_tx_cycle - due_cycle > worst) worst = int'(last_tx_cycle - due_cycle);
        if (last_tx_cycle - due_cycle > 8) model.mismatch($sformatf("express frame under hold sent %0d cycles after its event, bound 8", last_tx_cycle - due_cycle));
      end
      wait_cycles(40);
      hold_next = '0;
      while (model.due_of(10, j + 2) < 0) wait_cycles(4);
      wait_cycles(60);
    end

    // Preemption and resume, with the resume held back by hold_req
    $display("[%0d] preempted completion, resume held by hold_req", cycle);
    cpl_hold = 16'h0400;
    j = safe_slot(10, 100);
    for (int n = 0; n < 3; n++) enqueue_at(cycle + 1, make_desc(10, 1'b1, launch_in(10, j)));
    while (model.due_of(10, j) < 0) wait_cycles(1);
    while (held_cpl.size() < 3) wait_cycles(4);
    hold_next = 16'h0400;
    wait_cycles(8);
    data = held_cpl[0];
    held_cpl.delete(0);
    held_port.delete(0);
    push_cpl(cycle + 1, {data[31:28], 2'd1, 14'd77, data[11:0]});
    wait_cycles(12);
    expect_reg(16'h01A4, 32'h0800_0000, 32'h0800_0000, "PORT_STATUS(10) resume pending");
    expect_reg(16'h01A8, {6'b0, 10'(model.resume_index[10]), 2'b0, 14'(model.resume_bytes[10])}, 32'h03FF_3FFF, "PORT_RESUME(10)");
    cpl_hold = '0;
    hold_next = '0;
    wait_cycles(40);
    release_held();
    drain(3000);

    // A done completion for the preempted index clears the resume flag, so
    // no resumed grant follows
    $display("[%0d] preempted, then done for the same index while hold_req is high", cycle);
    cpl_hold = 16'h0400;
    j = safe_slot(10, 100);
    for (int n = 0; n < 2; n++) enqueue_at(cycle + 1, make_desc(10, 1'b1, launch_in(10, j)));
    while (held_cpl.size() < 2) wait_cycles(4);
    hold_next = 16'h0400;
    wait_cycles(8);
    data = held_cpl[0];
    held_cpl.delete(0);
    held_port.delete(0);
    push_cpl(cycle + 1, {data[31:28], 2'd1, 14'd91, data[11:0]});
    wait_cycles(12);
    expect_reg(16'h01A4, 32'h0800_0000, 32'h0800_0000, "PORT_STATUS(10) resume flag after the preempted completion");
    expect_reg(16'h01A8, {6'b0, data[9:0], 2'b0, 14'd91}, 32'h03FF_3FFF, "PORT_RESUME(10) after the preempted completion");
    push_cpl(cycle + 1, data);
    wait_cycles(12);
    expect_reg(16'h01A4, 32'h0000_0000, 32'h0800_0000, "PORT_STATUS(10) resume flag after the done completion");
    cpl_hold = '0;
    hold_next = '0;
    release_held();
    drain(3000);

    // Preemptable lists of two slots held by closed preemptable gates. The
    // entry of the slot after them opens the gates, and its express frame
    // must be released and sent.
    j = safe_slot(10, 300) + 1;
    gcl_plan[10][j % 64] = gcl_entry(1'b1, 1'b0, 1'b0, 20);
    gcl_plan[10][(j + 1) % 64] = gcl_entry(1'b1, 1'b0, 1'b0, 20);
    gcl_plan[10][(j + 2) % 64] = gcl_entry(1'b1, 1'b1, 1'b0, 20);
    plan_slots(16'h0400, j, j + 2);
    wait_gcl_written();
    $display("[%0d] preemptable frames in slots %0d and %0d with closed preemptable gates, express frame in slot %0d", cycle, j, j + 1,
             j + 2);
    for (int n = 0; n < 3; n++) begin
      enqueue_at(cycle + 1, make_desc(10, 1'b1, launch_in(10, j)));
      enqueue_at(cycle + 1, make_desc(10, 1'b1, launch_in(10, j + 1)));
    end
    base = next_handle;
    enqueue_at(cycle + 1, make_desc(10, 1'b0, launch_in(10, j + 2)));
    while (model.due_of(10, j + 2) < 0) wait_cycles(1);
    due_cycle = model.due_pin_of(10, j + 2);
    wait_cycles(200);
    if (model.frames[model.by_handle[int'(base)]].sends == 0) begin
      model.mismatch($sformatf("express frame of port 10 slot %0d not sent 200 cycles after its event in cycle %0d, behind preemptable frames of closed gates",
                               j + 2, due_cycle));
    end
    for (int i = 0; i < 64; i++) gcl_plan[10][i] = gcl_entry(1'b1, 1'b1, 1'b0, 20);
    plan_slots(16'h0400, model.next_slot[10] + 1, model.next_slot[10] + 64);
    wait_gcl_written();

    owed_backlog();

    // Completions that must be dropped
    $display("[%0d] stale, unknown and reserved completions", cycle);
    push_cpl(cycle + 2, cpl_word(10, 0, 64, ~model.gen, 100));
    push_cpl(cycle + 3, cpl_word(10, 0, 64, model.gen, 1000));
    push_cpl(cycle + 4, cpl_word(10, 3, 64, model.gen, 5));
    push_cpl(cycle + 5, cpl_word(10, 2, 64, model.gen, 6));
    wait_cycles(20);
    drain(4000);
    check_counters();
    $display("FIGURE release_latency_cycles %0d", worst);
  endtask

  // Releases of port 10 far behind its events. hold_req keeps the
  // preemptable frames of every slot in the selector, so releases wait and
  // the timer takes the events ahead of them, applying their gates. A
  // forward step of the time of day then runs the timer to about 105 owed
  // slots, short of the 127 at which the port realigns (see review_behind).
  task automatic owed_backlog();
    longint j;
    longint last;
    longint n;
    longint due_cycle;
    longint late0;
    longint horizon0;
    bit [19:0] express_handle;
    bit [19:0] probe[4];
    cqm_frame f;

    // Express gate closed for slots j to j+2 and again for j+4
    j = safe_slot(10, 600) + 1;
    for (int k = 0; k < 3; k++) gcl_plan[10][(j + k) % 64] = gcl_entry(1'b0, 1'b1, 1'b0, 20);
    gcl_plan[10][(j + 4) % 64] = gcl_entry(1'b0, 1'b1, 1'b0, 20);
    plan_slots(16'h0400, j, j + 4);
    wait_gcl_written();

    // One preemptable frame in every slot of the horizon, express frames in
    // slot j and in four later slots
    last = model.next_slot[10] + 62;
    $display("[%0d] owed: hold_req[10] high, preemptable frames in slots %0d to %0d, express frames in %0d and %0d to %0d",
             cycle, j, last, j, j + 12, j + 21);
    hold_next[10] = 1'b1;
    express_handle = next_handle;
    enqueue_at(cycle + 1, make_desc(10, 1'b0, launch_in(10, j)));
    for (longint k = j; k <= last; k++) enqueue_at(cycle + 1, make_desc(10, 1'b1, launch_in(10, k)));
    for (int k = 12; k < 24; k += 3) enqueue_at(cycle + 1, make_desc(10, 1'b0, launch_in(10, j + k)));

    // The event of slot j+3 opens the express gate for the frame that slot j
    // released, whether or not slot j+3 itself can be released
    while (model.due_of(10, j + 3) < 0) wait_cycles(1);
    due_cycle = model.due_pin_of(10, j + 3);
    wait_cycles(20);
    f = model.frames[model.by_handle[int'(express_handle)]];
    if (f.sends == 0) begin
      model.mismatch($sformatf("express frame of port 10 slot %0d not sent within 20 cycles of the event of slot %0d (cycle %0d), which opens its gate while preemptable releases wait",
                               j, j + 3, due_cycle));
    end
    else if (f.tx_cycle <= due_cycle || f.tx_cycle > due_cycle + 8) begin
      model.mismatch($sformatf("express frame of port 10 slot %0d sent in cycle %0d, expected within 8 cycles after the event of slot %0d in cycle %0d",
                               j, f.tx_cycle, j + 3, due_cycle));
    end
    else $display("[%0d] owed: express frame sent %0d cycles after the event that opens its gate", cycle, f.tx_cycle - due_cycle);

    // Gates of the owed slots j+4 and j+5 take effect at their events
    while (model.due_of(10, j + 4) < 0) wait_cycles(1);
    wait_between_events(10);
    expect_gates(10, gcl_plan[10][(j + 4) % 64], "PORT_STATUS(10) gates at an event taken while releases wait");
    while (model.due_of(10, j + 5) < 0) wait_cycles(1);
    wait_between_events(10);
    expect_gates(10, gcl_plan[10][(j + 5) % 64], "PORT_STATUS(10) gates at the next event taken while releases wait");

    // N names the oldest slot not released
    read_next_slot(10, j, model.next_slot[10], n);
    $display("[%0d] owed: port 10 released up to slot %0d, events taken up to slot %0d", cycle, n - 1, model.next_slot[10] - 1);
    if (n >= model.next_slot[10] - 1) model.bench_fault("port 10 owes no slot, so the backlog is not built");

    // Step 100 slots, which makes 100 events due at once
    $display("[%0d] owed: step of 100 slots with slot %0d owed", cycle, n);
    tod_jump_to = tod_value + 100 * 256;
    tod_jump = 1'b1;
    wait_cycles(4000);
    wait_between_events(10);
    expect_reg(16'h01A4, {10'b0, 6'(n % 64), 16'b0}, 32'h003F_0000, "PORT_STATUS(10) next slot with about 105 owed slots");
    expect_gates(10, gcl_plan[10][(model.next_slot[10] - 1) % 64], "PORT_STATUS(10) gates of the latest event with about 105 owed slots");

    // Frames while the slots are owed: slot N is closed, N+1 and N+63 are
    // linked, N+64 is beyond the horizon
    late0 = model.refuse_count[1];
    horizon0 = model.refuse_count[2];
    for (int k = 0; k < 4; k++) probe[k] = 20'(next_handle + k);
    enqueue_at(cycle + 1, make_desc(10, 1'b1, launch_in(10, n)));
    enqueue_at(cycle + 1, make_desc(10, 1'b0, launch_in(10, n + 1)));
    enqueue_at(cycle + 1, make_desc(10, 1'b1, launch_in(10, n + 63)));
    enqueue_at(cycle + 1, make_desc(10, 1'b1, launch_in(10, n + 64)));
    wait_cycles(600);
    if (model.refuse_count[1] != late0 + 1 || model.refuse_count[2] != horizon0 + 1) begin
      model.mismatch($sformatf("frames for slots N to N+64 of port 10 with owed slots gave %0d late and %0d horizon refusals, expected 1 each",
                               model.refuse_count[1] - late0, model.refuse_count[2] - horizon0));
    end
    for (int k = 1; k < 3; k++) begin
      if (model.frames[model.by_handle[int'(probe[k])]].state == F_REFUSED) begin
        model.mismatch($sformatf("frame for slot N+%0d of port 10 refused while the slot is owed", k == 1 ? 1 : 63));
      end
    end

    // N stays on the oldest owed slot while the gates follow the events
    wait_between_events(10);
    expect_reg(16'h01A4, {10'b0, 6'(n % 64), 16'b0}, 32'h003F_0000, "PORT_STATUS(10) next slot later with owed slots");
    expect_gates(10, gcl_plan[10][(model.next_slot[10] - 1) % 64], "PORT_STATUS(10) gates of the latest event later with owed slots");

    // Everything drains in slot order once hold_req falls, and the timer
    // and the releases catch up with the time of day
    $display("[%0d] owed: hold_req[10] low", cycle);
    hold_next[10] = 1'b0;
    drain(8000);
    for (int k = 1; k < 3; k++) begin
      if (model.frames[model.by_handle[int'(probe[k])]].sends != 1) begin
        model.mismatch($sformatf("frame for owed slot N+%0d of port 10 not sent after the backlog drained", k == 1 ? 1 : 63));
      end
    end
    wait_caught_up(10, 6000);
    wait_between_events(10);
    expect_gates(10, gcl_plan[10][(model.next_slot[10] - 1) % 64], "PORT_STATUS(10) gates after the catch-up");
  endtask

  // Change of S on port 5 while it owes releases. A credit limit of 0 keeps
  // the frames of every slot in the selector. S moves from 8 to 10 with slots
  // owed, and the old schedule runs on: its events are taken at their S 8
  // times and their gates applied, while N stays on the oldest owed slot.
  // Credit comes back just after the event of slot r-1, so the event of r is
  // the first one released at once with no owed slot, and the port restarts
  // there from the time of day. Two frames linked beyond r wait in their
  // words until the new schedule reaches them.
  task automatic shift_with_owed();
    longint j;
    longint x;
    longint r;
    longint n;
    longint first;
    longint credit_at;
    longint restart_slot;
    longint word_slot[2];
    longint due_cycle;
    longint last_owed;
    longint lead;
    bit [19:0] left_handle[2];
    bit [19:0] owed_handles[$];
    bit [19:0] express_handle;
    bit found;
    cqm_frame f;

    // The event of r falls 60 ns into a slot R of 1024 ns whose entries R to
    // R+4 are free and whose words R+1 and R+2 lie between r and the horizon.
    // An event lies inside its own slot, so r is a multiple of 4 and R is r/4.
    // Where R falls among the words depends on the slot number alone, so the
    // search moves j on and the run waits until j is the first slot 500 ns
    // ahead. Entries R to R+4 get an offset of 192 ns, which suits both
    // widths, so the old schedule may read them too. A restart before the
    // event of r shows in N while the port waits for that event, and one at
    // the event of r+1 or later finds the event of R passed, which moves N on.
    found = 1'b0;
    j = safe_slot(5, 500) + 1;
    lead = j - model.next_slot[5];
    while (!found && j < model.next_slot[5] + lead + 64) begin
      first = j - lead;
      x = j + 8;
      r = x + 4;
      found = r % 4 == 0;
      restart_slot = r / 4;
      for (int k = 0; k < 5; k++) begin
        if (((restart_slot + k - first) % 64 + 64) % 64 <= x + 2 - first || (restart_slot + k) % 64 == r % 64 ||
            (restart_slot + k) % 64 == (r + 1) % 64) found = 1'b0;
      end
      for (int k = 0; k < 2; k++) begin
        word_slot[k] = r + 2;
        while (word_slot[k] % 64 != (restart_slot + 1 + k) % 64) word_slot[k]++;
        if (word_slot[k] > first + 62) found = 1'b0;
      end
      if (!found) j++;
    end
    if (!found) model.bench_fault("no restart slot of port 5 fits between the owed slots and the horizon");
    $display("[%0d] S change with owed slots: waiting %0d slots for port 5 slot %0d", cycle, j - safe_slot(5, 500) - 1, j);

    // Step the time of day to eight slots before the first owed slot rather
    // than wait for it. Every port catches up on the passed events, which
    // takes about four slots, and the rest of the way is waited for.
    if (slot_start(5, first - 8) > tod_value + 1024) begin
      tod_jump_to = slot_start(5, first - 8);
      tod_jump = 1'b1;
      wait_cycles(2);
      wait_caught_up(5, 3000);
    end
    while (safe_slot(5, 500) + 1 < j) wait_cycles(1);
    if (safe_slot(5, 500) + 1 != j || model.next_slot[5] != first) model.bench_fault("port 5 passed the planned first owed slot");

    // Express gate closed at j+4 and x, hold at x+1, and 316 ns from the
    // event of r-1 to that of r for the owed slots to drain
    gcl_plan[5][(j + 4) % 64] = gcl_entry(1'b0, 1'b1, 1'b0, 60);
    gcl_plan[5][x % 64] = gcl_entry(1'b0, 1'b1, 1'b0, 60);
    gcl_plan[5][(x + 1) % 64] = gcl_entry(1'b1, 1'b1, 1'b1, 60);
    gcl_plan[5][(r - 1) % 64] = gcl_entry(1'b1, 1'b1, 1'b0, 0);
    gcl_plan[5][r % 64] = gcl_entry(1'b1, 1'b1, 1'b0, 60);
    gcl_plan[5][(r + 1) % 64] = gcl_entry(1'b1, 1'b1, 1'b0, 60);
    for (int k = 0; k < 5; k++) gcl_plan[5][(restart_slot + k) % 64] = gcl_entry(1'b1, 1'b1, 1'b0, 192);
    plan_slots(16'h0020, j, r + 1);
    plan_slots(16'h0020, restart_slot, restart_slot + 4);
    wait_gcl_written();
    if (plan_event(5, r) >> 10 != restart_slot || plan_event(5, r) % 1024 != 60) model.bench_fault("event of the restart slot of port 5 misplaced");

    $display("[%0d] S change with owed slots: port 5 credit 0, frames in slots %0d to %0d, restart at the event of slot %0d, into slot %0d of 1024 ns",
             cycle, j, x, r, restart_slot);
    axi_write(16'h0150, {12'b0, 4'd0, 3'b0, 5'd8, 7'b0, 1'b1});
    for (longint k = j; k <= x; k++) begin
      for (int m = 0; m < 2; m++) begin
        owed_handles.push_back(next_handle);
        enqueue_at(cycle + 1, make_desc(5, 1'b1, launch_in(5, k)));
      end
    end
    left_handle[0] = next_handle;
    enqueue_at(cycle + 1, make_desc(5, 1'b1, launch_in(5, word_slot[0])));
    left_handle[1] = next_handle;
    enqueue_at(cycle + 1, make_desc(5, 1'b0, launch_in(5, word_slot[1])));
    while (!model.by_handle.exists(int'(left_handle[1]))) wait_cycles(1);
    for (int k = 0; k < 2; k++) model.frames[model.by_handle[int'(left_handle[k])]].rescheduled = 1'b1;

    // Gates follow the events while the releases wait
    while (model.due_of(5, j + 4) < 0) wait_cycles(1);
    wait_between_events(5);
    expect_gates(5, gcl_plan[5][(j + 4) % 64], "PORT_STATUS(5) gates at an event taken while releases wait");
    while (model.due_of(5, j + 5) < 0) wait_cycles(1);
    wait_between_events(5);
    expect_gates(5, gcl_plan[5][(j + 5) % 64], "PORT_STATUS(5) gates at the next event taken while releases wait");
    read_next_slot(5, j, j + 6, n);
    if (n >= j + 5) model.bench_fault("port 5 owes no slot, so the change of S does not meet owed slots");

    // S to 10 between the events of x-1 and x
    while (model.due_of(5, x - 1) < 0 || cycle < model.due_of(5, x - 1) + 20) wait_cycles(1);
    $display("[%0d] S change with owed slots: port 5 to S 10 with slots %0d to %0d owed", cycle, n, x - 1);
    axi_write(16'h0150, {12'b0, 4'd0, 3'b0, 5'd10, 7'b0, 1'b1});
    if (tod_value >= plan_event(5, x)) model.bench_fault("PORT_CFG(5) write finished after the event it should precede");
    model.restart_at(5, r, 10);

    // The old schedule runs on: gates of x to x+2 at their S 8 events, and N
    // on the oldest owed slot
    for (longint k = x; k < x + 3; k++) begin
      while (model.due_of(5, k) < 0) wait_cycles(1);
      wait_between_events(5);
      expect_reg(16'h0154, {5'b0, gcl_plan[5][k % 64][29], gcl_plan[5][k % 64][30], gcl_plan[5][k % 64][31], 2'b0, 6'(n % 64), 16'b0},
                 32'h073F_0000, $sformatf("PORT_STATUS(5) after the event of slot %0d, taken with S 8 after the change of S (gates of entry %0d, N on owed slot %0d)",
                                         k, k % 64, n % 64));
    end

    // Credit back after the event of r-1, which is still taken as owed
    while (model.due_of(5, r - 1) < 0 || cycle < model.due_of(5, r - 1) + 8) wait_cycles(1);
    credit_at = cycle;
    $display("[%0d] S change with owed slots: credit limit 15 on port 5 with slots %0d to %0d owed", cycle, n, r - 1);
    axi_write(16'h0150, {12'b0, 4'd15, 3'b0, 5'd10, 7'b0, 1'b1});

    // The owed frames go out in slot order, each once
    due_cycle = credit_at + 2000;
    foreach (owed_handles[i]) begin
      while (model.frames[model.by_handle[int'(owed_handles[i])]].sends == 0 && cycle < due_cycle) wait_cycles(1);
    end
    last_owed = -1;
    foreach (owed_handles[i]) begin
      f = model.frames[model.by_handle[int'(owed_handles[i])]];
      if (f.sends != 1) begin
        model.mismatch($sformatf("%s of owed slot %0d sent %0d times within 2000 cycles of the credit return in cycle %0d",
                                 model.frame_text(f), j + i / 2, f.sends, credit_at));
      end
      else if (f.tx_cycle < last_owed) begin
        model.mismatch($sformatf("%s of owed slot %0d sent in cycle %0d, after a frame of a later owed slot in cycle %0d",
                                 model.frame_text(f), j + i / 2, f.tx_cycle, last_owed));
      end
      else last_owed = f.tx_cycle;
    end
    $display("[%0d] S change with owed slots: owed frames sent in cycles %0d to %0d, event of slot %0d at %0d",
             cycle, model.frames[model.by_handle[int'(owed_handles[0])]].tx_cycle, last_owed, r, plan_event(5, r));

    // With the owed slots released, the port waits for the event of r under
    // the old width: N on r and the gates of entry r-1
    wait_until_cycle(last_owed + 40);
    if (tod_value + 100 > plan_event(5, r)) begin
      model.bench_fault($sformatf("owed frames of port 5 sent until cycle %0d, too close to the event of slot %0d for a restart there", last_owed, r));
    end
    expect_reg(16'h0154, {5'b0, gcl_plan[5][(r - 1) % 64][29], gcl_plan[5][(r - 1) % 64][30], gcl_plan[5][(r - 1) % 64][31], 2'b0, 6'(r % 64), 16'b0},
               32'h073F_0000, $sformatf("PORT_STATUS(5) with the owed slots released, before the event of slot %0d (gates of entry %0d, N on slot %0d)",
                                       r, (r - 1) % 64, r % 64));
    while (model.due_of(5, r) < 0) wait_cycles(1);

    // N restarts from the time of day with S 10
    port_shift[5] = 10;
    wait_cycles(20);
    if (model.first_slot[5] != restart_slot) model.bench_fault($sformatf("model restarted port 5 at slot %0d, planned %0d", model.first_slot[5], restart_slot));
    expect_reg(16'h0154, {10'b0, 6'(restart_slot % 64), 16'b0}, 32'h003F_0000,
               $sformatf("PORT_STATUS(5) next slot after the restart with S 10 at the event of slot %0d", r));
    if (model.due_of(5, restart_slot) >= 0) model.bench_fault("first event after the restart of port 5 due before N was read");

    // Frames on the new schedule, with an express frame timed from its event
    express_handle = next_handle;
    enqueue_at(cycle + 1, make_desc(5, 1'b0, launch_in(5, restart_slot + 3)));
    enqueue_at(cycle + 1, make_desc(5, 1'b1, launch_in(5, restart_slot + 3)));
    enqueue_at(cycle + 1, make_desc(5, 1'b1, launch_in(5, restart_slot + 4)));
    while (model.due_of(5, restart_slot + 3) < 0) wait_cycles(1);
    due_cycle = model.due_pin_of(5, restart_slot + 3);
    wait_cycles(20);
    f = model.frames[model.by_handle[int'(express_handle)]];
    if (f.sends == 0 || f.tx_cycle > due_cycle + 8) begin
      model.mismatch($sformatf("express frame of port 5 slot %0d (S 10) not sent within 8 cycles of its event in cycle %0d",
                               restart_slot + 3, due_cycle));
    end

    // The frames left in the old words went out at the new schedule's events
    for (int k = 0; k < 2; k++) begin
      f = model.frames[model.by_handle[int'(left_handle[k])]];
      if (f.sends != 1) begin
        model.mismatch($sformatf("%s, linked before the change of S in word %0d, sent %0d times by the event of new slot %0d",
                                 model.frame_text(f), word_slot[k] % 64, f.sends, restart_slot + 1 + k));
      end
      else if (f.tx_cycle <= model.due_of(5, restart_slot + 1 + k)) begin
        model.mismatch($sformatf("%s, linked before the change of S in word %0d, sent in cycle %0d before the event of new slot %0d in cycle %0d",
                                 model.frame_text(f), word_slot[k] % 64, f.tx_cycle, restart_slot + 1 + k, model.due_of(5, restart_slot + 1 + k)));
      end
    end
    drain(4000);
  endtask

  // R13 on port 9 alone: releases that fall more than 127 slots behind the
  // events, then steps of the time of day of 100 slots, of more than 2^20
  // slots and back by 1000 slots. The entries open the express gate in even
  // slots only, so the gates show which event was taken last. The other
  // ports move to S 24, so that none of them catches up on a step.
  task automatic test_review_behind();
    int p;
    longint x;
    bit [19:0] held[$];
    p = 9;
    for (int i = 0; i < 64; i++) gcl_plan[p][i] = gcl_entry(1'(i % 2 == 0), 1'b1, 1'b0, 20);
    bring_up(16'h0200, 8, 15, 3, 0, 63);
    $display("[%0d] other ports to S 24", cycle);
    for (int q = 0; q < 16; q++) begin
      if (q == p) continue;
      port_shift[q] = 24;
      axi_write(16'h0100 + 16'(q * 16), {12'b0, 4'd15, 3'b0, 5'd24, 7'b0, 1'b0});
    end
    wait_cycles(300);

    behind_hold(p, held);
    behind_step(p, 100, 0, "forward step to slot N + 100");
    check_sent_once_in_order(held, "frames held across more than 127 owed slots");

    // The realignment takes the timer's slot to the latest start at or
    // before the time of day. Slot N + 2^20 + x, with bit 6 of the slot
    // number set, leaves x - 1 events to take, so a frame 6 slots past them
    // waits for its word. Slot N + 2^20 + 128 leaves 127, one short of the
    // next lap, and every word is released. While no x from 8 to 57 sets
    // bit 6, the run waits for N to move on.
    x = 58;
    while (x > 57) begin
      x = 8;
      while (x <= 57 && ((model.next_slot[p] + x) & 64) == 0) x++;
      if (x > 57) wait_cycles(16);
    end
    behind_step(p, (64'd1 << 20) + x, x + 6, $sformatf("forward step to slot N + 2^20 + %0d", x));
    behind_step(p, (64'd1 << 20) + 128, 62, "forward step to slot N + 2^20 + 128");
    behind_step(p, -1004, 0, "backward step to slot N - 1004");
    check_counters();
    check_quiet_state(16'h0200);
  endtask

  // hold_req high with a preemptable frame in every slot of the horizon. The
  // selector takes the first slots and the later ones are owed, until the
  // event taken with 127 owed moves B on by 128 slots. A step of 96 slots
  // shortens the wait, and the events past the 127th are taken as the time
  // of day runs at 2 ns a cycle. The held frames stay in their words, so the
  // model follows them as rescheduled and the bench checks their order.
  task automatic behind_hold(int p, output bit [19:0] held[$]);
    longint first;
    longint last;
    longint n;
    longint k;
    cqm_frame f;
    held.delete();
    hold_next[p] = 1'b1;
    wait_cycles(4);
    first = safe_slot(p, 100);
    last = model.next_slot[p] + 62;
    $display("[%0d] hold: hold_req[%0d] high, a preemptable frame in each slot from %0d to %0d", cycle, p, first, last);
    for (k = first; k <= last; k++) begin
      bit [19:0] h;
      put_frame(p, 1'b1, k, 0, h);
      held.push_back(h);
    end
    while (enq_q.size() > 0) wait_cycles(1);
    while (model.due_of(p, first + 3) < 0) wait_cycles(1);
    wait_between_events(p);
    read_next_slot(p, first, first + 4, n);
    $display("[%0d] hold: port %0d released up to slot %0d, events taken up to slot %0d", cycle, p, n - 1, model.next_slot[p] - 1);
    if (n >= model.next_slot[p]) model.bench_fault($sformatf("hold: port %0d owes no slot", p));
    foreach (held[i]) begin
      f = frame_by(held[i]);
      if (f != null && f.slot_known && f.slot >= n) f.rescheduled = 1'b1;
    end

    // Step 96 slots, then run the time of day to two events past the 128th owed slot
    tod_jump_to = tod_value + 96 * 256;
    tod_jump = 1'b1;
    wait_cycles(2);
    tod_fast = 1'b1;
    while (model.next_slot[p] <= n + 129) wait_cycles(1);
    for (int e = 0; e < 2; e++) begin
      k = model.next_slot[p];
      while (model.due_of(p, k) < 0) wait_cycles(1);
      wait_between_events(p);
      expect_gates(p, gcl_plan[p][k % 64], $sformatf("PORT_STATUS(%0d) gates at the event of slot %0d, %0d slots past the oldest owed slot %0d",
                                                  p, k, k - n, n));
    end
    expect_reg(16'h0104 + 16'(p * 16), {10'b0, 6'(n % 64), 16'b0}, 32'h003F_0000,
               $sformatf("PORT_STATUS(%0d) next slot on the oldest slot not released while hold_req is high", p));
    tod_fast = 1'b0;

    // Owed slots drain once hold_req falls, and the port is on schedule
    $display("[%0d] hold: hold_req[%0d] low with events taken up to slot %0d", cycle, p, model.next_slot[p] - 1);
    hold_next[p] = 1'b0;
    wait_caught_up(p, 2000);
    expect_on_schedule(p, "after the hold");
  endtask

  // N and the gates of PORT_STATUS follow the model at two events in a row.
  // N has only six bits, so a port still catching up can match it once.
  task automatic expect_on_schedule(int p, string what);
    bit [31:0] entry;
    longint k;
    for (int e = 0; e < 2; e++) begin
      k = model.next_slot[p];
      if (e > 0) while (model.due_of(p, k) < 0) wait_cycles(1);
      wait_between_events(p);
      entry = gcl_plan[p][(model.next_slot[p] - 1) % 64];
      expect_reg(16'h0104 + 16'(p * 16), {5'b0, entry[29], entry[30], entry[31], 2'b0, 6'(model.next_slot[p] % 64), 16'b0}, 32'h073F_0000,
                 $sformatf("PORT_STATUS(%0d) on schedule %s (N %0d and the gates of entry %0d)", p, what, model.next_slot[p] % 64,
                           (model.next_slot[p] - 1) % 64));
    end
  endtask

  // Frames in the next six slots, then a step of the time of day to 100 ns
  // into a slot some way from N. A step of 128 slots or more realigns the
  // port, which moves its lists by whole multiples of 128 slots, so the model
  // follows the port afresh from the time of day and takes the frames as
  // rescheduled. The port must be on schedule within 48 cycles for each slot
  // passed, at most 128, plus 64, and 64 more for a step backwards. By then
  // every frame of a passed word must be sent. One more frame, in slot
  // N + extra, must be sent by then too if its word was passed, and must
  // still wait for its word if not.
  task automatic behind_step(int p, longint slots, int extra, string what);
    bit [19:0] handles[$];
    bit [19:0] extra_handle;
    bit realign;
    bit extra_passed;
    longint base;
    longint passed;
    int bound;
    realign = slots >= 128 || slots <= -128;
    base = model.next_slot[p];
    for (int k = 1; k <= 6; k++) begin
      bit [19:0] h;
      put_frame(p, 1'(k % 2), base + k, 0, h);
      handles.push_back(h);
    end
    if (extra > 0) put_frame(p, 1'b1, base + extra, 0, extra_handle);
    while (enq_q.size() > 0) wait_cycles(1);
    wait_cycles(8);
    if (realign) begin
      foreach (handles[i]) if (frame_by(handles[i]) != null) frame_by(handles[i]).rescheduled = 1'b1;
      if (extra > 0 && frame_by(extra_handle) != null) frame_by(extra_handle).rescheduled = 1'b1;
      model.tracked[p] = 1'b0;
    end
    $display("[%0d] %s with frames in slots %0d to %0d%s of port %0d", cycle, what, base + 1, base + 6,
             extra > 0 ? $sformatf(" and %0d", base + extra) : "", p);
    tod_jump_to = slot_start(p, base + slots) + 100;
    tod_jump = 1'b1;
    wait_cycles(4);
    if (realign) model.port_sync(p, 8, longint'(tod_value >> 8));
    passed = realign ? 128 : slots;
    bound = int'(48 * passed + 64) + (slots < 0 ? 64 : 0);
    wait_caught_up(p, bound + 96);
    expect_on_schedule(p, {"after the ", what});

    // Frames of the passed words are out, a frame of a word not passed waits
    foreach (handles[i]) begin
      if (sent_cycle(handles[i]) < 0) model.mismatch($sformatf("%s: frame for slot N+%0d not sent once the port is on schedule", what, i + 1));
    end
    if (extra > 0) begin
      extra_passed = (slots - 1) % 128 >= extra;
      if (extra_passed && sent_cycle(extra_handle) < 0) begin
        model.mismatch($sformatf("%s: frame for slot N+%0d, whose word was passed, not sent once the port is on schedule", what, extra));
      end
      if (!extra_passed && sent_cycle(extra_handle) >= 0) begin
        model.mismatch($sformatf("%s: frame for slot N+%0d sent in cycle %0d, before the schedule reached its word", what, extra,
                                 sent_cycle(extra_handle)));
      end
      handles.push_back(extra_handle);
    end
    drain(3000);
    check_sent_once_in_order(handles, what);
  endtask

  // Each frame sent once, and within its class in the order queued
  function automatic void check_sent_once_in_order(bit [19:0] handles[$], string what);
    longint last[2];
    last[0] = -1;
    last[1] = -1;
    foreach (handles[i]) begin
      cqm_frame f;
      f = frame_by(handles[i]);
      if (f == null || f.state == F_REFUSED) model.mismatch($sformatf("%s: frame %0d of %0d not admitted", what, i, handles.size()));
      else if (f.sends != 1) model.mismatch($sformatf("%s: %s sent %0d times", what, model.frame_text(f), f.sends));
      else if (f.tx_cycle < last[f.pre]) begin
        model.mismatch($sformatf("%s: %s sent in cycle %0d, before a frame queued ahead of it in its class (cycle %0d)", what,
                                 model.frame_text(f), f.tx_cycle, last[f.pre]));
      end
      else last[f.pre] = f.tx_cycle;
    end
    $display("[%0d] %s: %0d frames checked", cycle, what, handles.size());
  endfunction

  // Model record of a frame by its buffer handle
  function automatic cqm_frame frame_by(bit [19:0] handle);
    if (!model.by_handle.exists(int'(handle))) return null;
    return model.frames[model.by_handle[int'(handle)]];
  endfunction

  // First grant of a frame, or -1
  function automatic longint sent_cycle(bit [19:0] handle);
    cqm_frame f;
    f = frame_by(handle);
    if (f == null || f.sends == 0) return -1;
    return f.tx_cycle;
  endfunction

  function automatic int sends_of(bit [19:0] handle);
    cqm_frame f;
    f = frame_by(handle);
    if (f == null) return 0;
    return f.sends;
  endfunction

  // Resumed grant of an index on a port from some cycle on, or -1
  function automatic int resume_of(int p, int index, longint from);
    foreach (resume_seen[i]) begin
      if (resume_seen_at[i] >= from && resume_seen[i][71:68] == p && resume_seen[i][29:20] == index) return i;
    end
    return -1;
  endfunction

  task automatic wait_sent(bit [19:0] handle, longint deadline);
    while (sent_cycle(handle) < 0 && cycle < deadline) wait_cycles(1);
  endtask

  // Enqueue one frame into a slot, with a set length when above 0
  task automatic put_frame(int p, bit pre, longint slot, int length, output bit [19:0] handle);
    bit [79:0] d;
    handle = next_handle;
    d = make_desc(p, pre, launch_in(p, slot));
    if (length > 0) d[71:58] = 14'(length);
    enqueue_at(cycle + 1, d);
  endtask

  // Free count, and occupancy and outstanding credits of one port
  task automatic read_port(int p, output int free, output int occupancy, output int held);
    bit [31:0] status;
    bit [31:0] port_status;
    axi_read(REG_STATUS, status);
    axi_read(16'h0104 + 16'(p * 16), port_status);
    free = int'(status[10:0]);
    occupancy = int'(port_status[10:0]);
    held = int'(port_status[15:12]);
  endtask

  // Slot at least margin ns ahead whose event and the next one are clear of
  // the close events of entries 5 and 6
  function automatic longint clear_slot(int p, int margin);
    longint j;
    j = safe_slot(p, margin) + 1;
    while (j % 64 >= 3 && j % 64 <= 8) j++;
    return j;
  endfunction

  // C2: a preempted frame on port 3 with preemptable frames behind it in
  // the MAC queue. The resume must go with every credit out.
  task automatic mac_preempt_queue();
    int p;
    longint j;
    longint deadline;
    longint t;
    longint s[3];
    int free0, occupancy0, held0;
    int free1, occupancy1, held1;
    int held;
    int r;
    int index;
    int crossed;
    longint drops0;
    bit [19:0] h[3];
    bit [19:0] express;
    p = 3;
    drops0 = model.cpl_drops;
    read_port(p, free0, occupancy0, held0);

    // Grant P1 to P3 and preempt P1, with its completion 40 cycles later
    j = clear_slot(p, 200);
    $display("[%0d] C2: port 3 limit 4, P1 to P3 preemptable in slot %0d, express E in slot %0d", cycle, j, j + 1);
    for (int n = 0; n < 3; n++) put_frame(p, 1'b1, j, 0, h[n]);
    put_frame(p, 1'b0, j + 1, 0, express);
    force_preempt = p;
    preempt_delay = 40;
    deadline = cycle + 3000;
    while (sent_cycle(h[2]) < 0 && cycle < deadline) wait_cycles(1);

    // Hold the resume back with hold_req while E takes the fourth credit
    hold_next[p] = 1'b1;
    crd_manual[p] = 1'b1;
    preempt_delay = -1;
    for (int n = 0; n < 3; n++) s[n] = sent_cycle(h[n]);
    if (s[2] < 0) model.mismatch($sformatf("C2: P1 to P3 of port 3 not all granted (cycles %0d %0d %0d)", s[0], s[1], s[2]));
    index = frame_by(h[0]) == null ? 0 : frame_by(h[0]).index;
    $display("[%0d] C2: P1 to P3 granted in cycles %0d %0d %0d, P1 preempted, hold_req[3] up", cycle, s[0], s[1], s[2]);
    wait_sent(express, cycle + 600);
    if (sent_cycle(express) < 0) model.mismatch("C2: express E of port 3 not granted with three credits out");
    crd_manual[p] = 1'b0;
    while (!(model.resume_pending[p] && cycle > model.resume_since[p] + 8) && cycle < deadline) wait_cycles(1);
    if (model.resume_since[p] < s[2]) model.bench_fault("C2: preempted completion applied before P3 was granted");
    read_port(p, free1, occupancy1, held);
    $display("[%0d] C2: E granted in cycle %0d, PORT_STATUS(3) outstanding %0d, MAC holds %0d", cycle, sent_cycle(express), held,
             mac_held[p]);
    if (held != 4 || mac_held[p] != 4) model.mismatch($sformatf("C2: port 3 outstanding %0d with the MAC holding %0d, expected 4", held, mac_held[p]));

    // Drop hold_req and expect the resume without a credit
    hold_next[p] = 1'b0;
    t = cycle;
    while (resume_of(p, index, t) < 0 && cycle < t + 80) wait_cycles(1);
    r = resume_of(p, index, t);
    if (r < 0) model.mismatch("C2: resume of P1 not granted within 80 cycles of hold_req falling, with 4 of 4 credits out");
    else begin
      $display("[%0d] C2: resume of P1 in cycle %0d with %0d credits outstanding", cycle, resume_seen_at[r],
               grant_count_at[longint'(h[0]) * 2 + 1]);
      if (grant_count_at[longint'(h[0]) * 2 + 1] != 4) begin
        model.mismatch($sformatf("C2: resume granted with %0d credits outstanding, expected the limit 4", grant_count_at[longint'(h[0]) * 2 + 1]));
      end
    end
    push_credit(p, cycle + 1);
    while (resume_of(p, index, t) < 0 && cycle < t + 400) wait_cycles(1);
    drain(3000);
    for (int n = 1; n < 3; n++) begin
      if (!done_at.exists(int'(h[n])) || !done_at.exists(int'(h[0])) || done_at[int'(h[n])] <= done_at[int'(h[0])]) begin
        model.mismatch($sformatf("C2: P%0d of port 3 completed before the resumed P1 finished", n + 1));
      end
    end

    // Send the preempted completion 1 to 6 cycles after P1's grant, so that it meets P2 or P3 in flight
    crossed = 0;
    for (int delay = 1; delay <= 6; delay++) begin
      j = clear_slot(p, 150);
      for (int n = 0; n < 3; n++) put_frame(p, 1'b1, j, 0, h[n]);
      force_preempt = p;
      preempt_delay = delay;
      deadline = cycle + 3000;
      while (sent_cycle(h[0]) < 0 && cycle < deadline) wait_cycles(1);
      preempt_delay = -1;
      index = frame_by(h[0]) == null ? 0 : frame_by(h[0]).index;
      s[0] = sent_cycle(h[0]);
      t = cycle;
      while ((resume_of(p, index, s[0]) < 0 || sent_cycle(h[2]) < 0) && cycle < t + 300) wait_cycles(1);
      for (int n = 0; n < 3; n++) s[n] = sent_cycle(h[n]);
      r = resume_of(p, index, s[0]);
      if (r < 0 || s[1] < 0 || s[2] < 0) begin
        model.mismatch($sformatf("C2: round %0d, P1 %0d, P2 %0d, P3 %0d or the resume of P1 not granted", delay, s[0], s[1], s[2]));
        continue;
      end
      t = model.resume_since[p];
      $display("[%0d] C2: completion in cycle %0d, P1 %0d, P2 %0d, P3 %0d, resume %0d", cycle, t, s[0], s[1], s[2], resume_seen_at[r]);
      for (int n = 1; n < 3; n++) begin
        if (s[n] > t && s[n] <= t + 3) begin
          $display("[%0d] C2: P%0d decided in cycle t+%0d of the preempted completion", cycle, n + 1, s[n] - 1 - t);
          crossed++;
        end
      end
      drain(2000);
      for (int n = 1; n < 3; n++) begin
        if (done_at[int'(h[n])] <= done_at[int'(h[0])]) model.mismatch($sformatf("C2: P%0d completed before the resumed P1 finished", n + 1));
      end
    end
    if (crossed == 0) model.bench_fault("C2: no preemptable grant was decided while the preempted completion was in flight");
    else $display("[%0d] C2: %0d preemptable grants decided while the preempted completion was in flight", cycle, crossed);

    read_port(p, free1, occupancy1, held1);
    if (free1 != free0 || occupancy1 != occupancy0 || held1 != held0 || model.cpl_drops != drops0) begin
      model.mismatch($sformatf("C2: free count %0d to %0d, occupancy %0d to %0d, outstanding %0d to %0d, %0d completions dropped",
                               free0, free1, occupancy0, occupancy1, held0, held1, model.cpl_drops - drops0));
    end
  endtask

  // C3: the last credit of port 11 is kept for express
  task automatic mac_last_credit();
    int p;
    longint j;
    longint due;
    bit [19:0] first;
    bit [19:0] second;
    bit [19:0] express;
    p = 11;
    configure(16'h0800, 8, 2, 1'b1);
    crd_manual[p] = 1'b1;
    j = clear_slot(p, 200);
    $display("[%0d] C3: port 11 limit 2, P1 and P2 in slot %0d, express E in slot %0d, credits held", cycle, j, j + 1);
    put_frame(p, 1'b1, j, 0, first);
    put_frame(p, 1'b1, j, 0, second);
    put_frame(p, 1'b0, j + 1, 0, express);
    wait_sent(first, cycle + 3000);
    hold_next[p] = 1'b1;
    $display("[%0d] C3: P1 granted in cycle %0d, hold_req[11] up", cycle, sent_cycle(first));
    while (model.due_of(p, j + 1) < 0) wait_cycles(1);
    due = model.due_pin_of(p, j + 1);
    wait_sent(express, due + 60);
    if (sent_cycle(express) < 0) model.mismatch($sformatf("C3: express E of port 11 not granted within 60 cycles of its event in cycle %0d", due));
    else begin
      $display("[%0d] C3: E granted %0d cycles after its event at the pin", cycle, sent_cycle(express) - due);
      if (sent_cycle(express) - due > 8) model.mismatch($sformatf("C3: express E granted %0d cycles after its event, bound 8", sent_cycle(express) - due));
    end

    // Return one credit and drop hold_req, which leaves P2 no credit it may take
    push_credit(p, cycle + 1);
    wait_cycles(4);
    hold_next[p] = 1'b0;
    wait_cycles(120);
    if (sends_of(second) > 0) model.mismatch($sformatf("C3: P2 of port 11 granted in cycle %0d with one credit left", sent_cycle(second)));
    crd_manual[p] = 1'b0;
    push_credit(p, cycle + 1);
    wait_sent(second, cycle + 100);
    if (sent_cycle(second) < 0) model.mismatch("C3: P2 of port 11 not granted with both credits back");
    else $display("[%0d] C3: P2 granted in cycle %0d with both credits back", cycle, sent_cycle(second));
    drain(2000);

    // Let only express through with limit 1
    configure(16'h0800, 8, 1, 1'b1);
    j = clear_slot(p, 200);
    $display("[%0d] C3: port 11 limit 1, preemptable P and express E in slot %0d", cycle, j);
    put_frame(p, 1'b1, j, 0, first);
    put_frame(p, 1'b0, j, 0, express);
    wait_sent(express, cycle + 3000);
    wait_cycles(150);
    if (sends_of(first) > 0) model.mismatch($sformatf("C3: preemptable P of port 11 granted in cycle %0d with limit 1", sent_cycle(first)));
    if (sends_of(express) == 0) model.mismatch("C3: express E of port 11 not granted with limit 1");
    configure(16'h0800, 8, 4, 1'b1);
    wait_sent(first, cycle + 200);
    if (sent_cycle(first) < 0) model.mismatch("C3: preemptable P of port 11 not granted after the limit went to 4");
    else $display("[%0d] C3: P granted in cycle %0d once the limit is 4", cycle, sent_cycle(first));
    drain(2000);
  endtask

  // C6: a frame of 1500 bytes preempted at 600 and again at 1100
  task automatic mac_resume_bytes();
    int p;
    longint j;
    longint t;
    int r;
    int index;
    int expect_bytes[2];
    bit [19:0] handle;
    bit [79:0] d;
    p = 7;
    expect_bytes[0] = 600;
    expect_bytes[1] = 1100;
    j = clear_slot(p, 200);
    handle = next_handle;
    d = make_desc(p, 1'b1, launch_in(p, j));
    d[71:58] = 14'd1500;
    if (d[13:0] == 14'd600) d[0] = 1'b1;
    $display("[%0d] C6: port 7, preemptable frame of 1500 bytes in slot %0d, launch bits 17:0 0x%05h", cycle, j, d[17:0]);
    enqueue_at(cycle + 1, d);
    force_preempt = p;
    force_bytes = 600;
    preempt_delay = 12;
    wait_sent(handle, cycle + 3000);
    if (sent_cycle(handle) < 0) begin
      model.mismatch("C6: frame of port 7 not granted");
      return;
    end
    index = frame_by(handle).index;
    force_preempt = p;
    force_bytes = 1100;
    t = sent_cycle(handle);
    for (int n = 0; n < 2; n++) begin
      while (resume_of(p, index, t + 1) < 0 && cycle < t + 300) wait_cycles(1);
      r = resume_of(p, index, t + 1);
      if (r < 0) begin
        model.mismatch($sformatf("C6: resume %0d of port 7 not granted", n + 1));
        break;
      end
      $display("[%0d] C6: resume %0d in cycle %0d, bits 13:0 %0d, bits 17:14 %0d, length %0d", cycle, n + 1, resume_seen_at[r],
               resume_seen[r][13:0], resume_seen[r][17:14], resume_seen[r][63:50]);
      if (resume_seen[r][13:0] != 14'(expect_bytes[n]) || resume_seen[r][17:14] != 4'd0 || resume_seen[r][63:50] != 14'd1500) begin
        model.mismatch($sformatf("C6: resume %0d carries %0d bytes sent, bits 17:14 %0d and length %0d, expected %0d, 0 and 1500", n + 1,
                                 resume_seen[r][13:0], resume_seen[r][17:14], resume_seen[r][63:50], expect_bytes[n]));
      end
      t = resume_seen_at[r];
    end
    force_preempt = -1;
    force_bytes = -1;
    preempt_delay = -1;
    drain(2000);
  endtask

  // A resume takes no credit, so it goes at a credit limit of 0 or 1. The
  // preempted frame of port 7 keeps its credit, and hold_req holds the
  // resume back until the limit is set.
  task automatic mac_resume_limit();
    int p;
    longint j;
    longint t;
    int r;
    int index;
    bit [19:0] h;
    p = 7;
    for (int limit = 0; limit < 2; limit++) begin
      j = clear_slot(p, 200);
      $display("[%0d] resume at limit %0d: port 7, preemptable frame in slot %0d", cycle, limit, j);
      put_frame(p, 1'b1, j, 0, h);
      force_preempt = p;
      preempt_delay = 12;
      wait_sent(h, cycle + 3000);
      hold_next[p] = 1'b1;
      preempt_delay = -1;
      if (sent_cycle(h) < 0) begin
        model.mismatch($sformatf("resume at limit %0d: preemptable frame of port 7 not granted", limit));
        hold_next[p] = 1'b0;
        continue;
      end
      index = frame_by(h).index;
      while (!(model.resume_pending[p] && cycle > model.resume_since[p] + 8) && cycle < sent_cycle(h) + 200) wait_cycles(1);
      if (!model.resume_pending[p]) model.bench_fault("resume at limit: preempted completion of port 7 not applied");
      configure(16'h0080, 8, limit, 1'b1);
      wait_cycles(4);
      hold_next[p] = 1'b0;
      t = cycle;
      while (resume_of(p, index, t) < 0 && cycle < t + 80) wait_cycles(1);
      r = resume_of(p, index, t);
      if (r < 0) model.mismatch($sformatf("port 7 resume of index %0d not granted within 80 cycles of hold_req falling at credit limit %0d", index, limit));
      else $display("[%0d] resume at limit %0d: granted in cycle %0d with %0d credits outstanding", cycle, limit, resume_seen_at[r],
                    grant_count_at[longint'(h) * 2 + 1]);
      wait_cycles(60);
      configure(16'h0080, 8, 4, 1'b1);
      drain(2000);
    end
  endtask

  // C4: core reset with every credit of port 4 held by the MAC
  task automatic mac_reset_credits();
    int p;
    longint j;
    longint r;
    longint r_end;
    int held;
    int sent;
    int expected;
    int free;
    int occupancy;
    int held_index;
    bit [19:0] h[5];
    bit [19:0] held_frame;
    p = 4;
    crd_manual[p] = 1'b1;
    j = clear_slot(p, 200);
    $display("[%0d] C4: port 4 limit 4, five express frames in slot %0d, credits held", cycle, j);
    for (int n = 0; n < 5; n++) put_frame(p, 1'b0, j, 0, h[n]);
    wait_sent(h[3], cycle + 3000);
    wait_cycles(60);
    if (sends_of(h[4]) > 0 || mac_held[p] != 4) model.mismatch($sformatf("C4: port 4 sent a fifth frame or the MAC holds %0d", mac_held[p]));

    // Hold a preempted frame of port 3 over the reset, its resume held back
    j = clear_slot(3, 200);
    put_frame(3, 1'b1, j, 0, held_frame);
    force_preempt = 3;
    preempt_delay = 12;
    wait_sent(held_frame, cycle + 3000);
    hold_next[3] = 1'b1;
    preempt_delay = -1;
    while (!model.resume_pending[3] && cycle < sent_cycle(held_frame) + 200) wait_cycles(1);
    if (!model.resume_pending[3] || !preempt_open[3]) model.bench_fault("C4: no preempted frame of port 3 held at the reset");
    held_index = frame_by(held_frame) == null ? 0 : frame_by(held_frame).index;
    $display("[%0d] C4: port 3 frame preempted at index %0d, its resume held by hold_req", cycle, held_index);
    while (axi_act.size() > 0 || axi_wait_q.size() > 0 || gcl_writing()) wait_cycles(1);

    // Return one credit at the pin in cycle r-1, so that the fifth frame shows in r+2
    push_credit(p, cycle + 1);
    wait_cycles(1);
    rst_next = 1'b0;
    r = cycle + 1;
    push_credit(p, r + 1);
    push_credit(p, r + 5);
    wait_cycles(9);
    rst_next = 1'b1;
    r_end = cycle + 1;
    push_credit(p, r_end + 3);
    wait_ready();
    foreach (reset_grant_at[i]) begin
      if (reset_grant_at[i] >= r) $display("[%0d] C4: port %0d grant shown in cycle r+%0d", cycle, reset_grant_port[i], reset_grant_at[i] - r);
    end
    if (model.reset_start != r) model.bench_fault($sformatf("C4: rst_n low first in cycle %0d, planned %0d", model.reset_start, r));
    while (crd_q[p].size() > 0) wait_cycles(1);
    wait_cycles(4);
    read_port(p, free, occupancy, held);
    $display("[%0d] C4: after the reset PORT_STATUS(4) outstanding %0d, the MAC holds %0d, the model counts %0d", cycle, held,
             mac_held[p], model.outstanding[p]);
    if (held != mac_held[p] || held != model.outstanding[p]) begin
      model.mismatch($sformatf("C4: PORT_STATUS(4) outstanding %0d after the core reset, the MAC holds %0d and the model counts %0d", held,
                               mac_held[p], model.outstanding[p]));
    end

    // The reset cleared the resume state, so the MAC dropped the frame of
    // port 3 and returned its credit, and no resume follows
    hold_next[3] = 1'b0;
    read_port(3, free, occupancy, held);
    $display("[%0d] C4: after the reset PORT_STATUS(3) outstanding %0d, the MAC holds %0d", cycle, held, mac_held[3]);
    if (held != 0 || mac_held[3] != 0) begin
      model.mismatch($sformatf("C4: PORT_STATUS(3) outstanding %0d and the MAC holding %0d after the core reset dropped its preempted frame, expected 0",
                               held, mac_held[3]));
    end

    // Transmit again with the credits that the MAC does not hold
    set_alpha(3);
    sync_ports(16'hFFFF, 8, 4, 0, 63, 60);
    expected = 4 - mac_held[p];
    j = clear_slot(p, 200);
    $display("[%0d] C4: five express frames for port 4 in slot %0d, %0d credits free", cycle, j, expected);
    for (int n = 0; n < 5; n++) put_frame(p, 1'b0, j, 0, h[n]);
    while (model.due_of(p, j) < 0) wait_cycles(1);
    wait_cycles(120);
    sent = 0;
    for (int n = 0; n < 5; n++) sent += sends_of(h[n]);
    $display("[%0d] C4: port 4 sent %0d frames, the MAC holds %0d", cycle, sent, mac_held[p]);
    if (sent != expected) model.mismatch($sformatf("C4: port 4 sent %0d frames after the reset with %0d credits free", sent, expected));
    crd_manual[p] = 1'b0;
    for (int n = mac_held[p]; n > 0; n--) push_credit(p, cycle + 1);
    drain(3000);
    if (resume_of(3, held_index, r) >= 0) model.mismatch($sformatf("C4: port 3 resumed index %0d after the core reset", held_index));
  endtask

  // C1: events of entries 5 and 6 as close as the limit allows. Port 0 has
  // offsets 250 and 0, so its events are 64 ns apart, port 1 has 270 and 20,
  // and port 2 has 300 and 0. Every offset of entry 5 is above the limit of
  // 192 ns.
  task automatic close_events();
    longint j5;
    longint j6;
    longint due;
    longint latency;
    longint worst;
    longint horizon0;
    longint unsigned target;
    bit [19:0] lone;
    bit [19:0] express[4];
    bit [19:0] preempt[4];
    bit [19:0] own[3];
    bit [19:0] probe;
    bit [19:0] each[16];
    cqm_frame f;

    j5 = safe_slot(0, 300);
    while (j5 % 64 != 5) j5++;
    j6 = j5 + 1;
    $display("[%0d] C1: slot 5 is slot %0d, its event at %0d, slot 6 event at %0d, time of day %0d", cycle, j5, plan_event(0, j5),
             plan_event(0, j6), tod_value);

    // Queue frames for (a) on idle port 0 with slot 5 empty, (b) on port 1
    // in both slots and (d) on port 2 in slot 5
    put_frame(0, 1'b0, j6, 0, lone);
    for (int n = 0; n < 4; n++) begin
      put_frame(1, 1'b0, n < 2 ? j5 : j6, 0, express[n]);
      put_frame(1, 1'b1, n < 2 ? j5 : j6, 0, preempt[n]);
    end
    put_frame(2, 1'b0, j5, 0, own[0]);
    put_frame(2, 1'b1, j5, 0, own[1]);
    put_frame(2, 1'b0, j5, 0, own[2]);

    // Offer (d) a frame for slot 69 at 150 ns into slot 5, before its event
    wait_tod(slot_start(2, j5) + 150);
    if (model.due_of(2, j5) >= 0) model.bench_fault("C1: event of slot 5 of port 2 already due at 150 ns");
    horizon0 = model.refuse_count[2];
    model.strict_mode = 1'b1;
    probe = next_handle;
    enqueue_at(cycle + 1, make_desc(2, 1'b0, slot_start(2, j5 + 64) + 40));
    while (frame_by(probe) == null) wait_cycles(1);
    model.strict_mode = 1'b0;
    $display("[%0d] C1 (d): port 2 frame for slot %0d offered at %0d ns into slot %0d", cycle, j5 + 64,
             tod_value - slot_start(2, j5), j5);

    while (model.due_of(0, j6) < 0) wait_cycles(1);
    due = model.due_pin_of(0, j6);
    wait_sent(lone, due + 100);
    if (sent_cycle(lone) < 0) model.mismatch($sformatf("C1 (a): express frame of port 0 slot 6 not granted within 100 cycles of its event in cycle %0d", due));
    else begin
      latency = sent_cycle(lone) - due;
      $display("FIGURE close_event_latency_cycles %0d", latency);
      $display("[%0d] C1 (a): port 0, event of slot 6 at the pin in cycle %0d, tx_valid in cycle %0d: %0d cycles, bound 8", cycle, due,
               sent_cycle(lone), latency);
      if (latency > 8) model.mismatch($sformatf("C1 (a): idle port 0 granted its slot 6 express frame %0d cycles after the event, bound 8", latency));
    end
    drain(3000);

    // Check (b) every frame once and in order within its class
    for (int n = 0; n < 4; n++) begin
      if (sends_of(express[n]) != 1 || sends_of(preempt[n]) != 1) begin
        model.mismatch($sformatf("C1 (b): frame %0d of port 1 sent %0d (express) and %0d (preemptable) times", n, sends_of(express[n]),
                                 sends_of(preempt[n])));
      end
      else if (n > 0 && (sent_cycle(express[n]) <= sent_cycle(express[n - 1]) || sent_cycle(preempt[n]) <= sent_cycle(preempt[n - 1]))) begin
        model.mismatch($sformatf("C1 (b): frame %0d of port 1 sent out of order (express %0d after %0d, preemptable %0d after %0d)", n,
                                 sent_cycle(express[n]), sent_cycle(express[n - 1]), sent_cycle(preempt[n]), sent_cycle(preempt[n - 1])));
      end
    end
    $display("[%0d] C1 (b): port 1 express in cycles %0d %0d | %0d %0d, preemptable in %0d %0d | %0d %0d", cycle,
             sent_cycle(express[0]), sent_cycle(express[1]), sent_cycle(express[2]), sent_cycle(express[3]),
             sent_cycle(preempt[0]), sent_cycle(preempt[1]), sent_cycle(preempt[2]), sent_cycle(preempt[3]));

    // Check (d) the refusal and the frames of slot 5
    f = frame_by(probe);
    if (f.state != F_REFUSED || model.refuse_count[2] != horizon0 + 1) begin
      model.mismatch($sformatf("C1 (d): %s not refused as beyond the horizon while slot 5 is unreleased", model.frame_text(f)));
    end
    else $display("[%0d] C1 (d): frame for slot %0d refused beyond the horizon", cycle, j5 + 64);
    for (int n = 0; n < 3; n++) begin
      if (sends_of(own[n]) != 1) model.mismatch($sformatf("C1 (d): frame %0d of port 2 slot 5 sent %0d times", n, sends_of(own[n])));
    end

    // Run (c) with entries 5 and 6 the same on every port, one calendar cycle on
    for (int p = 0; p < 16; p++) begin
      gcl_plan[p][5] = gcl_entry(1'b1, 1'b1, 1'b0, 250);
      gcl_plan[p][6] = gcl_entry(1'b1, 1'b1, 1'b0, 0);
    end
    plan_slots(16'hFFFF, 5, 6);
    wait_gcl_written();
    j5 = j5 + 64;
    j6 = j5 + 1;
    target = slot_start(0, j5 - 10) + 8;
    if (tod_value >= target) model.bench_fault("C1 (c): time of day already past the step target");
    $display("[%0d] C1 (c): step of the time of day from %0d to %0d, 10 slots before slot %0d", cycle, tod_value, target, j5);
    tod_jump_to = target;
    tod_jump = 1'b1;
    wait_cycles(2);
    for (int p = 0; p < 16; p++) wait_caught_up(p, 4000);
    for (int p = 0; p < 16; p++) put_frame(p, 1'b0, j6, 0, each[p]);
    while (model.due_of(15, j6) < 0) wait_cycles(1);
    wait_cycles(100);
    worst = -1;
    for (int p = 0; p < 16; p++) begin
      due = model.due_pin_of(p, j6);
      if (sent_cycle(each[p]) < 0) model.mismatch($sformatf("C1 (c): port %0d slot 6 express frame not granted within 100 cycles", p));
      else begin
        latency = sent_cycle(each[p]) - due;
        $display("[%0d] C1 (c): port %0d granted %0d cycles after the event of slot 6 at the pin", cycle, p, latency);
        if (latency > worst) worst = latency;
      end
    end
    $display("FIGURE close_event_aligned_worst_cycles %0d", worst);
    drain(3000);
    for (int p = 0; p < 16; p++) begin
      if (sends_of(each[p]) != 1) model.mismatch($sformatf("C1 (c): slot 6 frame of port %0d sent %0d times", p, sends_of(each[p])));
    end
    event_limit();
  endtask

  // Offer a frame for a slot in every cycle from 12 ns before its event to
  // about 12 ns after it. Each must be linked or refused as late exactly as
  // the event cycle of the model says.
  task automatic frames_across_event(int p, longint slot, string what);
    longint unsigned e;
    e = plan_event(p, slot);
    while (tod_value + 12 < e) wait_cycles(1);
    if (tod_value >= e) model.bench_fault($sformatf("%s: event of port %0d slot %0d passed before the frames", what, p, slot));
    model.strict_mode = 1'b1;
    for (int n = 0; n < 24; n++) begin
      enqueue_at(cycle + 1, make_desc(p, 1'(n % 2), slot_start(p, slot) + longint'(n * 5)));
      wait_cycles(1);
    end
    while (enq_q.size() > 0) wait_cycles(1);
    model.strict_mode = 1'b0;
    wait_cycles(8);
    $display("[%0d] %s: port %0d slot %0d, event at %0d ns into the slot due in cycle %0d, frames from cycle %0d to %0d", cycle, what, p,
             slot, e - slot_start(p, slot), model.due_of(p, slot), cycle - 32, cycle - 8);
  endtask

  // One express frame on an idle port, granted within 8 cycles of the
  // event that the model gives
  task automatic timed_express(int p, longint slot, string what);
    bit [19:0] h;
    longint due;
    put_frame(p, 1'b0, slot, 0, h);
    while (model.due_of(p, slot) < 0) wait_cycles(1);
    due = model.due_pin_of(p, slot);
    wait_sent(h, due + 100);
    if (sent_cycle(h) < 0) model.mismatch($sformatf("%s: express frame of port %0d slot %0d not granted within 100 cycles of its event in cycle %0d",
                                                   what, p, slot, due));
    else begin
      $display("[%0d] %s: port %0d slot %0d granted %0d cycles after its event at %0d ns into the slot", cycle, what, p, slot,
               sent_cycle(h) - due, plan_event(p, slot) - slot_start(p, slot));
      if (sent_cycle(h) - due > 8) model.mismatch($sformatf("%s: express frame of port %0d slot %0d granted %0d cycles after its event, bound 8",
                                                           what, p, slot, sent_cycle(h) - due));
    end
  endtask

  // Read entries of a port back against the values written
  task automatic expect_entries(int p, longint from_slot, int count, string what);
    for (int k = 0; k < count; k++) begin
      int i;
      i = int'((from_slot + k) % 64);
      expect_reg(16'h1000 + 16'(p * 256) + 16'(i * 4), gcl_plan[p][i], 32'hFFFF_FFFF, $sformatf("%s GCL(%0d,%0d)", what, p, i));
    end
  endtask

  // C1 (e): offsets above the limit. At S 8 port 13 holds 0xFFFFFF and 193
  // in turn, and every event must fall at 192 ns. Then every port moves to
  // S 24, where port 2 holds 0xFFFFFF and 2^24 - 63, and both events must
  // fall at 2^24 - 64. A step of the time of day brings each of them near.
  task automatic event_limit();
    int p;
    longint j;
    longint first;
    p = 13;
    j = clear_slot(p, 1200);
    for (int k = 0; k < 4; k++) gcl_plan[p][(j + k) % 64] = gcl_entry(1'b1, 1'b1, 1'b0, k % 2 == 0 ? 24'hFF_FFFF : 193);
    plan_slots(16'(1 << p), j, j + 3);
    wait_gcl_written();
    $display("[%0d] C1 (e): port 13 slots %0d to %0d at offsets 0xFFFFFF and 193 in turn", cycle, j, j + 3);
    expect_entries(p, j, 4, "C1 (e): above the limit at S 8,");
    timed_express(p, j, "C1 (e)");
    for (int k = 1; k < 4; k++) frames_across_event(p, j + k, "C1 (e)");
    drain(3000);
    for (int k = 0; k < 4; k++) gcl_plan[p][(j + k) % 64] = gcl_entry(1'b1, 1'b1, 1'b0, 20);

    // Every port to S 24, with slots 1 and 2 of port 2 above the limit. The
    // ports leave S 8 at their next event, ahead of the step, so the model
    // follows none of them until the step is done.
    p = 2;
    gcl_plan[p][1] = gcl_entry(1'b1, 1'b1, 1'b0, 24'hFF_FFFF);
    gcl_plan[p][2] = gcl_entry(1'b1, 1'b1, 1'b0, 24'hFF_FFC1);
    for (int q = 0; q < 16; q++) model.tracked[q] = 1'b0;
    sync_ports(16'hFFFF, 24, 4, 0, 63, 0);
    first = model.next_slot[p];
    if (first % 64 != 1) model.bench_fault($sformatf("C1 (e): port 2 at slot %0d after the change to S 24, planned slot 1 of 64", first));
    expect_entries(p, 1, 2, "C1 (e): above the limit at S 24,");
    for (int k = 0; k < 2; k++) begin
      tod_jump_to = plan_event(p, first + k) - 64'd400;
      $display("[%0d] C1 (e): port 2 slot %0d at S 24, step of the time of day to 400 ns before its event at %0d", cycle, first + k,
               plan_event(p, first + k));
      tod_jump = 1'b1;
      wait_cycles(4);
      if (k == 0) timed_express(p, first, "C1 (e) at S 24");
      else frames_across_event(p, first + 1, "C1 (e) at S 24");
    end
    drain(3000);
  endtask

  // Review of the MAC rules, reset credits and close gate events
  task automatic test_review_mac();
    plan_open(16'hFFFF, 13);
    gcl_plan[0][5] = gcl_entry(1'b1, 1'b1, 1'b0, 250);
    gcl_plan[0][6] = gcl_entry(1'b1, 1'b1, 1'b0, 0);
    gcl_plan[1][5] = gcl_entry(1'b1, 1'b1, 1'b0, 270);
    gcl_plan[1][6] = gcl_entry(1'b1, 1'b1, 1'b0, 20);
    gcl_plan[2][5] = gcl_entry(1'b1, 1'b1, 1'b0, 300);
    gcl_plan[2][6] = gcl_entry(1'b1, 1'b1, 1'b0, 0);
    crd_delay_min = 6;
    crd_delay_max = 16;
    cpl_delay_min = 10;
    cpl_delay_max = 30;
    bring_up(16'hFFFF, 8, 4, 3, 0, 63);
    mac_preempt_queue();
    mac_last_credit();
    mac_resume_bytes();
    mac_resume_limit();
    check_counters();
    check_quiet_state(16'hFFFF);
    mac_reset_credits();
    close_events();
    check_counters();
    check_quiet_state(16'hFFFF);
    for (int p = 0; p < 16; p++) begin
      if (mac_held[p] != 0) model.mismatch($sformatf("port %0d: the MAC still holds %0d credits at the end", p, mac_held[p]));
    end
  endtask

  // End of the run
  task automatic finish_run();
    finished = 1'b1;
    model.final_check();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d enqueues, %0d grants, %0d refusals, %0d mismatches", test_name, model.enq_count, model.tx_count,
             model.free_count_seen, model.mismatches);
    if (model.mismatches == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", model.mismatches, test_name);
      $finish;
    end
  endtask

  // Runs, each a process of its own. The simulator compiles a process into
  // one function, and a single one holding every run took minutes to compile.
  bit started = 1'b0;
  bit review_hold_done = 1'b0;
  bit refusals_done = 1'b0;
  bit axi_gcl_done = 1'b0;

  initial begin
    wait (started);
    if (test_name == "workload") begin
      watchdog_cycles = 34000;
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "idle") begin
      watchdog_cycles = 50000;
      test_idle();
      finish_run();
    end
  end

  // The release_latency run goes on with gate events of sixteen ports due together
  initial begin
    wait (started);
    if (test_name == "release_latency") begin
      watchdog_cycles = 42000;
      test_release_latency();
      test_gate_events_together();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "same_list") begin
      watchdog_cycles = 19000;
      test_same_list();
      finish_run();
    end
  end

  // The refusals run goes on with the realignment of port 2 at the edge of a lap
  initial begin
    wait (started);
    if (test_name == "refusals") begin
      watchdog_cycles = 16000;
      test_refusals();
      refusals_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name inside {"refusals", "realign_edge"}) begin
      if (test_name == "realign_edge") begin
        watchdog_cycles = 7000;
        for (int i = 0; i < 64; i++) gcl_plan[2][i] = gcl_entry(1'b1, 1'b1, 1'b0, 54);
        bring_up(16'h0004, 8, 15, -4, 0, 63);
      end
      else wait (refusals_done);
      test_realign_edge();
      finish_run();
    end
  end

  // The axi_gcl run goes on with the AXI4-Lite reset of reset_axi
  initial begin
    wait (started);
    if (test_name == "axi_gcl") begin
      watchdog_cycles = 19000;
      test_axi_gcl();
      axi_gcl_done = 1'b1;
    end
  end

  // The reset_core run goes on with register writes answered around short core resets
  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      watchdog_cycles = 48000;
      test_reset_core();
      test_reset_core_write();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name inside {"axi_gcl", "reset_axi"}) begin
      if (test_name == "reset_axi") watchdog_cycles = 9000;
      else wait (axi_gcl_done);
      test_reset_axi();
      finish_run();
    end
  end

  // The review_behind run goes on with backward steps of the time of day just before an event
  initial begin
    wait (started);
    if (test_name == "review_behind") begin
      watchdog_cycles = 35000;
      test_review_behind();
      test_tod_step_due();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "review_release") begin
      watchdog_cycles = 31000;
      test_review_release();
      finish_run();
    end
  end

  // The review_append run goes on with changes of S with frames queued
  initial begin
    wait (started);
    if (test_name == "review_append") begin
      watchdog_cycles = 58000;
      test_review_append();
      test_slot_width_change();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "review_schedules") begin
      watchdog_cycles = 49000;
      test_review_schedules();
      finish_run();
    end
  end

  // The review_hold run goes on with the cases of review_mac
  initial begin
    wait (started);
    if (test_name == "review_hold") begin
      watchdog_cycles = 70000;
      test_review_hold();
      review_hold_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name inside {"review_hold", "review_mac"}) begin
      if (test_name == "review_mac") watchdog_cycles = 50000;
      else wait (review_hold_done);
      test_review_mac();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core_write") begin
      watchdog_cycles = 7000;
      test_reset_core_write();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "slot_width_change") begin
      watchdog_cycles = 26000;
      test_slot_width_change();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "gate_events_together") begin
      watchdog_cycles = 25000;
      test_gate_events_together();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "tod_step_due") begin
      watchdog_cycles = 18000;
      test_tod_step_due();
      finish_run();
    end
  end

  // Sequencer
  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("trace_port=%d", trace_port));
    trace_stall = $test$plusargs("trace_stall");
    void'($urandom(seed));
    next_handle = 20'(seed * 7919);
    for (int p = 0; p < 16; p++) begin
      port_shift[p] = SHIFT_RESET;
      tx_since_mark[p] = 0;
      mac_held[p] = 0;
      preempt_index[p] = 0;
      preempt_credit[p] = 1'b0;
      resume_end[p] = 0;
      for (int i = 0; i < 64; i++) begin
        gcl_plan[p][i] = '0;
        gcl_value[p][i] = '0;
        gcl_valid[p][i] = 1'b0;
      end
    end
    for (int i = 0; i < 1024; i++) preempted_index[i] = 1'b0;
    tod_value = 64'h0000_0123_4560_0008;
    $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "idle", "release_latency", "same_list", "refusals", "axi_gcl", "reset_core", "reset_axi",
                            "review_release", "review_append", "review_schedules", "review_hold", "review_mac", "review_behind",
                            "reset_core_write", "slot_width_change",
                            "gate_events_together", "tod_step_due", "realign_edge"})) begin
      model.bench_fault($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1'b1;
  end

endmodule
