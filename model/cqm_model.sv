// Calendar queue manager reference model

`timescale 1ns/1ps

package cqm_model_pkg;

  import cqm_pkg::*;

  // Decision outcomes, one bit each in a mask
  localparam int OUT_ADMIT     = 0;
  localparam int OUT_THRESHOLD = 1;
  localparam int OUT_LATE      = 2;
  localparam int OUT_HORIZON   = 3;
  localparam int OUT_DISABLED  = 4;

  // Frame states
  localparam int F_PENDING   = 0;
  localparam int F_ADMITTED  = 1;
  localparam int F_REFUSED   = 2;
  localparam int F_DISCARDED = 3;

  // Timing of the block seen at the pins
  localparam int DECIDE_AFTER_TRANSFER = 2;
  localparam int CPL_TO_DECISION       = 3;
  localparam int RELEASE_WINDOW        = 16;
  localparam int GATE_WINDOW           = 16;
  localparam int RESET_ENTRY_CYCLES    = 3;
  localparam int EXPRESS_WAIT          = 64;
  localparam int RESUME_APPLY          = 4;
  localparam int EVENT_GUARD           = 64;
  localparam longint OPEN_END          = 64'h7FFF_FFFF_FFFF_FFFF;

  class cqm_frame;
    int              id;
    longint          t_in;
    longint          lo;
    bit              strict;
    bit [3:0]        port;
    bit              pre;
    bit [2:0]        tc;
    bit [13:0]       len;
    bit [19:0]       handle;
    bit [37:0]       launch;
    int              mask;
    int              state;
    longint          slot;
    bit              slot_known;
    int              snap_def_port;
    int              snap_may_port;
    int              snap_def_all;
    int              snap_may_all;
    int              counted;
    bit              in_list;
    bit              must_refuse;
    bit              evaluated;
    int              index;
    int              sends;
    longint          tx_cycle;
    bit              done;
    bit              reset_lost;
    bit              rescheduled;
  endclass

  class cqm_model;

    // Mismatch log
    int      mismatches;
    int      mismatch_limit = 40;
    longint  now;

    // Time of day per cycle
    longint unsigned tod_hist[$];

    // Configuration as the block should hold it
    bit      enable[16];
    int      shift[16];
    int      cfg_shift[16];
    int      credit_limit[16];
    int      alpha;
    bit [31:0] gcl[16][64];
    longint  gcl_done[16][64];

    // Configuration changes with the window in which each may take effect
    int      chg_kind[$];
    int      chg_port[$];
    longint  chg_lo[$];
    longint  chg_hi[$];
    int      chg_old[$];
    int      chg_new[$];
    int      chg_write[$];

    // Gate schedule per port
    bit      tracked[16];
    longint  first_slot[16];
    longint  next_slot[16];
    longint unsigned next_event[16];
    longint  due[longint];
    longint  due_pin[longint];
    bit [31:0] slot_entry[longint];
    longint  gate_quiet_until[16];

    // Realignments after a step of the time of day, per port
    int      realign_count[16];

    // Event at which a new slot width takes effect, -1 for none
    longint  restart_slot[16];
    int      restart_shift[16];

    // Frames
    cqm_frame frames[$];
    int      by_handle[int];
    int      eval_q[$];
    int      unresolved_q[$];
    longint  last_lo;
    bit      strict_mode;

    // Admission counts since the last core reset
    int      adm_def[16];
    int      adm_may[16];
    int      adm_def_all;
    int      adm_may_all;
    longint  done_t[$];
    int      done_p[$];
    int      done_cnt[16];
    int      done_cnt_all;

    // Transmit lists as candidates in decision order
    int      cand[16][2][$];

    // In-flight descriptors and transmit state
    int      flight_frame[1024];
    bit      flight_gen[1024];
    bit      gen;
    bit      gen_known;
    int      outstanding[16];
    bit      resume_pending[16];
    int      resume_index[16];
    int      resume_bytes[16];
    longint  resume_since[16];
    longint  last_exp_grant[16];
    bit [15:0] hold_hist[$];

    // Counters as the registers should show them
    longint  refuse_count[4];
    longint  cpl_drops;
    longint  cpl_resumed;

    // Reset state
    bit      core_in_reset;
    longint  reset_start;
    longint  reset_end;

    // Statistics
    longint  tx_count;
    longint  tx_per_port[16];
    longint  tx_slot_last[32];
    longint  seen_slot[16][$];
    longint  seen_cycle[16][$];
    longint  tx_slot_at[32];
    longint  enq_count;
    longint  free_count_seen;

    function new();
      for (int p = 0; p < 16; p++) begin
        for (int i = 0; i < 64; i++) begin
          gcl[p][i] = '0;
          gcl_done[p][i] = -1;
        end
        outstanding[p] = 0;
      end
      for (int i = 0; i < 1024; i++) begin
        flight_frame[i] = -1;
        flight_gen[i] = 1'b0;
      end
      mismatches = 0;
      now = 0;
      gen = 1'b0;
      gen_known = 1'b0;
      core_reset_state();
    endfunction

    // Report one mismatch against the specification
    function void mismatch(string text);
      mismatches++;
      if (mismatches <= mismatch_limit) $display("MISMATCH cycle %0d: %s", now, text);
      else if (mismatches == mismatch_limit + 1) $display("MISMATCH cycle %0d: further mismatches are counted only", now);
    endfunction

    // Report one fault of the bench itself
    function void bench_fault(string text);
      mismatches++;
      $display("BENCH FAULT cycle %0d: %s", now, text);
    endfunction

    // Restore everything that a core reset clears
    function void core_reset_state();
      for (int p = 0; p < 16; p++) begin
        enable[p] = 1'b0;
        shift[p] = SHIFT_RESET;
        cfg_shift[p] = SHIFT_RESET;
        credit_limit[p] = CREDIT_RESET;
        tracked[p] = 1'b0;
        restart_slot[p] = -1;
        adm_def[p] = 0;
        adm_may[p] = 0;
        done_cnt[p] = 0;
        resume_pending[p] = 1'b0;
        last_exp_grant[p] = -1000000;
        gate_quiet_until[p] = 0;
        seen_slot[p].delete();
        seen_cycle[p].delete();
        for (int k = 0; k < 2; k++) begin
          tx_slot_last[2 * p + k] = -1;
          tx_slot_at[2 * p + k] = -1;
        end
        for (int k = 0; k < 2; k++) cand[p][k].delete();
      end
      alpha = 0;
      adm_def_all = 0;
      adm_may_all = 0;
      done_cnt_all = 0;
      done_t.delete();
      done_p.delete();
      chg_kind.delete();
      chg_port.delete();
      chg_lo.delete();
      chg_hi.delete();
      chg_old.delete();
      chg_new.delete();
      chg_write.delete();
      for (int i = 0; i < 4; i++) refuse_count[i] = 0;
      cpl_drops = 0;
      cpl_resumed = 0;
      for (int i = 0; i < 1024; i++) flight_frame[i] = -1;
    endfunction

    // Time of day in a past cycle
    function longint unsigned tod_at(longint c);
      if (c < 0 || c >= tod_hist.size()) return 0;
      return tod_hist[c];
    endfunction

    // Current free count and occupancy with every decision resolved
    function int occupancy(int p);
      return adm_def[p] + adm_may[p] - done_cnt[p];
    endfunction

    function int free_count();
      return NUM_DESC - (adm_def_all + adm_may_all - done_cnt_all);
    endfunction

    function bit quiet();
      return (eval_q.size() == 0) && (unresolved_q.size() == 0) && (adm_may_all == 0);
    endfunction

    // Start following a port's schedule from one slot on
    function void port_sync(int p, int s, longint slot0);
      tracked[p] = 1'b1;
      seen_slot[p].delete();
      seen_cycle[p].delete();
      for (int k = 0; k < 2; k++) begin
        tx_slot_last[2 * p + k] = -1;
        tx_slot_at[2 * p + k] = -1;
      end
      shift[p] = s;
      first_slot[p] = slot0;
      next_slot[p] = slot0;
      next_event[p] = event_time(p, slot0);
      gate_quiet_until[p] = now + GATE_WINDOW;
    endfunction

    // Event time of a slot from the entry the engine reads now
    function longint unsigned event_time(int p, longint slot);
      int i;
      bit [31:0] entry;
      i = int'(slot % 64);
      if (gcl_done[p][i] < 0 || gcl_done[p][i] >= now) begin
        bench_fault($sformatf("entry %0d of port %0d read at slot %0d before its write completed", i, p, slot));
      end
      entry = gcl[p][i];
      slot_entry[key(p, slot)] = entry;
      return (longint'(slot) << shift[p]) + event_offset(entry, shift[p]);
    endfunction

    // Offset that an entry gives its event, at most 64 ns before the slot ends
    function longint event_offset(bit [31:0] entry, int s);
      longint limit;
      limit = (longint'(1) << s) - EVENT_GUARD;
      return longint'(entry[23:0]) > limit ? limit : longint'(entry[23:0]);
    endfunction

    function longint key(int p, longint slot);
      return slot * 16 + p;
    endfunction

    function bit has_due(int p, longint slot);
      return due.exists(key(p, slot));
    endfunction

    function longint due_of(int p, longint slot);
      if (!due.exists(key(p, slot))) return -1;
      return due[key(p, slot)];
    endfunction

    // First cycle in which the pin held the event time
    function longint due_pin_of(int p, longint slot);
      if (!due_pin.exists(key(p, slot))) return -1;
      return due_pin[key(p, slot)];
    endfunction

    // Absolute slot that holds a time
    function longint slot_of(int p, longint unsigned t);
      return longint'(t >> shift[p]);
    endfunction

    // Record the time of day driven in cycle c and find due events. The event
    // is due in the first cycle k whose pin value of cycle k-3, plus 3, has
    // reached the event time.
    function void set_tod(longint c, longint unsigned t);
      now = c;
      tod_hist.push_back(t);
      for (int p = 0; p < 16; p++) begin
        int guard;
        if (!tracked[p]) continue;
        guard = 0;
        if (c >= 3 && far_from(p, next_slot[p], tod_at(c - 3) + 3) < 0) realign(p, tod_at(c - 3) + 3);
        while (c >= 3 && tod_at(c - 3) + 3 >= next_event[p] && guard < 4096) begin
          longint first;
          first = c;
          while (first > c - 8 && first > 0 && tod_at(first - 1) >= next_event[p]) first--;
          due[key(p, next_slot[p])] = c;
          due_pin[key(p, next_slot[p])] = first;
          guard++;
          if (next_slot[p] == restart_slot[p]) begin
            restart(p, c);
            continue;
          end
          next_slot[p]++;
          if (far_from(p, next_slot[p], tod_at(c - 3) + 3) > 0) realign(p, tod_at(c - 3) + 3);
          next_event[p] = event_time(p, next_slot[p]);
        end
      end
    endfunction

    // Whether a slot starts 128 slots or more before the time t (1), more
    // than 128 slots after it (-1), or neither (0)
    function int far_from(int p, longint slot, longint unsigned t);
      longint unsigned start;
      longint unsigned lap;
      start = longint'(slot) << shift[p];
      lap = longint'(1) << (shift[p] + 7);
      if (t >= start && t - start >= lap) return 1;
      if (start > t && start - t > lap) return -1;
      return 0;
    endfunction

    // Move the timer's slot by whole multiples of 128 to the latest one that
    // starts at or before t. Every frame that still waits keeps its word and
    // goes out when the new schedule reaches it, so its old slot says nothing.
    function void realign(int p, longint unsigned t);
      longint diff;
      longint laps;
      diff = slot_of(p, t) - next_slot[p];
      laps = diff >= 0 ? diff / 128 : -((-diff + 127) / 128);
      if (laps < 0) begin
        seen_slot[p].delete();
        seen_cycle[p].delete();
        for (int k = 0; k < 2; k++) begin
          tx_slot_last[2 * p + k] = -1;
          tx_slot_at[2 * p + k] = -1;
        end
        if (next_slot[p] + laps * 128 < first_slot[p]) first_slot[p] = next_slot[p] + laps * 128;
      end
      next_slot[p] = next_slot[p] + laps * 128;
      next_event[p] = event_time(p, next_slot[p]);
      realign_count[p]++;
      for (int k = 0; k < 2; k++) begin
        foreach (cand[p][k][i]) begin
          if (frames[cand[p][k][i]].sends == 0) frames[cand[p][k][i]].rescheduled = 1'b1;
        end
      end
      foreach (eval_q[i]) begin
        if (frames[eval_q[i]].port == p) frames[eval_q[i]].rescheduled = 1'b1;
      end
    endfunction

    // Take a new slot width at the event of one slot. That event must lie far
    // enough inside a slot of the new width that the time of day of any cycle
    // near it gives the same restart slot.
    function void restart_at(int p, longint slot, int s);
      restart_slot[p] = slot;
      restart_shift[p] = s;
    endfunction

    // Release the slot under the old width, then start again from the time of day
    function void restart(int p, longint c);
      int s;
      s = restart_shift[p];
      restart_slot[p] = -1;
      port_sync(p, s, longint'(tod_at(c) >> s));
    endfunction

    // Configuration write seen through its issue and response cycles
    function void add_change(int kind, int p, longint lo, longint hi, int old_value, int new_value, int wid);
      chg_write.push_back(wid);
      chg_kind.push_back(kind);
      chg_port.push_back(p);
      chg_lo.push_back(lo);
      chg_hi.push_back(hi);
      chg_old.push_back(old_value);
      chg_new.push_back(new_value);
    endfunction

    function void reg_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb, longint lo, longint hi, int wid);
      bit [31:0] mask;
      bit [31:0] old_value;
      bit [31:0] new_value;
      int p;
      mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      if (addr == 16'h0004) begin
        old_value = 32'(alpha) & 32'h7;
        new_value = (old_value & ~mask) | (data & mask);
        add_change(0, 0, lo, hi, alpha, signed_alpha(new_value[2:0]), wid);
        alpha = signed_alpha(new_value[2:0]);
      end
      else if (addr >= 16'h0100 && addr < 16'h0200 && addr[3:0] == 4'h0) begin
        p = int'(addr[7:4]);
        old_value = port_cfg(p);
        new_value = (old_value & ~mask) | (data & mask);
        if (new_value[0] != enable[p]) add_change(1, p, lo, hi, enable[p], new_value[0], wid);
        if (int'(new_value[19:16]) != credit_limit[p]) add_change(2, p, lo, hi, credit_limit[p], int'(new_value[19:16]), wid);
        enable[p] = new_value[0];
        credit_limit[p] = int'(new_value[19:16]);
        if (new_value[12:8] < 8) cfg_shift[p] = 8;
        else if (new_value[12:8] > 24) cfg_shift[p] = 24;
        else cfg_shift[p] = int'(new_value[12:8]);
      end
      else if (addr >= 16'h1000 && addr < 16'h2000 && addr[1:0] == 2'b00) begin
        p = int'(addr[11:8]);
        gcl[p][addr[7:2]] = (gcl[p][addr[7:2]] & ~mask) | (data & mask);
        gcl_done[p][addr[7:2]] = hi;
        gcl_write_port[wid] = p;
        gcl_write_entry[wid] = int'(addr[7:2]);
      end
    endfunction

    // Response of a write whose change was recorded when it was taken
    int      gcl_write_port[int];
    int      gcl_write_entry[int];

    function void reg_write_done(int wid, longint hi);
      for (int i = 0; i < chg_hi.size(); i++) begin
        if (chg_write[i] == wid && chg_hi[i] == OPEN_END) chg_hi[i] = hi;
      end
      if (gcl_write_port.exists(wid)) begin
        gcl_done[gcl_write_port[wid]][gcl_write_entry[wid]] = hi;
        gcl_write_port.delete(wid);
        gcl_write_entry.delete(wid);
      end
    endfunction

    function int signed_alpha(bit [2:0] value);
      return value[2] ? int'(value) - 8 : int'(value);
    endfunction

    function bit [31:0] port_cfg(int p);
      bit [31:0] value;
      value = '0;
      value[0] = enable[p];
      value[12:8] = 5'(cfg_shift[p]);
      value[19:16] = 4'(credit_limit[p]);
      return value;
    endfunction

    // Values a setting may have in cycle d, as a set of two at most
    function void possible(int kind, int p, longint d, output int v0, output int v1, output bit two);
      int value;
      bit first;
      case (kind)
        0: value = alpha;
        1: value = enable[p];
        default: value = credit_limit[p];
      endcase
      first = 1'b1;
      two = 1'b0;
      v0 = value;
      v1 = value;
      for (int i = 0; i < chg_kind.size(); i++) begin
        if (chg_kind[i] != kind || (kind != 0 && chg_port[i] != p)) continue;
        if (first) begin
          v0 = chg_old[i];
          first = 1'b0;
        end
        if (d > chg_hi[i]) begin
          v0 = chg_new[i];
          two = 1'b0;
        end
        else if (d >= chg_lo[i]) begin
          v1 = chg_new[i];
          two = 1'b1;
        end
      end
      if (!two) v1 = v0;
    endfunction

    // Done completions applied before a decision in cycle d
    function void done_before(int p, longint d, output int port_done, output int all_done);
      port_done = done_cnt[p];
      all_done = done_cnt_all;
      for (int i = done_t.size() - 1; i >= 0; i--) begin
        if (done_t[i] + CPL_TO_DECISION <= d) break;
        all_done--;
        if (done_p[i] == p) port_done--;
      end
    endfunction

    function int limit_of(int free, int k);
      if (k >= 0) return free << k;
      return free >> (-k);
    endfunction

    // Possible (next slot, closed) pairs of a port in cycle d
    longint  sl[$];
    bit      cl[$];

    function void scenarios(int p, longint d);
      longint j;
      sl.delete();
      cl.delete();
      j = next_slot[p];
      while (j - 1 >= first_slot[p] && j > next_slot[p] - 128 && has_due(p, j - 1) && may_hold(p, j - 1, d)) j--;
      for (int n = 0; n < 8; n++) begin
        if (!has_due(p, j) || d < due_of(p, j)) begin
          sl.push_back(j);
          cl.push_back(1'b0);
          return;
        end
        sl.push_back(j);
        cl.push_back(1'b1);
        j++;
      end
    endfunction

    // Slot whose event is due and that may still wait for its release in
    // cycle d. A port with no unsent frames of older slots has room in the
    // selector and is released within RELEASE_WINDOW cycles; otherwise the
    // release is known only once a frame of the slot or a later one is sent.
    function bit may_hold(int p, longint slot, longint d);
      longint t;
      if (d <= due_of(p, slot) + RELEASE_WINDOW) return 1'b1;
      t = released_at(p, slot);
      if (t >= 0 && t <= d) return 1'b0;
      for (int k = 0; k < 2; k++) begin
        foreach (cand[p][k][i]) begin
          cqm_frame g;
          g = frames[cand[p][k][i]];
          if (g.sends == 0 && g.slot_known && g.slot < slot && (g.state == F_ADMITTED || g.state == F_PENDING)) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Outcomes that the specification allows for a frame decided in cycle d
    function int evaluate(cqm_frame f, longint d);
      int mask;
      int en0, en1, a0, a1;
      bit en_two, a_two;
      int port_done, all_done;
      int occ_min, occ_max, used_min, used_max, free_min, free_max;
      bit [37:0] b38;
      bit [37:0] offset;
      longint unsigned span;
      mask = 0;
      possible(1, f.port, d, en0, en1, en_two);
      if (en0 == 0 || en1 == 0) mask |= (1 << OUT_DISABLED);
      if (en0 == 1 || en1 == 1) begin
        if (!tracked[f.port]) begin
          bench_fault($sformatf("frame %0d for port %0d, whose schedule is not followed", f.id, f.port));
          return mask | (1 << OUT_ADMIT);
        end
        scenarios(f.port, d);
        done_before(f.port, d, port_done, all_done);
        occ_min = f.snap_def_port - port_done;
        occ_max = f.snap_def_port + f.snap_may_port - port_done;
        used_min = f.snap_def_all - all_done;
        used_max = f.snap_def_all + f.snap_may_all - all_done;
        free_max = NUM_DESC - used_min;
        free_min = NUM_DESC - used_max;
        possible(0, 0, d, a0, a1, a_two);
        span = longint'(1) << shift[f.port];
        for (int i = 0; i < sl.size(); i++) begin
          b38 = 38'(sl[i] << shift[f.port]);
          offset = f.launch - b38;
          if (offset[37] || (longint'(offset) < span && cl[i])) mask |= (1 << OUT_LATE);
          else if (longint'(offset) >= 64 * span) mask |= (1 << OUT_HORIZON);
          else begin
            f.slot = sl[i] + longint'(longint'(offset) >> shift[f.port]);
            f.slot_known = 1'b1;
            if (occ_min < limit_of(free_max, a0) || occ_min < limit_of(free_max, a1)) mask |= (1 << OUT_ADMIT);
            if (occ_max >= limit_of(free_min, a0) || occ_max >= limit_of(free_min, a1)) mask |= (1 << OUT_THRESHOLD);
          end
        end
      end
      return mask;
    endfunction

    // Next slot of a port and its event, as seen by a decision in cycle d
    function string slot_text(int p, longint d);
      string s;
      if (!tracked[p]) return "schedule not followed";
      scenarios(p, d);
      s = "";
      for (int i = 0; i < sl.size(); i++) begin
        s = {s, $sformatf("%sslot %0d %s, event due in cycle %0d", i > 0 ? "; " : "", sl[i], cl[i] ? "closed" : "open", due_of(p, sl[i]))};
      end
      return s;
    endfunction

    function string mask_text(int mask);
      string s;
      s = "";
      if (mask[OUT_ADMIT]) s = {s, " admit"};
      if (mask[OUT_THRESHOLD]) s = {s, " threshold"};
      if (mask[OUT_LATE]) s = {s, " late"};
      if (mask[OUT_HORIZON]) s = {s, " horizon"};
      if (mask[OUT_DISABLED]) s = {s, " disabled"};
      return s;
    endfunction

    function string frame_text(cqm_frame f);
      return $sformatf("frame %0d (port %0d %s handle 0x%05h launch 0x%010h, transferred cycle %0d)",
                       f.id, f.port, f.pre ? "preemptable" : "express", f.handle, f.launch, f.t_in);
    endfunction

    // Enqueue transferred at the edge that ends cycle c
    function void enqueue(longint c, bit [79:0] desc);
      cqm_frame f;
      f = new();
      f.id = frames.size();
      f.t_in = c;
      f.lo = (c + DECIDE_AFTER_TRANSFER > last_lo + 1) ? c + DECIDE_AFTER_TRANSFER : last_lo + 1;
      last_lo = f.lo;
      f.strict = strict_mode;
      f.port = desc[79:76];
      f.pre = desc[75];
      f.tc = desc[74:72];
      f.len = desc[71:58];
      f.handle = desc[57:38];
      f.launch = desc[37:0];
      f.state = F_PENDING;
      f.index = -1;
      f.sends = 0;
      f.tx_cycle = -1;
      f.counted = 0;
      f.evaluated = 1'b0;
      f.slot_known = 1'b0;
      if (by_handle.exists(int'(f.handle))) begin
        bench_fault($sformatf("handle 0x%05h used twice", f.handle));
      end
      by_handle[int'(f.handle)] = f.id;
      frames.push_back(f);
      eval_q.push_back(f.id);
      unresolved_q.push_back(f.id);
      enq_count++;
      if (core_in_reset) begin
        f.reset_lost = 1'b1;
      end
    endfunction

    // Evaluate every frame whose earliest decision cycle has come
    function void decide(longint c);
      while (eval_q.size() > 0 && frames[eval_q[0]].lo <= c) begin
        cqm_frame f;
        f = frames[eval_q.pop_front()];
        if (f.reset_lost) continue;
        f.snap_def_port = adm_def[f.port];
        f.snap_may_port = adm_may[f.port];
        f.snap_def_all = adm_def_all;
        f.snap_may_all = adm_may_all;
        f.mask = evaluate(f, f.lo);
        f.evaluated = 1'b1;
        if (f.mask == (1 << OUT_ADMIT)) begin
          f.counted = 2;
          adm_def[f.port]++;
          adm_def_all++;
        end
        else if (f.mask[OUT_ADMIT]) begin
          f.counted = 1;
          adm_may[f.port]++;
          adm_may_all++;
        end
        if (f.mask[OUT_ADMIT]) add_candidate(f);
      end
    endfunction

    function void add_candidate(cqm_frame f);
      int k;
      int pos;
      k = f.pre ? 1 : 0;
      pos = cand[f.port][k].size();
      while (pos > 0 && cand[f.port][k][pos - 1] > f.id) pos--;
      cand[f.port][k].insert(pos, f.id);
      f.in_list = 1'b1;
    endfunction

    // Close every strict decision whose refusal would have shown by now
    function void settle(longint c);
      while (unresolved_q.size() > 0) begin
        cqm_frame f;
        f = frames[unresolved_q[0]];
        if (f.state != F_PENDING) begin
          void'(unresolved_q.pop_front());
          continue;
        end
        if (f.reset_lost) begin
          void'(unresolved_q.pop_front());
          continue;
        end
        if (!f.strict || !f.evaluated || f.lo + 1 >= c) break;
        void'(unresolved_q.pop_front());
        resolve_admit(f, c, 1'b1);
      end
    endfunction

    // A frame turned out to be admitted
    function void resolve_admit(cqm_frame f, longint c, bit strict_check);
      bit ok;
      ok = f.mask[OUT_ADMIT];
      if (!ok && !strict_check) begin
        for (longint d = f.lo + 1; d <= c && d <= f.lo + 256; d++) begin
          if (evaluate(f, d) & (1 << OUT_ADMIT)) begin
            ok = 1'b1;
            break;
          end
        end
      end
      if (!ok) begin
        mismatch($sformatf("%s expected refused as%s in cycle %0d (decision in cycle %0d), no refusal seen",
                           frame_text(f), mask_text(f.mask), f.lo + 1, f.lo));
      end
      f.state = F_ADMITTED;
      if (f.counted == 1) begin
        adm_may[f.port]--;
        adm_may_all--;
      end
      if (f.counted != 2) begin
        adm_def[f.port]++;
        adm_def_all++;
      end
      f.counted = 2;
      if (!f.in_list) add_candidate(f);
    endfunction

    function void resolve_refuse(cqm_frame f, int outcome);
      f.state = F_REFUSED;
      if (f.counted == 1) begin
        adm_may[f.port]--;
        adm_may_all--;
      end
      else if (f.counted == 2) begin
        adm_def[f.port]--;
        adm_def_all--;
      end
      f.counted = 0;
      case (outcome)
        OUT_THRESHOLD: refuse_count[0]++;
        OUT_LATE: refuse_count[1]++;
        OUT_HORIZON: refuse_count[2]++;
        default: refuse_count[3]++;
      endcase
    endfunction

    // Buffer returned on free_* in cycle c
    function void free_out(longint c, bit [31:0] data);
      int id;
      int outcome;
      cqm_frame f;
      int mask;
      free_count_seen++;
      if (data[24:20] != 0) mismatch($sformatf("free_data reserved bits 0x%0h, expected 0", data[24:20]));
      if (!by_handle.exists(int'(data[19:0]))) begin
        mismatch($sformatf("free_data 0x%08h returns handle 0x%05h, which no frame carries", data, data[19:0]));
        return;
      end
      f = frames[by_handle[int'(data[19:0])]];
      case (data[31:29])
        3'd0: outcome = OUT_THRESHOLD;
        3'd1: outcome = OUT_LATE;
        3'd2: outcome = OUT_HORIZON;
        3'd3: outcome = OUT_DISABLED;
        default: outcome = -1;
      endcase
      if (data[28:25] != f.port) mismatch($sformatf("free_data port %0d for %s", data[28:25], frame_text(f)));
      if (f.reset_lost) begin
        if (f.state == F_PENDING) f.state = F_REFUSED;
        return;
      end
      if (f.state != F_PENDING) begin
        mismatch($sformatf("free_data 0x%08h for %s, which is already %s", data, frame_text(f),
                           f.state == F_REFUSED ? "refused" : (f.state == F_ADMITTED ? "admitted" : "discarded")));
        return;
      end
      if (outcome < 0) begin
        mismatch($sformatf("free_data reason %0d is reserved, for %s", data[31:29], frame_text(f)));
        outcome = OUT_THRESHOLD;
      end

      // Earlier frames were admitted, because refusals leave in order
      while (unresolved_q.size() > 0 && unresolved_q[0] != f.id) begin
        cqm_frame g;
        g = frames[unresolved_q.pop_front()];
        if (g.state == F_PENDING && !g.reset_lost) resolve_admit(g, c, g.strict);
      end
      if (unresolved_q.size() > 0) void'(unresolved_q.pop_front());
      if (!f.evaluated) begin
        mismatch($sformatf("%s refused in cycle %0d, before its decision cycle %0d could have passed", frame_text(f), c, f.lo));
        resolve_refuse(f, outcome);
        return;
      end
      if (f.strict && c != f.lo + 1) begin
        mismatch($sformatf("%s refused as%s in cycle %0d, expected its outcome in cycle %0d",
                           frame_text(f), mask_text(1 << outcome), c, f.lo + 1));
      end
      if (c - 1 == f.lo) mask = f.mask;
      else mask = evaluate(f, c - 1);
      if (c - 1 < f.lo) mismatch($sformatf("%s refused in cycle %0d, earlier than decision cycle %0d allows", frame_text(f), c, f.lo));
      if (!mask[outcome]) begin
        mismatch($sformatf("%s refused as%s in cycle %0d, expected%s for a decision in cycle %0d (%s)",
                           frame_text(f), mask_text(1 << outcome), c, mask_text(mask), c - 1, slot_text(f.port, c - 1)));
      end
      if (f.must_refuse && outcome == OUT_THRESHOLD) begin
        mismatch($sformatf("%s was passed by a later frame and refused as threshold", frame_text(f)));
      end
      resolve_refuse(f, outcome);
    endfunction

    // Latest slot whose event was due before cycle c
    function longint due_before(int p, longint c);
      longint j;
      j = next_slot[p] - 1;
      while (j >= first_slot[p] && (!has_due(p, j) || due_of(p, j) >= c)) j--;
      return j;
    endfunction

    // Latest slot of a port seen on the transmit side, in either class
    function longint released_slot(int p);
      return tx_slot_last[2 * p] > tx_slot_last[2 * p + 1] ? tx_slot_last[2 * p] : tx_slot_last[2 * p + 1];
    endfunction

    // Gate state of a port in cycle c. A release waits for room in the
    // selector, so the entry in effect is any from the latest slot seen on
    // the transmit side to the latest slot whose event was due.
    function bit gate_allows(int p, bit pre, longint c, longint slot);
      longint lo;
      longint hi;
      bit [31:0] e;
      bit ok;
      if (c < gate_quiet_until[p]) return 1'b1;
      hi = due_before(p, c);
      lo = released_slot(p);
      if (slot > lo) lo = slot;
      if (hi < first_slot[p] || lo > hi) return 1'b1;
      ok = 1'b0;
      for (longint j = lo; j <= hi; j++) begin
        if (!slot_entry.exists(key(p, j))) return 1'b1;
        e = slot_entry[key(p, j)];
        ok = ok | (pre ? (e[30] && !e[29]) : e[31]);
      end
      return ok;
    endfunction

    // Express gate open from the release of a slot through cycle c
    function bit express_open_since(int p, longint slot, longint c);
      longint hi;
      bit [31:0] e;
      hi = due_before(p, c);
      for (longint j = slot; j <= hi; j++) begin
        if (!slot_entry.exists(key(p, j))) return 1'b0;
        e = slot_entry[key(p, j)];
        if (!e[31]) return 1'b0;
      end
      return hi >= slot;
    endfunction

    // First cycle in which a slot of a port is known to be released
    function longint released_at(int p, longint slot);
      for (int i = 0; i < seen_slot[p].size(); i++) begin
        if (seen_slot[p][i] >= slot) return seen_cycle[p][i];
      end
      return -1;
    endfunction

    // Transmit descriptor in cycle c
    function void transmit(longint c, bit [71:0] desc);
      int p;
      bit pre;
      int index;
      bit resume;
      cqm_frame f;
      p = int'(desc[71:68]);
      pre = desc[67];
      index = int'(desc[29:20]);
      resume = desc[19];
      tx_count++;
      tx_per_port[p]++;

      // Generation
      if (!gen_known) begin
        gen_known = 1'b1;
      end
      if (desc[18] != gen) mismatch($sformatf("tx_desc 0x%018h carries generation %0d, expected %0d", desc, desc[18], gen));

      if (core_in_reset) begin
        if (c - reset_start > RESET_ENTRY_CYCLES) mismatch($sformatf("tx_valid high in cycle %0d during the core reset", c));
        return;
      end

      if (!by_handle.exists(int'(desc[49:30]))) begin
        mismatch($sformatf("tx_desc 0x%018h carries handle 0x%05h, which no frame carries", desc, desc[49:30]));
        return;
      end
      f = frames[by_handle[int'(desc[49:30])]];

      // Check the fields. A resumed grant carries the bytes sent in place of
      // the launch time, and the frame's whole length.
      if (desc[71:68] != f.port || desc[67] != f.pre || desc[66:64] != f.tc || desc[63:50] != f.len ||
          (!resume && desc[17:0] != f.launch[17:0])) begin
        mismatch($sformatf("tx_desc 0x%018h does not carry the fields of %s (tc %0d length %0d)", desc, frame_text(f), f.tc, f.len));
      end
      if (resume && desc[17:0] != {4'b0, 14'(resume_bytes[p])}) begin
        mismatch($sformatf("resumed tx_desc 0x%018h of %s carries 0x%05h in bits 17:0, expected %0d bytes sent in 13:0 and 0 in 17:14",
                           desc, frame_text(f), desc[17:0], resume_bytes[p]));
      end

      if (f.reset_lost || f.state == F_DISCARDED) begin
        mismatch($sformatf("tx_desc 0x%018h sends %s, which a core reset discarded", desc, frame_text(f)));
        return;
      end

      // Resumed send
      if (resume) begin
        if (!pre) mismatch($sformatf("tx_desc 0x%018h has resume set on an express descriptor", desc));
        if (!resume_pending[p] || resume_index[p] != index) begin
          mismatch($sformatf("tx_desc 0x%018h resumes index %0d of port %0d, which was not preempted", desc, index, p));
        end
        else if (flight_frame[index] != f.id) begin
          mismatch($sformatf("tx_desc 0x%018h resumes index %0d, which belongs to another frame", desc, index));
        end
        resume_pending[p] = 1'b0;
        check_grant_rules(f, c);
        return;
      end
      if (pre && resume_pending[p] && c > resume_since[p] + RESUME_APPLY) begin
        mismatch($sformatf("port %0d granted preemptable %s while index %0d waits for its resume", p, frame_text(f), resume_index[p]));
      end

      if (f.sends > 0) begin
        mismatch($sformatf("%s sent again in cycle %0d (first in cycle %0d)", frame_text(f), c, f.tx_cycle));
        return;
      end
      if (f.state == F_REFUSED) begin
        mismatch($sformatf("%s sent in cycle %0d after it was refused", frame_text(f), c));
        return;
      end

      // A frame that a later frame of its list passed can only have been refused
      if (f.must_refuse) begin
        mismatch($sformatf("%s sent in cycle %0d after a frame behind it in list order", frame_text(f), c));
      end
      if (f.state == F_PENDING) begin
        remove_unresolved(f.id);
        resolve_admit(f, c, f.strict);
      end
      f.sends++;
      f.tx_cycle = c;
      f.index = index;

      // Index
      if (flight_frame[index] >= 0) begin
        mismatch($sformatf("%s granted with index %0d, still in flight for frame %0d", frame_text(f), index, flight_frame[index]));
      end
      flight_frame[index] = f.id;
      flight_gen[index] = gen;

      // A frame linked under a slot width that has since changed goes out when
      // the new schedule reaches its word, so its old slot says nothing
      if (f.rescheduled) begin
        check_order(f);
        check_grant_rules(f, c);
        if (!pre) last_exp_grant[p] = c;
        return;
      end

      // Slot and event
      if (!f.slot_known) mismatch($sformatf("%s sent, but no slot was open for it", frame_text(f)));
      else if (!has_due(p, f.slot)) begin
        mismatch($sformatf("%s sent in cycle %0d before the event of its slot %0d (event time %0d, time of day %0d)",
                           frame_text(f), c, f.slot, next_event[p], tod_at(c)));
      end
      else if (c <= due_of(p, f.slot)) begin
        mismatch($sformatf("%s sent in cycle %0d, not after its event in cycle %0d", frame_text(f), c, due_of(p, f.slot)));
      end

      // Latest slot of each list seen on the transmit side, which proves its release
      if (f.slot_known && f.slot > tx_slot_last[2 * p + int'(pre)]) begin
        tx_slot_last[2 * p + int'(pre)] = f.slot;
        tx_slot_at[2 * p + int'(pre)] = c;
      end
      if (f.slot_known && (seen_slot[p].size() == 0 || f.slot > seen_slot[p][seen_slot[p].size() - 1])) begin
        seen_slot[p].push_back(f.slot);
        seen_cycle[p].push_back(c);
        if (seen_slot[p].size() > 64) begin
          void'(seen_slot[p].pop_front());
          void'(seen_cycle[p].pop_front());
        end
      end

      check_order(f);
      check_grant_rules(f, c);
      if (!pre) last_exp_grant[p] = c;
    endfunction

    function void remove_unresolved(int id);
      for (int i = 0; i < unresolved_q.size(); i++) begin
        if (unresolved_q[i] == id) begin
          unresolved_q.delete(i);
          return;
        end
      end
    endfunction

    // Gate, hold and express-first rules of one grant
    function void check_grant_rules(cqm_frame f, longint c);
      int p;
      bit held;
      p = f.port;
      if (!gate_allows(p, f.pre, c, f.slot)) begin
        mismatch($sformatf("%s granted in cycle %0d while its %s gate is closed", frame_text(f), c, f.pre ? "preemptable" : "express"));
      end
      if (f.pre) begin
        held = (hold_hist.size() >= 3) && hold_hist[hold_hist.size() - 3][p];
        if (held) mismatch($sformatf("%s granted in cycle %0d while hold_req[%0d] is high", frame_text(f), c, p));
        check_express_first(p, c);
      end
    endfunction

    function void check_express_first(int p, longint c);
      for (int i = 0; i < cand[p][0].size(); i++) begin
        cqm_frame g;
        longint t;
        g = frames[cand[p][0][i]];
        if (g.state != F_ADMITTED || g.sends > 0 || !g.slot_known || !has_due(p, g.slot)) continue;
        t = released_at(p, g.slot);
        if (t < 0 || t + EXPRESS_WAIT > c) continue;
        if (last_exp_grant[p] + EXPRESS_WAIT > c) continue;
        if (c - EXPRESS_WAIT < gate_quiet_until[p]) continue;
        if (!express_open_since(p, g.slot, c)) continue;
        mismatch($sformatf("port %0d granted a preemptable descriptor in cycle %0d while %s, released by cycle %0d, waits",
                           p, c, frame_text(g), t));
        return;
      end
    endfunction

    // List order within a port and class
    function void check_order(cqm_frame f);
      int k;
      int q[$];
      k = f.pre ? 1 : 0;
      q = cand[f.port][k];
      if (f.rescheduled) q.delete();
      for (int i = 0; i < q.size(); i++) begin
        cqm_frame g;
        g = frames[q[i]];
        if (g.id == f.id || g.rescheduled) continue;
        if (g.sends > 0 || g.state == F_REFUSED || g.state == F_DISCARDED) continue;
        if (!g.slot_known || g.slot > f.slot || (g.slot == f.slot && g.id > f.id)) continue;
        if (g.state == F_ADMITTED) begin
          mismatch($sformatf("%s sent ahead of %s, which comes first in list order", frame_text(f), frame_text(g)));
        end
        else begin
          g.must_refuse = 1'b1;
        end
      end

      // Drop finished frames from the front
      while (cand[f.port][k].size() > 0) begin
        cqm_frame g;
        g = frames[cand[f.port][k][0]];
        if (g.sends > 0 || g.state == F_REFUSED || g.state == F_DISCARDED) void'(cand[f.port][k].pop_front());
        else break;
      end
    endfunction

    // Completion transferred at the edge that ends cycle c
    function void completion(longint c, bit [31:0] data);
      int p;
      int kind;
      int index;
      bit g;
      bit valid;
      p = int'(data[31:28]);
      kind = int'(data[27:26]);
      index = int'(data[9:0]);
      g = data[11];
      valid = (flight_frame[index] >= 0) && (flight_gen[index] == g) && (g == gen);
      case (kind)
        0: begin
          if (!valid) cpl_drops++;
          else begin
            frames[flight_frame[index]].done = 1'b1;
            flight_frame[index] = -1;
            done_t.push_back(c);
            done_p.push_back(p);
            done_cnt[p]++;
            done_cnt_all++;
            if (resume_pending[p] && resume_index[p] == index) resume_pending[p] = 1'b0;
          end
        end
        1: begin
          if (!valid) cpl_drops++;
          else begin
            resume_pending[p] = 1'b1;
            resume_index[p] = index;
            resume_bytes[p] = int'(data[25:12]);
            resume_since[p] = c;
          end
        end
        2: cpl_resumed++;
        default: cpl_drops++;
      endcase
    endfunction

    // Credit counters, one update per cycle. The grant shown in cycle c was
    // decided in cycle c-1, which counted the return at the pin in cycle c-2.
    bit [15:0] ret_hist[$];

    // An express grant needs the count below the limit, and a new
    // preemptable grant needs it two below, because the last credit is kept
    // for express. A resume needs no credit and takes none.
    int      last_grant_count[16];

    function void credit_cycle(longint c, bit grant, bit [71:0] desc, bit [15:0] bits);
      bit [15:0] r;
      int lim0, lim1;
      int lim;
      int need;
      int grant_port;
      bit takes;
      bit lim_two;
      string kind;
      string note;
      r = (ret_hist.size() >= 2) ? ret_hist[ret_hist.size() - 2] : 16'h0;
      grant_port = int'(desc[71:68]);
      takes = !desc[19];
      for (int p = 0; p < 16; p++) begin
        if (grant && grant_port == p) begin
          last_grant_count[p] = outstanding[p];
          possible(2, p, c - 1, lim0, lim1, lim_two);
          lim = lim0 > lim1 ? lim0 : lim1;
          need = desc[67] ? 2 : 1;
          kind = "express";
          note = "";
          if (desc[67]) begin
            kind = desc[19] ? "resumed" : "preemptable";
            note = ", the last credit kept for express";
          end
          if (takes && outstanding[p] + need > lim && !(core_in_reset && c - reset_start < RESET_ENTRY_CYCLES)) begin
            mismatch($sformatf("port %0d granted %s index %0d in cycle %0d with %0d descriptors outstanding, credit limit %0d%s",
                               p, kind, desc[29:20], c, outstanding[p], lim, note));
          end
          if (takes) outstanding[p] = outstanding[p] + 1 - int'(r[p]);
          else if (r[p] && outstanding[p] > 0) outstanding[p]--;
        end
        else if (r[p] && outstanding[p] > 0) begin
          outstanding[p]--;
        end
      end
      ret_hist.push_back(bits);
      if (ret_hist.size() > 4) void'(ret_hist.pop_front());
    endfunction

    function void hold(longint c, bit [15:0] bits);
      hold_hist.push_back(bits);
      if (hold_hist.size() > 16) void'(hold_hist.pop_front());
    endfunction

    // Core reset, seen once per cycle in which rst_n is low
    function void core_reset(longint c, bit both);
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_start = c;
        for (int i = 0; i < frames.size(); i++) begin
          if (frames[i].state == F_PENDING) frames[i].reset_lost = 1'b1;
          else if (frames[i].state == F_ADMITTED && frames[i].sends == 0) frames[i].state = F_DISCARDED;
          else if (frames[i].sends > 0) frames[i].done = 1'b1;
        end
        eval_q.delete();
        unresolved_q.delete();
        core_reset_state();
      end
      if (both) begin
        gen = 1'b0;
        for (int p = 0; p < 16; p++) outstanding[p] = 0;
        ret_hist.delete();
      end
    endfunction

    function void core_reset_release(longint c);
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        reset_end = c;
        gen = ~gen;
        last_lo = c;
      end
    endfunction

    // Work left before the run can end
    function int open_work();
      int n;
      n = eval_q.size() + unresolved_q.size();
      foreach (frames[i]) begin
        if (frames[i].state == F_ADMITTED && (frames[i].sends == 0 || !frames[i].done)) n++;
      end
      return n;
    endfunction

    // Every admitted frame was sent and completed, every refusal returned once
    function void final_check();
      foreach (unresolved_q[i]) begin
        cqm_frame f;
        f = frames[unresolved_q[i]];
        if (f.state == F_PENDING && !f.reset_lost) resolve_admit(f, now, f.strict);
      end
      unresolved_q.delete();
      foreach (frames[i]) begin
        cqm_frame f;
        f = frames[i];
        if (f.reset_lost || f.state == F_DISCARDED || f.state == F_REFUSED) continue;
        if (f.must_refuse) mismatch($sformatf("%s was passed in list order and was neither sent nor refused", frame_text(f)));
        else if (f.sends == 0) mismatch($sformatf("%s admitted and never sent", frame_text(f)));
        else if (!f.done) mismatch($sformatf("%s sent in cycle %0d and never completed", frame_text(f), f.tx_cycle));
      end
    endfunction

  endclass

endpackage
