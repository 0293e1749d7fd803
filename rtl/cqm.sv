// Calendar queue manager

module cqm
  import cqm_pkg::*;
(
  // Clocks and resets
  input  logic                clk,
  input  logic                axi_clk,
  input  logic                rst_n,
  input  logic                axi_rst_n,

  // Enqueue
  input  logic                enq_valid,
  output logic                enq_ready,
  input  logic [ENQ_W-1:0]    enq_desc,

  // Completion
  input  logic                cpl_valid,
  output logic                cpl_ready,
  input  logic [31:0]         cpl_data,

  // Transmit
  output logic                tx_valid,
  output logic [TX_W-1:0]     tx_desc,
  input  logic [NUM_PORTS-1:0] crd_return,
  input  logic [NUM_PORTS-1:0] hold_req,

  // Time of day
  input  logic [63:0]         tod_ns,

  // Buffer free
  output logic                free_valid,
  output logic [31:0]         free_data,

  // AXI4-Lite
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [15:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [15:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  // Scan
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]         scan_out
);

  // Resets
  logic rst_entry_n;
  logic axi_rst_entry_n;
  logic rst_admit_n;
  logic rst_alloc_n;
  logic rst_link_n;
  logic rst_gate_n;
  logic rst_txsel_n;
  logic rst_regs_n;
  logic axi_rst_regs_n;
  logic rst_both_n;

  // Admission to link
  logic                e1_valid;
  logic [PORT_W-1:0]   e1_port;
  logic                e1_class;
  logic [SLOT_W-1:0]   e1_slot;
  logic [SLOT_W:0]     e1_slot7;
  logic [1:0]          e1_bank;
  logic [7:0]          e1_row;
  logic                e1_admit;
  logic                e1_take_head;
  logic [9:0]          e1_head_word;
  logic [9:0]          e1_redo_word;
  logic                e1_stall;

  // Free list
  logic                alloc_valid;
  logic [INDEX_W-1:0]  alloc_index;
  logic                alloc_take;
  logic [COUNT_W-1:0]  free_count;
  logic                index_free_valid;
  logic [INDEX_W-1:0]  index_free;

  // Occupancy decrement
  logic                occ_dec_valid;
  logic [PORT_W-1:0]   occ_dec_port;

  // Descriptor writes
  logic                dwr_valid;
  logic [INDEX_W-1:0]  dwr_index;
  logic [DESC_W-1:0]   dwr_data;
  logic [3:0]          dwr_bank_busy;

  // Gate engine state
  logic [NUM_PORTS-1:0][SHIFT_W-1:0]  s_eff;
  logic [NUM_PORTS-1:0][LAUNCH_W-1:0] slot_start;
  logic [NUM_PORTS-1:0]               slot_closed;
  logic [NUM_PORTS-1:0][SLOT_W:0]     n_slot7;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]   n_slot;
  logic [NUM_PORTS-1:0]               stage_req;
  logic [NUM_PORTS-1:0]               stage_valid;
  logic [NUM_PORTS-1:0]               drain_busy;
  logic [NUM_PORTS-1:0]               rel_go;
  logic [NUM_PORTS-1:0]               rel_ready;
  logic [NUM_PORTS-1:0]               gate_exp_open;
  logic [NUM_PORTS-1:0]               gate_pre_open;
  logic [NUM_PORTS-1:0]               gate_hold;

  // Release to the transmit selector
  logic                gate_ready;
  logic                rel_valid;
  logic [PORT_W-1:0]   rel_port;
  logic [INDEX_W-1:0]  rel_exp_head;
  logic [COUNT_W-1:0]  rel_exp_count;
  logic [INDEX_W-1:0]  rel_pre_head;
  logic [COUNT_W-1:0]  rel_pre_count;

  // Configuration
  logic [2:0]                         cfg_alpha;
  logic [NUM_PORTS-1:0]               cfg_enable;
  logic [NUM_PORTS-1:0][SHIFT_W-1:0]  cfg_shift;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0] cfg_credit_limit;
  logic                               cfg_changed;

  // Status and counters
  logic [NUM_PORTS-1:0][COUNT_W-1:0]  occ;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0] outstanding;
  logic [NUM_PORTS-1:0]               resume_pending;
  logic [NUM_PORTS-1:0][13:0]         resume_bytes;
  logic [NUM_PORTS-1:0][INDEX_W-1:0]  resume_index;
  logic [31:0]                        cnt_refuse_threshold;
  logic [31:0]                        cnt_refuse_late;
  logic [31:0]                        cnt_refuse_horizon;
  logic [31:0]                        cnt_refuse_disabled;
  logic [31:0]                        cnt_cpl_drops;
  logic [31:0]                        cnt_cpl_resumed;

  // Gate control list access
  logic                gcl_req;
  logic                gcl_we;
  logic [PORT_W-1:0]   gcl_port;
  logic [SLOT_W-1:0]   gcl_entry;
  logic [31:0]         gcl_wdata;
  logic [3:0]          gcl_wstrb;
  logic                gcl_ack;
  logic [31:0]         gcl_rdata;

  // Clocks of the memory wrappers and their accesses in progress
  logic                link_bank_clk;
  logic                gate_bank_clk;
  logic                txsel_bank_clk;
  logic [3:0]          cal_busy;
  logic [1:0]          gcl_busy;
  logic [3:0]          ds_busy;
  logic [1:0]          np_write_busy;
  logic [1:0]          np_read_busy;

  // Descriptor store banks
  logic [3:0]          ds_req;
  logic [3:0]          ds_we;
  logic [3:0][7:0]     ds_addr;
  logic [3:0][63:0]    ds_wdata;
  logic [3:0][63:0]    ds_rdata;

  // Next pointer banks
  logic [1:0]          np_wen;
  logic [1:0][6:0]     np_waddr;
  logic [63:0]         np_wdata;
  logic [63:0]         np_wmask;
  logic [1:0]          np_ren;
  logic [1:0][6:0]     np_raddr;
  logic [1:0][63:0]    np_rdata;

  // Calendar banks
  logic [3:0]          cal_req;
  logic [3:0]          cal_we;
  logic [3:0][7:0]     cal_addr;
  logic [3:0][63:0]    cal_wdata;
  logic [3:0][63:0]    cal_rdata;

  // Gate control list banks
  logic [1:0]          gcl_mreq;
  logic [1:0]          gcl_mwe;
  logic [1:0][7:0]     gcl_maddr;
  logic [1:0][63:0]    gcl_mwdata;
  logic [1:0][63:0]    gcl_mrdata;

  // Register the core reset at the pin
  cqm_reset_pipe u_rst_entry (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_entry_n)
  );

  // Register the AXI reset at the pin
  cqm_reset_pipe u_axi_rst_entry (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (axi_rst_entry_n)
  );

  // Distribute one core reset copy per unit
  cqm_reset_pipe u_rst_admit (
    .clk       (clk),
    .rst_in_n  (rst_entry_n),
    .rst_out_n (rst_admit_n)
  );

  cqm_reset_pipe u_rst_alloc (
    .clk       (clk),
    .rst_in_n  (rst_entry_n),
    .rst_out_n (rst_alloc_n)
  );

  cqm_reset_pipe u_rst_link (
    .clk       (clk),
    .rst_in_n  (rst_entry_n),
    .rst_out_n (rst_link_n)
  );

  cqm_reset_pipe u_rst_gate (
    .clk       (clk),
    .rst_in_n  (rst_entry_n),
    .rst_out_n (rst_gate_n)
  );

  cqm_reset_pipe u_rst_txsel (
    .clk       (clk),
    .rst_in_n  (rst_entry_n),
    .rst_out_n (rst_txsel_n)
  );

  cqm_reset_pipe u_rst_regs (
    .clk       (clk),
    .rst_in_n  (rst_entry_n),
    .rst_out_n (rst_regs_n)
  );

  cqm_reset_pipe u_axi_rst_regs (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_entry_n),
    .rst_out_n (axi_rst_regs_n)
  );

  // Assert the credit and generation reset only while both resets are asserted
  cqm_reset_pipe #(
    .INPUTS (2)
  ) u_rst_both (
    .clk       (clk),
    .rst_in_n  ({rst_entry_n, axi_rst_entry_n}),
    .rst_out_n (rst_both_n)
  );

  // Enqueue and admission
  cqm_admit u_admit (
    .clk                  (clk),
    .rst_n                (rst_admit_n),
    .rst_next_n           (rst_entry_n),
    .scan_en              (scan_en),
    .enq_valid            (enq_valid),
    .enq_ready            (enq_ready),
    .enq_desc             (enq_desc),
    .free_valid           (free_valid),
    .free_data            (free_data),
    .cfg_alpha            (cfg_alpha),
    .cfg_enable           (cfg_enable),
    .s_eff                (s_eff),
    .slot_start           (slot_start),
    .slot_closed          (slot_closed),
    .alloc_valid          (alloc_valid),
    .alloc_index          (alloc_index),
    .alloc_take           (alloc_take),
    .free_count           (free_count),
    .occ_dec_valid        (occ_dec_valid),
    .occ_dec_port         (occ_dec_port),
    .e1_stall             (e1_stall),
    .e1_valid             (e1_valid),
    .e1_port              (e1_port),
    .e1_class             (e1_class),
    .e1_slot              (e1_slot),
    .e1_slot7             (e1_slot7),
    .e1_bank              (e1_bank),
    .e1_row               (e1_row),
    .e1_admit             (e1_admit),
    .e1_take_head         (e1_take_head),
    .e1_head_word         (e1_head_word),
    .e1_redo_word         (e1_redo_word),
    .dwr_valid            (dwr_valid),
    .dwr_index            (dwr_index),
    .dwr_data             (dwr_data),
    .dwr_bank_busy        (dwr_bank_busy),
    .occ                  (occ),
    .cnt_refuse_threshold (cnt_refuse_threshold),
    .cnt_refuse_late      (cnt_refuse_late),
    .cnt_refuse_horizon   (cnt_refuse_horizon),
    .cnt_refuse_disabled  (cnt_refuse_disabled)
  );

  // Free list
  cqm_alloc u_alloc (
    .clk         (clk),
    .rst_n       (rst_alloc_n),
    .rst_next_n  (rst_entry_n),
    .scan_en     (scan_en),
    .e1_valid    (e1_valid),
    .alloc_valid (alloc_valid),
    .alloc_index (alloc_index),
    .alloc_take  (alloc_take),
    .free_count  (free_count),
    .free_valid  (index_free_valid),
    .free_index  (index_free)
  );

  // List update
  cqm_link u_link (
    .clk           (clk),
    .rst_n         (rst_link_n),
    .rst_next_n    (rst_entry_n),
    .scan_en       (scan_en),
    .e1_valid      (e1_valid),
    .e1_port       (e1_port),
    .e1_class      (e1_class),
    .e1_slot       (e1_slot),
    .e1_slot7      (e1_slot7),
    .e1_bank       (e1_bank),
    .e1_row        (e1_row),
    .e1_index      (alloc_index),
    .e1_admit      (e1_admit),
    .e1_take_head  (e1_take_head),
    .e1_head_word  (e1_head_word),
    .e1_redo_word  (e1_redo_word),
    .e1_stall      (e1_stall),
    .n_slot7       (n_slot7),
    .stage_req     (stage_req),
    .rel_go        (rel_go),
    .stage_valid   (stage_valid),
    .drain_busy    (drain_busy),
    .rel_valid     (rel_valid),
    .rel_port      (rel_port),
    .rel_exp_head  (rel_exp_head),
    .rel_exp_count (rel_exp_count),
    .rel_pre_head  (rel_pre_head),
    .rel_pre_count (rel_pre_count),
    .np_wen        (np_wen),
    .np_waddr      (np_waddr),
    .np_wdata      (np_wdata),
    .np_wmask      (np_wmask),
    .cal_req       (cal_req),
    .cal_we        (cal_we),
    .cal_addr      (cal_addr),
    .cal_wdata     (cal_wdata),
    .cal_rdata     (cal_rdata),
    .bank_clk      (link_bank_clk),
    .cal_busy      (cal_busy),
    .np_write_busy (np_write_busy)
  );

  // Gate engine
  cqm_gate u_gate (
    .clk           (clk),
    .rst_n         (rst_gate_n),
    .rst_next_n    (rst_entry_n),
    .scan_en       (scan_en),
    .tod_ns        (tod_ns),
    .s_eff         (s_eff),
    .slot_start    (slot_start),
    .slot_closed   (slot_closed),
    .gate_ready    (gate_ready),
    .n_slot7       (n_slot7),
    .stage_req     (stage_req),
    .rel_go        (rel_go),
    .stage_valid   (stage_valid),
    .drain_busy    (drain_busy),
    .rel_ready     (rel_ready),
    .gate_exp_open (gate_exp_open),
    .gate_pre_open (gate_pre_open),
    .gate_hold     (gate_hold),
    .cfg_shift     (cfg_shift),
    .cfg_changed   (cfg_changed),
    .gcl_req       (gcl_req),
    .gcl_we        (gcl_we),
    .gcl_port      (gcl_port),
    .gcl_entry     (gcl_entry),
    .gcl_wdata     (gcl_wdata),
    .gcl_wstrb     (gcl_wstrb),
    .gcl_ack       (gcl_ack),
    .gcl_rdata     (gcl_rdata),
    .gcl_mreq      (gcl_mreq),
    .gcl_mwe       (gcl_mwe),
    .gcl_maddr     (gcl_maddr),
    .gcl_mwdata    (gcl_mwdata),
    .gcl_mrdata    (gcl_mrdata),
    .n_slot        (n_slot),
    .bank_clk      (gate_bank_clk),
    .gcl_busy      (gcl_busy)
  );

  // Transmit selector
  cqm_txsel u_txsel (
    .clk              (clk),
    .rst_n            (rst_txsel_n),
    .rst_next_n       (rst_entry_n),
    .rst_both_n       (rst_both_n),
    .scan_en          (scan_en),
    .rel_valid        (rel_valid),
    .rel_port         (rel_port),
    .rel_exp_head     (rel_exp_head),
    .rel_exp_count    (rel_exp_count),
    .rel_pre_head     (rel_pre_head),
    .rel_pre_count    (rel_pre_count),
    .rel_ready        (rel_ready),
    .gate_exp_open    (gate_exp_open),
    .gate_pre_open    (gate_pre_open),
    .gate_hold        (gate_hold),
    .e1_valid         (e1_valid),
    .dwr_valid        (dwr_valid),
    .dwr_index        (dwr_index),
    .dwr_data         (dwr_data),
    .dwr_bank_busy    (dwr_bank_busy),
    .ds_req           (ds_req),
    .ds_we            (ds_we),
    .ds_addr          (ds_addr),
    .ds_wdata         (ds_wdata),
    .ds_rdata         (ds_rdata),
    .np_ren           (np_ren),
    .np_raddr         (np_raddr),
    .np_rdata         (np_rdata),
    .free_valid       (index_free_valid),
    .free_index       (index_free),
    .occ_dec_valid    (occ_dec_valid),
    .occ_dec_port     (occ_dec_port),
    .cfg_credit_limit (cfg_credit_limit),
    .cfg_changed      (cfg_changed),
    .outstanding      (outstanding),
    .resume_pending   (resume_pending),
    .resume_bytes     (resume_bytes),
    .resume_index     (resume_index),
    .cnt_cpl_drops    (cnt_cpl_drops),
    .cnt_cpl_resumed  (cnt_cpl_resumed),
    .hold_req         (hold_req),
    .crd_return       (crd_return),
    .tx_valid         (tx_valid),
    .tx_desc          (tx_desc),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .bank_clk         (txsel_bank_clk),
    .ds_busy          (ds_busy),
    .np_read_busy     (np_read_busy)
  );

  // Registers
  cqm_regs u_regs (
    .clk                  (clk),
    .rst_n                (rst_regs_n),
    .rst_next_n           (rst_entry_n),
    .axi_clk              (axi_clk),
    .axi_rst_n            (axi_rst_regs_n),
    .scan_en              (scan_en),
    .core_ready           (gate_ready),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .cfg_alpha            (cfg_alpha),
    .cfg_enable           (cfg_enable),
    .cfg_shift            (cfg_shift),
    .cfg_credit_limit     (cfg_credit_limit),
    .cfg_changed          (cfg_changed),
    .free_count           (free_count),
    .occ                  (occ),
    .outstanding          (outstanding),
    .n_slot               (n_slot),
    .gate_exp_open        (gate_exp_open),
    .gate_pre_open        (gate_pre_open),
    .gate_hold            (gate_hold),
    .resume_pending       (resume_pending),
    .resume_bytes         (resume_bytes),
    .resume_index         (resume_index),
    .cnt_refuse_threshold (cnt_refuse_threshold),
    .cnt_refuse_late      (cnt_refuse_late),
    .cnt_refuse_horizon   (cnt_refuse_horizon),
    .cnt_refuse_disabled  (cnt_refuse_disabled),
    .cnt_cpl_drops        (cnt_cpl_drops),
    .cnt_cpl_resumed      (cnt_cpl_resumed),
    .gcl_req              (gcl_req),
    .gcl_we               (gcl_we),
    .gcl_port             (gcl_port),
    .gcl_entry            (gcl_entry),
    .gcl_wdata            (gcl_wdata),
    .gcl_wstrb            (gcl_wstrb),
    .gcl_ack              (gcl_ack),
    .gcl_rdata            (gcl_rdata)
  );

  // Descriptor store, bank = index[1:0]
  for (genvar b = 0; b < 4; b++) begin : g_desc_store
    cqm_sram_256x64 u_desc_store (
      .clk   (txsel_bank_clk),
      .req   (ds_req[b]),
      .we    (ds_we[b]),
      .addr  (ds_addr[b]),
      .wdata (ds_wdata[b]),
      .rdata (ds_rdata[b]),
      .busy  (ds_busy[b])
    );
  end

  // Next pointers, macro = index[9]
  for (genvar m = 0; m < 2; m++) begin : g_next_ptr
    cqm_rf_128x64 u_next_ptr (
      .write_clk  (link_bank_clk),
      .read_clk   (txsel_bank_clk),
      .wen        (np_wen[m]),
      .waddr      (np_waddr[m]),
      .wdata      (np_wdata),
      .wmask      (np_wmask),
      .ren        (np_ren[m]),
      .raddr      (np_raddr[m]),
      .rdata      (np_rdata[m]),
      .write_busy (np_write_busy[m]),
      .read_busy  (np_read_busy[m])
    );
  end

  // Calendar banks
  for (genvar b = 0; b < 4; b++) begin : g_calendar
    cqm_sram_256x64 u_calendar (
      .clk   (link_bank_clk),
      .req   (cal_req[b]),
      .we    (cal_we[b]),
      .addr  (cal_addr[b]),
      .wdata (cal_wdata[b]),
      .rdata (cal_rdata[b]),
      .busy  (cal_busy[b])
    );
  end

  // Gate control list, bank = port[0]
  for (genvar b = 0; b < 2; b++) begin : g_gcl
    cqm_sram_256x64 u_gcl (
      .clk   (gate_bank_clk),
      .req   (gcl_mreq[b]),
      .we    (gcl_mwe[b]),
      .addr  (gcl_maddr[b]),
      .wdata (gcl_mwdata[b]),
      .rdata (gcl_mrdata[b]),
      .busy  (gcl_busy[b])
    );
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
