// Gate engine

module cqm_gate
  import cqm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               rst_next_n,
  input  logic                               scan_en,

  // Time of day from the pin
  input  logic [63:0]                        tod_ns,

  // Configuration
  input  logic [NUM_PORTS-1:0][SHIFT_W-1:0]  cfg_shift,
  input  logic                               cfg_changed,

  // Admission
  output logic [NUM_PORTS-1:0][SHIFT_W-1:0]  s_eff,
  output logic [NUM_PORTS-1:0][LAUNCH_W-1:0] slot_start,
  output logic [NUM_PORTS-1:0]               slot_closed,
  output logic                               gate_ready,

  // List update
  output logic [NUM_PORTS-1:0][SLOT_W:0]     n_slot7,
  output logic [NUM_PORTS-1:0]               stage_req,
  output logic [NUM_PORTS-1:0]               rel_go,
  input  logic [NUM_PORTS-1:0]               stage_valid,
  input  logic [NUM_PORTS-1:0]               drain_busy,

  // Transmit selector
  input  logic [NUM_PORTS-1:0]               rel_ready,
  output logic [NUM_PORTS-1:0]               gate_exp_open,
  output logic [NUM_PORTS-1:0]               gate_pre_open,
  output logic [NUM_PORTS-1:0]               gate_hold,

  // Register file
  output logic [NUM_PORTS-1:0][SLOT_W-1:0]   n_slot,
  input  logic                               gcl_req,
  input  logic                               gcl_we,
  input  logic [PORT_W-1:0]                  gcl_port,
  input  logic [SLOT_W-1:0]                  gcl_entry,
  input  logic [31:0]                        gcl_wdata,
  input  logic [3:0]                         gcl_wstrb,
  output logic                               gcl_ack,
  output logic [31:0]                        gcl_rdata,

  // Gate control list banks
  output logic [1:0]                         gcl_mreq,
  output logic [1:0]                         gcl_mwe,
  output logic [1:0][7:0]                    gcl_maddr,
  output logic [1:0][63:0]                   gcl_mwdata,
  input  logic [1:0][63:0]                   gcl_mrdata,

  // Clock of the gate control list wrappers
  output logic                               bank_clk,
  input  logic [1:0]                         gcl_busy
);

  logic unit_clk;

  // Slot starts are aligned to at least 2^SHIFT_MIN, so their low bits are not stored
  localparam int START_W = 64 - SHIFT_MIN;

  typedef enum logic [2:0] {
    ST_INIT,
    ST_ADVANCE,
    ST_FETCH,
    ST_ARMED,
    ST_RESYNC
  } state_t;

  // Releases that a port's timer may run ahead of its releases
  localparam int OWED_W   = 7;
  localparam int OWED_MAX = (1 << OWED_W) - 1;

  typedef enum logic [2:0] {
    AX_IDLE,
    AX_WAIT1,
    AX_WAIT2,
    AX_DATA,
    AX_ACK
  } axi_state_t;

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

  // Add one, with the carries from a prefix OR of the zero bits below
  function automatic logic [63:0] increment(input logic [63:0] value);
    logic [63:0] zero_below;
    zero_below = ~value << 1;
    for (int span = 1; span < 64; span = span * 2) begin
      zero_below = zero_below | (zero_below << span);
    end
    increment = value ^ ~zero_below;
  endfunction

  // Compare a >= b through a tree of greater and equal pairs
  function automatic logic at_least(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = a & ~b;
    equal   = ~(a ^ b);
    for (int width = 64; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        greater[i] = greater[2*i+1] | (equal[2*i+1] & greater[2*i]);
        equal[i]   = equal[2*i+1] & equal[2*i];
      end
    end
    at_least = greater[0] | equal[0];
  endfunction

  function automatic logic [PORT_W-1:0] encode(input logic [NUM_PORTS-1:0] onehot);
    encode = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (onehot[p]) begin
        encode = encode | PORT_W'(p);
      end
    end
  endfunction

  function automatic logic [SHIFT_W-1:0] clamp_shift(input logic [SHIFT_W-1:0] shift);
    if (shift < SHIFT_W'(SHIFT_MIN)) begin
      clamp_shift = SHIFT_W'(SHIFT_MIN);
    end
    else if (shift > SHIFT_W'(SHIFT_MAX)) begin
      clamp_shift = SHIFT_W'(SHIFT_MAX);
    end
    else begin
      clamp_shift = shift;
    end
  endfunction

  // Time of day pipeline. The compare value is the sampled time plus three,
  // and the compare itself is registered, so a due seen in cycle c compares
  // the pin value of cycle c-3. tod_ns advances at least 3 ns in three cycles
  // of 1.0667 ns, so a due event is never early at the pin in normal
  // operation, and is late by at most two cycles.
  logic [63:0] tod_in;
  logic [63:0] tod_cmp;

  always_ff @(posedge clk) begin
    tod_in  <= tod_ns;
    tod_cmp <= tod_in + 64'd3;
  end

  // Flag a backward step, seen when tod_cmp already holds the new time
  logic tod_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tod_back <= 1'b0;
    end
    else begin
      tod_back <= !at_least(tod_in + 64'd3, tod_cmp);
    end
  end

  // Port state. The timer (state, event) follows the gate control list in
  // time and applies each event's gates when it is due. The release pointer
  // (start_hi, slot7) names the next slot to be released and trails the timer
  // by the owed slots while the selector has no room for them, so the timer's
  // slot is slot7 + owed and starts at start_hi + owed * 2^S.
  state_t [NUM_PORTS-1:0]                state;
  logic [NUM_PORTS-1:0][START_W-1:0]     start_hi;
  logic [NUM_PORTS-1:0][63:0]            event_time;
  logic [NUM_PORTS-1:0][SLOT_W:0]        slot7;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]      timer_slot;
  logic [NUM_PORTS-1:0][OWED_W:0]        timer_lead;
  logic [NUM_PORTS-1:0][OWED_W-1:0]      owed;
  logic [NUM_PORTS-1:0]                  owed_any;
  logic [NUM_PORTS-1:0]                  ev_go;
  logic [NUM_PORTS-1:0]                  rel_direct;
  logic [NUM_PORTS-1:0]                  radv_here;
  logic [NUM_PORTS-1:0][SHIFT_W-1:0]     shift;
  logic [NUM_PORTS-1:0]                  shift_changed;
  logic [NUM_PORTS-1:0]                  pend_exp;
  logic [NUM_PORTS-1:0]                  pend_pre;
  logic [NUM_PORTS-1:0]                  pend_hold;
  logic [NUM_PORTS-1:0]                  init_need;
  logic [NUM_PORTS-1:0]                  gcl_need;
  logic [NUM_PORTS-1:0]                  due_q;
  logic [NUM_PORTS-1:0]                  due;
  logic [NUM_PORTS-1:0]                  due_seen;
  logic [NUM_PORTS-1:0]                  ev_take;
  logic [NUM_PORTS-1:0]                  resync;
  logic [NUM_PORTS-1:0]                  resync_ahead;

  // Drive the other units
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      resync[p]      = state[p] == ST_RESYNC;
      s_eff[p]       = shift[p];
      slot_start[p]  = {start_hi[p][LAUNCH_W-SHIFT_MIN-1:0], SHIFT_MIN'(0)};
      slot_closed[p] = state[p] == ST_INIT || state[p] == ST_ADVANCE || due[p]
                    || owed_any[p] || radv_here[p] || resync[p];
      n_slot7[p]     = slot7[p];
      n_slot[p]      = slot7[p][SLOT_W-1:0];
      stage_req[p]   = state[p] != ST_INIT && !stage_valid[p];
    end
  end

  // Detect a change of slot width
  always_ff @(posedge unit_clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      shift_changed[p] <= clamp_shift(cfg_shift[p]) != shift[p];
    end
  end

  // Initialise one port a cycle from the time of day
  logic [NUM_PORTS-1:0] init_grant;
  logic                 init1_valid;
  logic [PORT_W-1:0]    init1_port;
  logic                 init2_valid;
  logic [PORT_W-1:0]    init2_port;
  logic [SHIFT_W-1:0]   init2_shift;
  logic                 init3_valid;
  logic [PORT_W-1:0]    init3_port;
  logic [SHIFT_W-1:0]   init3_shift;
  logic [START_W-1:0]   init3_start;
  logic [SLOT_W:0]      init3_slot7;
  logic [SLOT_W:0]      init_slot_bits;

  // A realigning port keeps its width, slot number, epoch and owed count, so B
  // moves by a signed multiple of 128 slots
  logic                 init1_resync;
  logic                 init1_ahead;
  logic                 init2_resync;
  logic [SLOT_W:0]      init2_timer7;
  logic [OWED_W+1:0]    init2_lead;
  logic                 init3_resync;
  logic [OWED_W+1:0]    init3_move;
  logic [SLOT_W:0]      init_back;
  logic [START_W-1:0]   init_start_new;

  assign init_grant     = init_need & ~above_lowest(init_need);
  assign init_slot_bits = (SLOT_W+1)'(tod_cmp >> init2_shift);
  assign init_back      = init_slot_bits - init2_timer7;
  assign init_start_new = init3_start + (START_W'($signed(init3_move)) << (init3_shift - SHIFT_W'(SHIFT_MIN)));

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      init1_valid <= 1'b0;
      init2_valid <= 1'b0;
      init3_valid <= 1'b0;
    end
    else begin
      init1_valid <= init_need != '0;
      init2_valid <= init1_valid;
      init3_valid <= init2_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    init1_port   <= encode(init_grant);
    init1_resync <= (init_grant & resync) != '0;
    init1_ahead  <= (init_grant & resync_ahead) != '0;
    init2_port   <= init1_port;
    init2_resync <= init1_resync;
    if (init1_resync) begin
      init2_shift <= shift[init1_port];
    end
    else begin
      init2_shift <= clamp_shift(cfg_shift[init1_port]);
    end
    init2_timer7 <= slot7[init1_port] + (SLOT_W+1)'(owed[init1_port]) - (SLOT_W+1)'(init1_ahead);
    init2_lead   <= (OWED_W+2)'(init1_ahead) - (OWED_W+2)'(owed[init1_port]);
    init3_port   <= init2_port;
    init3_shift  <= init2_shift;
    init3_resync <= init2_resync;
    for (int i = 0; i < START_W; i++) begin
      init3_start[i] <= tod_cmp[i + SHIFT_MIN] && i + SHIFT_MIN >= int'(init2_shift);
    end
    init3_slot7 <= init_slot_bits;

    // Put the timer's slot on the latest start at or before the time of day,
    // or before the next slot after it when an event wrapped the owed count
    if (init2_resync) begin
      init3_move <= init2_lead - (OWED_W+2)'(init_back);
    end
    else begin
      init3_move <= '0;
    end
  end

  // Move the released port's slot start on by 2^S in the next cycle
  logic                 adv_valid;
  logic                 adv_direct;
  logic [PORT_W-1:0]    adv_port;
  logic [START_W-1:0]   adv_start;
  logic [START_W-1:0]   adv_low;
  logic [START_W-1:0]   rel_start;
  logic [SHIFT_W-1:0]   rel_shift;
  logic                 rel_reinit;
  logic                 rel_is_direct;

  // The carry out of the slot start is dropped, the time of day never wraps
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          adv_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // A direct release re-initialises the port after a change of slot width
  always_comb begin
    rel_start     = '0;
    rel_shift     = '0;
    rel_reinit    = 1'b0;
    rel_is_direct = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      rel_start     = rel_start | ({START_W{rel_go[p]}} & start_hi[p]);
      rel_shift     = rel_shift | ({SHIFT_W{rel_go[p]}} & shift[p]);
      rel_reinit    = rel_reinit | (rel_go[p] && rel_direct[p] && shift_changed[p]);
      rel_is_direct = rel_is_direct | (rel_go[p] && rel_direct[p]);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      adv_valid <= 1'b0;
    end
    else begin
      adv_valid <= rel_go != '0 && !rel_reinit;
    end
  end

  // Fill the bits below the slot width with ones so that adding one carries into bit S
  always_ff @(posedge unit_clk) begin
    if (rel_go != '0) begin
      adv_port   <= encode(rel_go);
      adv_start  <= rel_start;
      adv_direct <= rel_is_direct;
      for (int i = 0; i < START_W; i++) begin
        adv_low[i] <= i + SHIFT_MIN < int'(rel_shift);
      end
    end
  end

  assign adv_sum = increment(64'(adv_start | adv_low));

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      radv_here[p] = adv_valid && adv_port == PORT_W'(p);
      owed_any[p]  = owed[p] != '0;
    end
  end

  // The timer's slot, and its lead over the release pointer in slots. An
  // owed release moves owed at once and start_hi a cycle later, so the lead
  // counts that release until start_hi has moved.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      timer_slot[p] = slot7[p][SLOT_W-1:0] + SLOT_W'(owed[p]);
      timer_lead[p] = (OWED_W+1)'(owed[p]) + (OWED_W+1)'(radv_here[p] && !adv_direct);
    end
  end

  // Register file access sequence
  axi_state_t               axi_state;
  logic                     axi_bank;
  logic [1:0]               axi_block;
  logic [1:0]               axi_read;
  logic [1:0]               axi_write;
  logic [31:0]              axi_old;
  logic [31:0]              axi_new;
  logic [63:0]              axi_word;

  assign axi_bank = gcl_port[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      axi_read[b]  = axi_state == AX_IDLE && gcl_req && axi_bank == b[0];
      axi_write[b] = axi_state == AX_DATA && gcl_we && axi_bank == b[0];
      axi_block[b] = axi_read[b]
                  || ((axi_state == AX_WAIT1 || axi_state == AX_WAIT2 || axi_state == AX_DATA)
                      && axi_bank == b[0]);
    end
  end

  // Merge the write into the word read back
  always_comb begin
    axi_word = gcl_mrdata[axi_bank];
    if (gcl_entry[0]) begin
      axi_old = axi_word[63:32];
    end
    else begin
      axi_old = axi_word[31:0];
    end
    for (int i = 0; i < 4; i++) begin
      if (gcl_wstrb[i]) begin
        axi_new[8*i +: 8] = gcl_wdata[8*i +: 8];
      end
      else begin
        axi_new[8*i +: 8] = axi_old[8*i +: 8];
      end
    end
    if (gcl_entry[0]) begin
      axi_word[63:32] = axi_new;
    end
    else begin
      axi_word[31:0] = axi_new;
    end
  end

  // Hold timer reads of the bank from the read to the write back, so that the
  // read-modify-write of a word is atomic
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      axi_state <= AX_IDLE;
    end
    else begin
      case (axi_state)
        AX_IDLE: begin
          if (gcl_req) begin
            axi_state <= AX_WAIT1;
          end
        end
        AX_WAIT1: begin
          axi_state <= AX_WAIT2;
        end
        AX_WAIT2: begin
          axi_state <= AX_DATA;
        end
        AX_DATA: begin
          axi_state <= AX_ACK;
        end
        default: begin
          axi_state <= AX_IDLE;
        end
      endcase
    end
  end

  assign gcl_ack = axi_state == AX_ACK;

  always_ff @(posedge unit_clk) begin
    if (axi_state == AX_DATA) begin
      gcl_rdata <= axi_old;
    end
  end

  // Timer reads, one candidate per bank picked a cycle ahead
  logic [1:0][NUM_PORTS-1:0]   lane_request;
  logic [1:0][NUM_PORTS-1:0]   lane_grant;
  logic [1:0][NUM_PORTS-1:0]   lane_mask;
  logic [1:0]                  lane_free;
  logic [1:0]                  lane_issue;
  logic [1:0]                  cand_valid;
  logic [1:0][PORT_W-1:0]      cand_port;
  logic [1:0][SLOT_W-1:0]      cand_entry;
  logic [1:0][PORT_W-1:0]      grant_port;
  logic [1:0][SLOT_W-1:0]      grant_entry;
  logic [1:0][2:0]             lane_valid;
  logic [1:0][2:0][PORT_W-1:0] lane_port;
  logic [1:0][2:0]             lane_half;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        lane_request[b][p] = gcl_need[p] && (p % 2) == b;
      end
      lane_grant[b]  = rr_pick(lane_request[b], lane_mask[b]);
      lane_issue[b]  = cand_valid[b] && !axi_block[b];
      lane_free[b]   = !cand_valid[b] || !axi_block[b];
      grant_port[b]  = encode(lane_grant[b]);
      grant_entry[b] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        grant_entry[b] = grant_entry[b] | ({SLOT_W{lane_grant[b][p]}} & timer_slot[p]);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      cand_valid <= '0;
      lane_mask  <= '1;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        if (lane_free[b]) begin
          cand_valid[b] <= lane_request[b] != '0;
          if (lane_request[b] != '0) begin
            lane_mask[b] <= above_lowest(lane_grant[b]);
          end
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (lane_free[b]) begin
        cand_port[b]  <= grant_port[b];
        cand_entry[b] <= grant_entry[b];
      end
    end
  end

  // Bank requests
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      gcl_mreq[b]   = axi_read[b] || axi_write[b] || lane_issue[b];
      gcl_mwe[b]    = axi_write[b];
      gcl_mwdata[b] = axi_word;
      if (axi_read[b] || axi_write[b]) begin
        gcl_maddr[b] = {gcl_port[PORT_W-1:1], gcl_entry[SLOT_W-1:1]};
      end
      else begin
        gcl_maddr[b] = {cand_port[b][PORT_W-1:1], cand_entry[b][SLOT_W-1:1]};
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        lane_valid[b] <= {lane_valid[b][1:0], lane_issue[b]};
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < 2; b++) begin
      lane_port[b][0] <= cand_port[b];
      lane_half[b][0] <= cand_entry[b][0];
      lane_port[b][1] <= lane_port[b][0];
      lane_half[b][1] <= lane_half[b][0];
      lane_port[b][2] <= lane_port[b][1];
      lane_half[b][2] <= lane_half[b][1];
    end
  end

  // Capture the entry and the timer's slot start of its port
  logic [1:0]                entry_valid;
  logic [1:0][PORT_W-1:0]    entry_port;
  logic [1:0][31:0]          entry_data;
  logic [1:0][START_W-1:0]   entry_start;
  logic [1:0][SHIFT_W-1:0]   entry_shift;
  logic [1:0][START_W-1:0]   lane_start;
  logic [1:0][OWED_W:0]      lane_lead;
  logic [1:0][SHIFT_W-1:0]   lane_shift;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lane_start[b] = start_hi[lane_port[b][2]];
      lane_lead[b]  = timer_lead[lane_port[b][2]];
      lane_shift[b] = shift[lane_port[b][2]] - SHIFT_W'(SHIFT_MIN);
    end
  end

  // Limit the offset to 64 ns before the end of the slot. Two events of a
  // port are then at least 64 ns apart, so the next entry is read and the
  // next word staged before the next event falls due.
  localparam int EVENT_GUARD = 64;

  logic [1:0][31:0]             lane_entry;
  logic [1:0][GCL_OFFSET_W-1:0] lane_cap;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (lane_half[b][2]) begin
        lane_entry[b] = gcl_mrdata[b][63:32];
      end
      else begin
        lane_entry[b] = gcl_mrdata[b][31:0];
      end
      lane_cap[b] = (GCL_OFFSET_W'(1 << SHIFT_MIN) << lane_shift[b]) - GCL_OFFSET_W'(EVENT_GUARD);
      if (lane_entry[b][GCL_OFFSET_W-1:0] > lane_cap[b]) begin
        lane_entry[b][GCL_OFFSET_W-1:0] = lane_cap[b];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        entry_valid[b] <= lane_valid[b][2];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (lane_valid[b][2]) begin
        entry_port[b]  <= lane_port[b][2];
        entry_start[b] <= lane_start[b] + (START_W'(lane_lead[b]) << lane_shift[b]);
        entry_shift[b] <= lane_shift[b];
        entry_data[b]  <= lane_entry[b];
      end
    end
  end

  // Find an entry whose slot starts 128 slots or more before the time of day,
  // or more than 128 slots after it. The time is taken in units of 2^SHIFT_MIN
  // ns, which keeps both bounds exact because the slot start is aligned.
  logic [1:0][START_W:0]     entry_lag;
  logic [1:0]                entry_far;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      entry_lag[b] = {1'b0, tod_cmp[63:SHIFT_MIN]} - {1'b0, entry_start[b]};
      entry_far[b] = 1'b0;
      for (int i = 0; i < START_W; i++) begin
        if (i >= int'(entry_shift[b]) + OWED_W) begin
          entry_far[b] = entry_far[b] | (entry_lag[b][i] ^ entry_lag[b][START_W]);
        end
      end
    end
  end

  // Add the offset to the slot start
  localparam int LOW_W = GCL_OFFSET_W - SHIFT_MIN;

  logic [1:0][LOW_W:0]      entry_low;
  logic [1:0][63:0]         entry_high;
  logic [1:0][63:0]         entry_time;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      entry_low[b]  = {1'b0, entry_start[b][LOW_W-1:0]} + {1'b0, entry_data[b][GCL_OFFSET_W-1:SHIFT_MIN]};
      entry_high[b] = 64'(entry_start[b][START_W-1:LOW_W]);
      if (entry_low[b][LOW_W]) begin
        entry_high[b] = increment(entry_high[b]);
      end
      entry_time[b] = {entry_high[b][START_W-LOW_W-1:0], entry_low[b][LOW_W-1:0], entry_data[b][SHIFT_MIN-1:0]};
    end
  end

  // Compare each armed event with the time of day. The registered compare
  // lets a port be released in the cycle its event is seen due. A due event
  // stays due until it is taken or released, so that a backward step of the
  // time cannot reopen its slot while the release is under way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_q <= '0;
    end
    else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        due_q[p] <= state[p] == ST_ARMED && (due_q[p] || at_least(tod_cmp, event_time[p]));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      due[p] = state[p] == ST_ARMED && due_q[p];
    end
  end

  // Take every event in the cycle after it falls due, on all ports at once,
  // whatever its release waits for
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      due_seen <= '0;
      ev_take  <= '0;
    end
    else begin
      due_seen <= due;
      ev_take  <= due & ~due_seen;
    end
  end

  // Pick one release a cycle, registered. The round robin mask follows the
  // registered grant, one cycle late, to keep the pick short. A port with no
  // owed slot is released at its due event, which the release then takes
  // (a direct release); a port with owed slots releases the oldest of them.
  logic [NUM_PORTS-1:0] rel_room;
  logic [NUM_PORTS-1:0] rel_candidate;
  logic [NUM_PORTS-1:0] rel_grant;
  logic [NUM_PORTS-1:0] rel_mask;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rel_room[p]      = stage_valid[p] && !drain_busy[p] && rel_ready[p] && !rel_go[p] && !ev_go[p]
                      && !resync[p];
      rel_candidate[p] = rel_room[p] && (owed_any[p] || due[p]);
    end
    rel_grant = rr_pick(rel_candidate, rel_mask);
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      rel_go     <= '0;
      rel_direct <= '0;
      rel_mask   <= '1;
    end
    else begin
      rel_go     <= rel_grant;
      rel_direct <= rel_grant & ~owed_any;
      if (rel_go != '0) begin
        rel_mask <= above_lowest(rel_go);
      end
    end
  end

  // Count a due event that cannot be released at once as owed, one a cycle,
  // so that the timer moves on to the next entry. The release of its slot
  // follows once the selector has room.
  logic [NUM_PORTS-1:0] ev_candidate;
  logic [NUM_PORTS-1:0] ev_grant;
  logic [NUM_PORTS-1:0] ev_mask;
  logic [NUM_PORTS-1:0] owed_full;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      owed_full[p]    = owed[p] == OWED_W'(OWED_MAX);
      ev_candidate[p] = due[p] && !(rel_room[p] && !owed_any[p]) && !rel_go[p] && !ev_go[p];
    end
    ev_grant = rr_pick(ev_candidate, ev_mask);
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      ev_go   <= '0;
      ev_mask <= '1;
    end
    else begin
      ev_go <= ev_grant;
      if (ev_go != '0) begin
        ev_mask <= above_lowest(ev_go);
      end
    end
  end

  // Step each port through its slot
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        state[p] <= ST_INIT;
      end
      init_need     <= '1;
      gcl_need      <= '0;
      owed          <= '0;
      resync_ahead  <= '0;
      gate_exp_open <= '0;
      gate_pre_open <= '0;
      gate_hold     <= '0;
    end
    else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (init_grant[p]) begin
          init_need[p] <= 1'b0;
        end
        if ((lane_free[0] && lane_grant[0][p]) || (lane_free[1] && lane_grant[1][p])) begin
          gcl_need[p] <= 1'b0;
        end

        if (init3_valid && init3_port == PORT_W'(p)) begin
          state[p]        <= ST_FETCH;
          gcl_need[p]     <= 1'b1;
          resync_ahead[p] <= 1'b0;
          if (!init3_resync) begin
            owed[p] <= '0;
          end
        end

        // Read the pending entry again after a backward step of the time, so
        // that its slot is checked against the new time
        if (tod_back && state[p] == ST_ARMED && !due[p] && !ev_go[p] && !(rel_go[p] && rel_direct[p])) begin
          state[p]    <= ST_FETCH;
          gcl_need[p] <= 1'b1;
        end

        // Realign instead of arming an entry far from the time of day
        if ((entry_valid[0] && entry_port[0] == PORT_W'(p))
            || (entry_valid[1] && entry_port[1] == PORT_W'(p))) begin
          if (entry_far[p % 2]) begin
            state[p]        <= ST_RESYNC;
            init_need[p]    <= 1'b1;
            resync_ahead[p] <= 1'b0;
          end
          else begin
            state[p] <= ST_ARMED;
          end
        end

        // Apply the entry's gates two cycles after its event falls due
        if (ev_take[p]) begin
          gate_exp_open[p] <= pend_exp[p];
          gate_pre_open[p] <= pend_pre[p];
          gate_hold[p]     <= pend_hold[p];
        end

        // Count the slot as owed ahead of its release and fetch the next
        // entry. A change of slot width waits for a direct release, so the
        // old schedule runs on until then. The event counted at a full count
        // wraps it to 0, and B then moves on by a multiple of 128 slots
        // before the next entry is read.
        if (ev_go[p]) begin
          if (owed_full[p] && !rel_go[p]) begin
            state[p]        <= ST_RESYNC;
            init_need[p]    <= 1'b1;
            resync_ahead[p] <= 1'b1;
          end
          else begin
            state[p]    <= ST_FETCH;
            gcl_need[p] <= 1'b1;
          end
        end

        if (rel_go[p]) begin
          if (rel_direct[p]) begin
            // Fetch the next entry, or restart at a new slot width
            if (shift_changed[p]) begin
              state[p]     <= ST_INIT;
              init_need[p] <= 1'b1;
            end
            else begin
              state[p]    <= ST_ADVANCE;
              gcl_need[p] <= 1'b1;
            end
          end
        end

        if (!(init3_valid && init3_port == PORT_W'(p))) begin
          owed[p] <= owed[p] + OWED_W'(ev_go[p]) - OWED_W'(rel_go[p] && !rel_direct[p]);
        end

        if (adv_valid && adv_direct && adv_port == PORT_W'(p)) begin
          state[p] <= ST_FETCH;
        end
      end
    end
  end

  // Update the slot width, start and number
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        shift[p] <= SHIFT_W'(SHIFT_RESET);
      end
      start_hi <= '0;
      slot7    <= '0;
    end
    else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (init3_valid && init3_port == PORT_W'(p)) begin
          shift[p]    <= init3_shift;
          start_hi[p] <= init_start_new;
          if (!init3_resync) begin
            slot7[p] <= init3_slot7;
          end
        end
        else begin
          if (adv_valid && adv_port == PORT_W'(p)) begin
            start_hi[p] <= adv_sum[START_W-1:0];
          end
          if (rel_go[p] && !(rel_direct[p] && shift_changed[p])) begin
            slot7[p] <= slot7[p] + 1'b1;
          end
        end
      end
    end
  end

  // Load entry N of each port
  always_ff @(posedge unit_clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < 2; b++) begin
        if (entry_valid[b] && entry_port[b] == PORT_W'(p)) begin
          event_time[p] <= entry_time[b];
          pend_exp[p]   <= entry_data[b][GCL_EXP_BIT];
          pend_pre[p]   <= entry_data[b][GCL_PRE_BIT];
          pend_hold[p]  <= entry_data[b][GCL_HOLD_BIT];
        end
      end
    end
  end

  // Report ready once every port is initialised after reset
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      gate_ready <= 1'b0;
    end
    else if (init_need == '0 && !init1_valid && !init2_valid && !init3_valid) begin
      gate_ready <= 1'b1;
    end
  end

  // Unit clock. Every register but the time of day pipeline and the compares
  // runs on it, and it opens while any port is due, owes a slot, initialises,
  // reads its next entry or advances, for a register file access, after a
  // configuration write and after a backward step of the time of day. The
  // reset and the cycle after it are included.
  logic unit_wake;
  logic reset_open;
  logic reset_tail;

  // Copy the reset beside the gate from the reset's own input, so that the
  // enable does not wait for the reset's buffer tree
  always_ff @(posedge clk) begin
    reset_open <= !rst_next_n;
    reset_tail <= reset_open;
  end

  assign unit_wake = reset_open || reset_tail || !gate_ready || due_q != '0 || owed_any != '0
                  || ev_take != '0 || rel_go != '0 || ev_go != '0 || adv_valid || init_need != '0
                  || init1_valid || init2_valid || init3_valid || gcl_need != '0
                  || cand_valid != '0 || lane_valid != '0 || entry_valid != '0
                  || axi_state != AX_IDLE || gcl_req || cfg_changed || gcl_busy != '0
                  || tod_back;

  cqm_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_wake),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  assign bank_clk = unit_clk;

  // Check the invariants
  a_rel_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(rel_go));

  a_rel_staged: assert property (@(posedge clk) disable iff (!rst_n)
    (rel_go & ~stage_valid) == '0);

  a_rel_closed: assert property (@(posedge clk) disable iff (!rst_n)
    (rel_go & ~slot_closed) == '0);

  a_take_once: assert property (@(posedge clk) disable iff (!rst_n)
    (ev_go & rel_go & rel_direct) == '0);

  // Gates are applied before the timer leaves the event
  a_take_armed: assert property (@(posedge clk) disable iff (!rst_n)
    (ev_take & ~due) == '0);

  // Owed slots never outlive a re-initialisation
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_owed_check
    a_owed_init: assert property (@(posedge clk) disable iff (!rst_n)
      owed[p] != '0 |-> state[p] != ST_INIT);
  end

  a_entry_fetch0: assert property (@(posedge clk) disable iff (!rst_n)
    entry_valid[0] |-> state[entry_port[0]] == ST_FETCH);

  a_entry_fetch1: assert property (@(posedge clk) disable iff (!rst_n)
    entry_valid[1] |-> state[entry_port[1]] == ST_FETCH);

  a_gcl_ack_drop: assert property (@(posedge clk) disable iff (!rst_n)
    gcl_ack |=> !gcl_req);

  a_gcl_atomic0: assert property (@(posedge clk) disable iff (!rst_n)
    axi_block[0] |-> !lane_issue[0]);

  a_gcl_atomic1: assert property (@(posedge clk) disable iff (!rst_n)
    axi_block[1] |-> !lane_issue[1]);

endmodule
