// Register file and AXI4-Lite front end

module cqm_regs
  import cqm_pkg::*;
(
  // Clocks and resets
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 rst_next_n,
  input  logic                                 axi_clk,
  input  logic                                 axi_rst_n,
  input  logic                                 scan_en,
  input  logic                                 core_ready,

  // AXI4-Lite write
  input  logic                                 axi_awvalid,
  output logic                                 axi_awready,
  input  logic [15:0]                          axi_awaddr,
  input  logic                                 axi_wvalid,
  output logic                                 axi_wready,
  input  logic [31:0]                          axi_wdata,
  input  logic [3:0]                           axi_wstrb,
  output logic                                 axi_bvalid,
  input  logic                                 axi_bready,
  output logic [1:0]                           axi_bresp,

  // AXI4-Lite read
  input  logic                                 axi_arvalid,
  output logic                                 axi_arready,
  input  logic [15:0]                          axi_araddr,
  output logic                                 axi_rvalid,
  input  logic                                 axi_rready,
  output logic [31:0]                          axi_rdata,
  output logic [1:0]                           axi_rresp,

  // Configuration
  output logic [2:0]                           cfg_alpha,
  output logic [NUM_PORTS-1:0]                 cfg_enable,
  output logic [NUM_PORTS-1:0][SHIFT_W-1:0]    cfg_shift,
  output logic [NUM_PORTS-1:0][CREDIT_W-1:0]   cfg_credit_limit,
  output logic                                 cfg_changed,

  // Status
  input  logic [COUNT_W-1:0]                   free_count,
  input  logic [NUM_PORTS-1:0][COUNT_W-1:0]    occ,
  input  logic [NUM_PORTS-1:0][CREDIT_W-1:0]   outstanding,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]     n_slot,
  input  logic [NUM_PORTS-1:0]                 gate_exp_open,
  input  logic [NUM_PORTS-1:0]                 gate_pre_open,
  input  logic [NUM_PORTS-1:0]                 gate_hold,
  input  logic [NUM_PORTS-1:0]                 resume_pending,
  input  logic [NUM_PORTS-1:0][13:0]           resume_bytes,
  input  logic [NUM_PORTS-1:0][INDEX_W-1:0]    resume_index,
  input  logic [31:0]                          cnt_refuse_threshold,
  input  logic [31:0]                          cnt_refuse_late,
  input  logic [31:0]                          cnt_refuse_horizon,
  input  logic [31:0]                          cnt_refuse_disabled,
  input  logic [31:0]                          cnt_cpl_drops,
  input  logic [31:0]                          cnt_cpl_resumed,

  // Gate control list access
  output logic                                 gcl_req,
  output logic                                 gcl_we,
  output logic [PORT_W-1:0]                    gcl_port,
  output logic [SLOT_W-1:0]                    gcl_entry,
  output logic [31:0]                          gcl_wdata,
  output logic [3:0]                           gcl_wstrb,
  input  logic                                 gcl_ack,
  input  logic [31:0]                          gcl_rdata
);

  localparam logic [31:0] ID_VALUE     = 32'h4351_4D01;
  localparam int          GLOBAL_WORDS = 10;

  // Global word numbers
  localparam int WORD_ID          = 0;
  localparam int WORD_CTRL        = 1;
  localparam int WORD_STATUS      = 2;
  localparam int WORD_LAUNCH_MISS = 3;
  localparam int WORD_REFUSE_THR  = 4;
  localparam int WORD_REFUSE_LATE = 5;
  localparam int WORD_REFUSE_HOR  = 6;
  localparam int WORD_REFUSE_DIS  = 7;
  localparam int WORD_CPL_DROPS   = 8;
  localparam int WORD_CPL_RESUMED = 9;

  // Handshake between the domains
  logic req_a;
  logic busy_c;
  logic ack_c;
  logic ready_c;
  logic ready_pre_c;

  // AXI4-Lite front end in axi_clk

  typedef enum logic [1:0] {
    A_IDLE,
    A_WAIT,
    A_RESP
  } axi_state_t;

  axi_state_t  axi_state;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [15:2] aw_addr_q;
  logic [15:2] ar_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        cmd_we_a;
  logic [15:2] cmd_addr_a;
  logic [31:0] cmd_wdata_a;
  logic [3:0]  cmd_wstrb_a;
  logic [31:0] rdata_c;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic start_write;
  logic start_read;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  // Accept addresses and data into holding registers
  assign aw_take = axi_awvalid && awready_q;
  assign w_take  = axi_wvalid && wready_q;
  assign ar_take = axi_arvalid && arready_q;

  // Start one access at a time, a write ahead of a read. A new request waits
  // for busy_c to fall, because after an AXI reset the core side may still be
  // finishing the access that the reset dropped.
  assign start_write = (axi_state == A_IDLE) && !busy_c && aw_full && w_full;
  assign start_read  = (axi_state == A_IDLE) && !busy_c && !(aw_full && w_full) && ar_full;

  assign aw_full_next = aw_take || (aw_full && !start_write);
  assign w_full_next  = w_take || (w_full && !start_write);
  assign ar_full_next = ar_take || (ar_full && !start_read);

  // Ignore byte offsets because every register is a whole word
  logic unused_offset;
  assign unused_offset = ^{axi_awaddr[1:0], axi_araddr[1:0]};

  // Track holding registers and ready outputs
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_full   <= 1'b0;
      w_full    <= 1'b0;
      ar_full   <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end
    else begin
      aw_full   <= aw_full_next;
      w_full    <= w_full_next;
      ar_full   <= ar_full_next;
      awready_q <= ready_c && !aw_full_next;
      wready_q  <= ready_c && !w_full_next;
      arready_q <= ready_c && !ar_full_next;
    end
  end

  // Hold address and data
  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr_q <= axi_awaddr[15:2];
    end
    if (w_take) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
    if (ar_take) begin
      ar_addr_q <= axi_araddr[15:2];
    end
  end

  // Load the command for the core side
  always_ff @(posedge axi_clk) begin
    if (start_write) begin
      cmd_we_a    <= 1'b1;
      cmd_addr_a  <= aw_addr_q;
      cmd_wdata_a <= w_data_q;
      cmd_wstrb_a <= w_strb_q;
    end
    else if (start_read) begin
      cmd_we_a    <= 1'b0;
      cmd_addr_a  <= ar_addr_q;
      cmd_wdata_a <= 32'd0;
      cmd_wstrb_a <= 4'd0;
    end
  end

  // Request, wait for the acknowledge, respond
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_state <= A_IDLE;
      req_a     <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
    end
    else begin
      case (axi_state)
        A_IDLE: begin
          if (start_write || start_read) begin
            req_a     <= 1'b1;
            axi_state <= A_WAIT;
          end
        end
        A_WAIT: begin
          if (ack_c) begin
            req_a     <= 1'b0;
            bvalid_q  <= cmd_we_a;
            rvalid_q  <= !cmd_we_a;
            axi_state <= A_RESP;
          end
        end
        A_RESP: begin
          if ((bvalid_q && axi_bready) || (rvalid_q && axi_rready)) begin
            bvalid_q  <= 1'b0;
            rvalid_q  <= 1'b0;
            axi_state <= A_IDLE;
          end
        end
        default: begin
          axi_state <= A_IDLE;
        end
      endcase
    end
  end

  // Capture read data with the acknowledge
  always_ff @(posedge axi_clk) begin
    if (axi_state == A_WAIT && ack_c && !cmd_we_a) begin
      rdata_q <= rdata_c;
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready  = wready_q;
  assign axi_arready = arready_q;
  assign axi_bvalid  = bvalid_q;
  assign axi_bresp   = 2'b00;
  assign axi_rvalid  = rvalid_q;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = 2'b00;

  // Register file in clk

  logic unit_clk;
  logic unit_wake;
  logic reset_open;
  logic reset_tail;
  logic changed_q;

  typedef enum logic [2:0] {
    C_IDLE,
    C_DECODE,
    C_ACCESS,
    C_GCL,
    C_DONE
  } core_state_t;

  core_state_t                       core_state;
  logic                              c_we;
  logic [15:2]                       c_addr;
  logic [31:0]                       c_wdata;
  logic [3:0]                        c_wstrb;
  logic [NUM_PORTS-1:0]              c_port_sel;
  logic [GLOBAL_WORDS-1:0]           c_word_sel;
  logic                              c_start;

  logic                              dec_global;
  logic                              dec_port;
  logic                              dec_gcl;
  logic [31:0]                       global_rd_q;
  logic [31:0]                       port_cfg_rd_q;
  logic [31:0]                       port_status_rd_q;
  logic [31:0]                       port_resume_rd_q;
  logic [NUM_PORTS-1:0][31:0]        port_cfg_word;
  logic [NUM_PORTS-1:0][31:0]        port_status_word;
  logic [NUM_PORTS-1:0][31:0]        port_resume_word;
  logic [31:0]                       port_cfg_rd;
  logic [31:0]                       port_status_rd;
  logic [31:0]                       port_resume_rd;

  logic [2:0]                        alpha_q;
  logic [NUM_PORTS-1:0]              enable_q;
  logic [NUM_PORTS-1:0][SHIFT_W-1:0] shift_q;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0] credit_q;

  // Reserved entry bits read as zero whatever the array holds
  localparam logic [31:0] GCL_READ_MASK = 32'hE0FF_FFFF;

  logic                              gcl_req_q;

  // Hold off until the core has left reset for two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_pre_c <= 1'b0;
      ready_c     <= 1'b0;
    end
    else begin
      ready_pre_c <= core_ready;
      ready_c     <= ready_pre_c && core_ready;
    end
  end

  assign c_start = (core_state == C_IDLE) && req_a && ready_c;

  // Sequence one access
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      core_state <= C_IDLE;
      busy_c     <= 1'b0;
      ack_c      <= 1'b0;
      gcl_req_q  <= 1'b0;
    end
    else begin
      case (core_state)
        C_IDLE: begin
          if (c_start) begin
            busy_c     <= 1'b1;
            core_state <= C_DECODE;
          end
        end
        C_DECODE: begin
          core_state <= C_ACCESS;
        end
        C_ACCESS: begin
          if (dec_gcl) begin
            gcl_req_q  <= 1'b1;
            core_state <= C_GCL;
          end
          else begin
            ack_c      <= 1'b1;
            core_state <= C_DONE;
          end
        end
        C_GCL: begin
          if (gcl_ack) begin
            gcl_req_q  <= 1'b0;
            ack_c      <= 1'b1;
            core_state <= C_DONE;
          end
        end
        C_DONE: begin
          if (!req_a) begin
            busy_c     <= 1'b0;
            ack_c      <= 1'b0;
            core_state <= C_IDLE;
          end
        end
        default: begin
          core_state <= C_IDLE;
        end
      endcase

      // Drop the acknowledge while the reset's entry register is low. Held a
      // cycle longer, it could be taken by the front end at the edge at which
      // the reset copy clears the registers, so the request stays up instead
      // and the access runs again after the reset.
      if (!rst_next_n) begin
        ack_c <= 1'b0;
      end
    end
  end

  // Latch the command and its one-hot selects
  always_ff @(posedge unit_clk) begin
    if (c_start) begin
      c_we    <= cmd_we_a;
      c_addr  <= cmd_addr_a;
      c_wdata <= cmd_wdata_a;
      c_wstrb <= cmd_wstrb_a;
      for (int p = 0; p < NUM_PORTS; p++) begin
        c_port_sel[p] <= (cmd_addr_a[7:4] == PORT_W'(p));
      end
      for (int w = 0; w < GLOBAL_WORDS; w++) begin
        c_word_sel[w] <= (cmd_addr_a[5:2] == 4'(w));
      end
    end
  end

  // Decode the address region
  always_ff @(posedge unit_clk) begin
    if (core_state == C_DECODE) begin
      dec_global <= (c_addr[15:6] == 10'd0) && (c_addr[5:2] < 4'(GLOBAL_WORDS));
      dec_port   <= (c_addr[15:8] == 8'h01) && (c_addr[3:2] != 2'd3);
      dec_gcl    <= (c_addr[15:12] == 4'h1);
    end
  end

  // Select the global word
  always_ff @(posedge unit_clk) begin
    if (core_state == C_DECODE) begin
      global_rd_q <= ({32{c_word_sel[WORD_ID]}} & ID_VALUE)
                   | ({32{c_word_sel[WORD_CTRL]}} & {29'd0, alpha_q})
                   | ({32{c_word_sel[WORD_STATUS]}} & {15'd0, ready_c, 5'd0, free_count})
                   | ({32{c_word_sel[WORD_LAUNCH_MISS]}} & 32'd0)
                   | ({32{c_word_sel[WORD_REFUSE_THR]}} & cnt_refuse_threshold)
                   | ({32{c_word_sel[WORD_REFUSE_LATE]}} & cnt_refuse_late)
                   | ({32{c_word_sel[WORD_REFUSE_HOR]}} & cnt_refuse_horizon)
                   | ({32{c_word_sel[WORD_REFUSE_DIS]}} & cnt_refuse_disabled)
                   | ({32{c_word_sel[WORD_CPL_DROPS]}} & cnt_cpl_drops)
                   | ({32{c_word_sel[WORD_CPL_RESUMED]}} & cnt_cpl_resumed);
    end
  end

  // Assemble the port words
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_cfg_word[p]    = {12'd0, credit_q[p], 3'd0, shift_q[p], 7'd0, enable_q[p]};
      port_status_word[p] = {4'd0, resume_pending[p], gate_hold[p], gate_pre_open[p], gate_exp_open[p],
                             2'd0, n_slot[p], outstanding[p], 1'b0, occ[p]};
      port_resume_word[p] = {6'd0, resume_index[p], 2'd0, resume_bytes[p]};
    end
  end

  // Select the port words with the one-hot port
  always_comb begin
    port_cfg_rd    = 32'd0;
    port_status_rd = 32'd0;
    port_resume_rd = 32'd0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_cfg_rd    = port_cfg_rd | ({32{c_port_sel[p]}} & port_cfg_word[p]);
      port_status_rd = port_status_rd | ({32{c_port_sel[p]}} & port_status_word[p]);
      port_resume_rd = port_resume_rd | ({32{c_port_sel[p]}} & port_resume_word[p]);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_state == C_DECODE) begin
      port_cfg_rd_q    <= port_cfg_rd;
      port_status_rd_q <= port_status_rd;
      port_resume_rd_q <= port_resume_rd;
    end
  end

  // Return read data
  always_ff @(posedge unit_clk) begin
    if (core_state == C_ACCESS) begin
      if (dec_global) begin
        rdata_c <= global_rd_q;
      end
      else if (dec_port && c_addr[3:2] == 2'd0) begin
        rdata_c <= port_cfg_rd_q;
      end
      else if (dec_port && c_addr[3:2] == 2'd1) begin
        rdata_c <= port_status_rd_q;
      end
      else if (dec_port) begin
        rdata_c <= port_resume_rd_q;
      end
      else begin
        rdata_c <= 32'd0;
      end
    end
    else if (core_state == C_GCL && gcl_ack) begin
      rdata_c <= gcl_rdata & GCL_READ_MASK;
    end
  end

  // Write the control register
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      alpha_q <= 3'd0;
    end
    else if (core_state == C_ACCESS && c_we && dec_global && c_word_sel[WORD_CTRL] && c_wstrb[0]) begin
      alpha_q <= c_wdata[2:0];
    end
  end

  // Write the port configuration
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        shift_q[p]  <= SHIFT_W'(SHIFT_RESET);
        credit_q[p] <= CREDIT_W'(CREDIT_RESET);
      end
    end
    else if (core_state == C_ACCESS && c_we && dec_port && c_addr[3:2] == 2'd0) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (c_port_sel[p] && c_wstrb[0]) begin
          enable_q[p] <= c_wdata[0];
        end
        if (c_port_sel[p] && c_wstrb[1]) begin
          shift_q[p] <= clamp_shift(c_wdata[12:8]);
        end
        if (c_port_sel[p] && c_wstrb[2]) begin
          credit_q[p] <= c_wdata[19:16];
        end
      end
    end
  end

  // Limit the slot shift to its legal range
  function automatic logic [SHIFT_W-1:0] clamp_shift(input logic [SHIFT_W-1:0] value);
    if (value < SHIFT_W'(SHIFT_MIN)) begin
      return SHIFT_W'(SHIFT_MIN);
    end
    if (value > SHIFT_W'(SHIFT_MAX)) begin
      return SHIFT_W'(SHIFT_MAX);
    end
    return value;
  endfunction

  // Mark the cycle after an applied write, in which new configuration is seen
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      changed_q <= 1'b0;
    end
    else begin
      changed_q <= core_state == C_ACCESS && c_we;
    end
  end

  assign cfg_changed      = changed_q;
  assign cfg_alpha        = alpha_q;
  assign cfg_enable       = enable_q;
  assign cfg_shift        = shift_q;
  assign cfg_credit_limit = credit_q;

  // Drive the gate control list request from the latched command
  assign gcl_req   = gcl_req_q;
  assign gcl_we    = c_we;
  assign gcl_port  = c_addr[11:8];
  assign gcl_entry = c_addr[7:2];
  assign gcl_wdata = c_wdata;
  assign gcl_wstrb = c_wstrb;

  // Open the register file's clock gate for a request and until the access ends
  // Copy the reset beside the gate from the reset's own input, so that the
  // enable does not wait for the reset's buffer tree
  always_ff @(posedge clk) begin
    reset_open <= !rst_next_n;
    reset_tail <= reset_open;
  end

  assign unit_wake = reset_open || reset_tail || req_a || core_state != C_IDLE;

  cqm_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_wake),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

endmodule
