// Four-state reset check

`timescale 1ns/1ps

module cqm_xcheck_tb;

  localparam real PERIOD_NS = 1.0666;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM_CYCLE = 6;
  localparam int ASSERT_FROM_CYCLE = 10;
  localparam int IDLE_UNTIL_CYCLE = 1800;
  localparam int WATCHDOG_CYCLES = 2400;
  localparam int GCL_PORTS[2] = '{0, 5};

  // Start in slot 63 of the reset slot width (2^12 ns), about 1,400 cycles before slot 0.
  localparam logic [63:0] TOD_START = 64'h0000_0001_0000_0000 - 64'd1500;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [79:0] enq_desc = 'x;
  logic cpl_valid = 1'b0;
  logic cpl_ready;
  logic [31:0] cpl_data = 'x;
  logic tx_valid;
  logic [71:0] tx_desc;
  logic [15:0] crd_return = '0;
  logic [15:0] hold_req = '0;
  logic [63:0] tod_ns = TOD_START;
  logic free_valid;
  logic [31:0] free_data;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [15:0] axi_awaddr = 'x;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = 'x;
  logic [3:0] axi_wstrb = 'x;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = 'x;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cqm dut (.*);

  // Clocks
  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) axi_clk <= ~axi_clk;

  // Time of day, 16 ns every 15 cycles
  int unsigned tod_phase = 0;

  always @(posedge clk) begin
    tod_phase <= (tod_phase + 16) % 15;
    tod_ns <= tod_ns + 64'((tod_phase + 16) / 15);
  end

  // Control outputs, and the data that each valid qualifies
  wire [8:0] controls = {enq_ready, cpl_ready, tx_valid, free_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
  localparam string CONTROL_NAMES[9] = '{"axi_rvalid", "axi_arready", "axi_bvalid", "axi_wready", "axi_awready",
                                         "free_valid", "tx_valid", "cpl_ready", "enq_ready"};

  int cycle = 0;
  int errors = 0;
  bit checking = 1'b0;
  int free_seen = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(controls)) begin
        string unknown;
        unknown = "";
        foreach (CONTROL_NAMES[i]) begin
          if ($isunknown(controls[i])) unknown = {unknown, " ", CONTROL_NAMES[i]};
        end
        errors++;
        if (errors <= 10) $error("xcheck: cycle %0d, unknown control output:%s", cycle, unknown);
      end
      else if ((tx_valid && $isunknown(tx_desc)) || (free_valid && $isunknown(free_data)) ||
               (axi_bvalid && $isunknown(axi_bresp)) || (axi_rvalid && $isunknown({axi_rresp, axi_rdata}))) begin
        errors++;
        if (errors <= 10) $error("xcheck: cycle %0d, unknown data under a valid", cycle);
      end
      if (free_valid === 1'b1) free_seen++;
    end
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      $error("XCHECK FAIL: watchdog after %0d cycles", cycle);
      $finish;
    end
  end

  // Move to the middle of the clk cycle that ends in a rising edge of axi_clk
  task automatic axi_edge();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  // AXI4-Lite accesses, one at a time, inputs changed between clock edges
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    axi_edge();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    while (axi_awready !== 1'b1) axi_edge();
    axi_edge();
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 1'b1;
    while (axi_bvalid !== 1'b1) axi_edge();
    axi_edge();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    axi_edge();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (axi_arready !== 1'b1) axi_edge();
    axi_edge();
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b1;
    while (axi_rvalid !== 1'b1) axi_edge();
    data = axi_rdata;
    axi_edge();
    axi_rready = 1'b0;
  endtask

  logic [31:0] value;

  initial begin
    // Hold assertions until the reset has reached every unit
    $assertoff(0, dut);
    $display("xcheck: both resets low for %0d cycles", RESET_CYCLES);
    repeat (CHECK_FROM_CYCLE) @(negedge clk);
    checking = 1'b1;
    $display("xcheck: control outputs checked from cycle %0d", CHECK_FROM_CYCLE);
    repeat (ASSERT_FROM_CYCLE - CHECK_FROM_CYCLE) @(negedge clk);
    $asserton(0, dut);
    repeat (RESET_CYCLES - ASSERT_FROM_CYCLE) @(negedge clk);

    // Release the core reset, then the AXI4-Lite reset
    rst_n = 1'b1;
    axi_edge();
    axi_rst_n = 1'b1;
    $display("xcheck: resets released at cycle %0d", cycle);
    do @(negedge clk); while (enq_ready !== 1'b1 || cpl_ready !== 1'b1);
    $display("xcheck: enq_ready and cpl_ready high at cycle %0d", cycle);

    // Read and write registers
    axi_read(16'h0000, value);
    $display("xcheck: ID reads 0x%08h", value);
    axi_write(16'h0004, 32'h0000_0003);
    axi_read(16'h0004, value);
    $display("xcheck: CTRL reads 0x%08h after a write of 3", value);

    // Offer frames to disabled ports, and one completion
    for (int i = 0; i < 4; i++) begin
      enq_valid = 1'b1;
      enq_desc = {4'(i), 1'b0, 3'd0, 14'd64, 20'(16 + i), 38'(TOD_START + 64'd5000)};
      while (enq_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
    end
    enq_valid = 1'b0;
    enq_desc = 'x;
    cpl_valid = 1'b1;
    cpl_data = 32'h0000_0000;
    while (cpl_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    cpl_valid = 1'b0;
    cpl_data = 'x;

    // Open both gates at offset 0 in entries 63 and 0 of ports 0 and 5, one port in each bank
    foreach (GCL_PORTS[k]) begin
      axi_write(16'h1000 + 16'(GCL_PORTS[k] * 256) + 16'(63 * 4), 32'hC000_0000);
      axi_write(16'h1000 + 16'(GCL_PORTS[k] * 256), 32'hC000_0000);
    end
    $display("xcheck: gate control list entries written at cycle %0d", cycle);

    // Reset the core alone, so that the timers start from the written entries
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: core reset alone released at cycle %0d", cycle);
    do @(negedge clk); while (enq_ready !== 1'b1);

    // Reset the AXI4-Lite front end alone
    axi_edge();
    axi_rst_n = 1'b0;
    repeat (4) axi_edge();
    axi_rst_n = 1'b1;
    $display("xcheck: AXI4-Lite reset alone released at cycle %0d", cycle);

    // Let the timers pass the slot boundary with no frames
    $display("xcheck: idle until cycle %0d with the time of day running", IDLE_UNTIL_CYCLE);
    while (cycle < IDLE_UNTIL_CYCLE) @(negedge clk);
    foreach (GCL_PORTS[k]) begin
      axi_read(16'h0104 + 16'(GCL_PORTS[k] * 16), value);
      $display("xcheck: port %0d next slot %0d, express gate %b, preemptable gate %b",
               GCL_PORTS[k], value[21:16], value[24], value[25]);
      if (value[21:16] !== 6'd1 || value[25:24] !== 2'b11) begin
        errors++;
        $error("xcheck: port %0d did not pass both events of its written entries", GCL_PORTS[k]);
      end
    end

    $display("xcheck: %0d buffers returned for the 4 frames to disabled ports", free_seen);
    if (free_seen != 4) begin
      errors++;
      $error("xcheck: refused frames returned %0d buffers", free_seen);
    end
    if (errors == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
