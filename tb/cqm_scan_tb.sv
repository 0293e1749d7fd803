// Scan shift testbench

`timescale 1ns/1ps

module cqm_scan_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 256;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [79:0] enq_desc = '0;
  logic cpl_valid = 1'b0;
  logic cpl_ready;
  logic [31:0] cpl_data = '0;
  logic tx_valid;
  logic [71:0] tx_desc;
  logic [15:0] crd_return = '0;
  logic [15:0] hold_req = '0;
  logic [63:0] tod_ns = '0;
  logic free_valid;
  logic [31:0] free_data;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cqm dut (.*);

  // Both clocks in phase at the shift rate
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    axi_clk = 1'b1;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
    axi_clk = 1'b0;
  end

  int length[CHAINS];
  bit inverted[CHAINS];
  int latches[CHAINS];
  logic [CHAINS-1:0] shifted_in[];
  logic [CHAINS-1:0] shifted_out[];

  // Read the chain table: chain, flops, output inversion, lockup latches
  task automatic read_table();
    string file_name;
    int handle;
    int chain;
    int flops;
    int inversion;
    int latch_count;
    int rows = 0;
    if (!$value$plusargs("scan_table=%s", file_name)) begin
      $error("SCAN FAIL: no +scan_table= given");
      $finish;
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $error("SCAN FAIL: cannot read %s", file_name);
      $finish;
    end
    while ($fscanf(handle, "%d %d %d %d", chain, flops, inversion, latch_count) == 4) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH || length[chain] != 0) begin
        $error("SCAN FAIL: bad or repeated row for chain %0d with %0d flops", chain, flops);
        $finish;
      end
      length[chain] = flops;
      inverted[chain] = inversion[0];
      latches[chain] = latch_count;
      rows++;
    end
    $fclose(handle);
    if (rows != CHAINS) begin
      $error("SCAN FAIL: %s has %0d rows, expected %0d", file_name, rows, CHAINS);
      $finish;
    end
  endtask

  int longest = 0;
  int cycles;
  int seed = 1;
  int failed_chains = 0;

  initial begin
    read_table();
    foreach (length[i]) longest = (length[i] > longest) ? length[i] : longest;
    cycles = longest + EXTRA_CYCLES;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    shifted_in = new[cycles];
    shifted_out = new[cycles];
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles at %0.1f ns with scan_en high", CHAINS, longest, cycles, PERIOD_NS);

    // Shift a random pattern into every chain, changing inputs between edges
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      shifted_out[k] = scan_out;
      shifted_in[k] = 16'($urandom);
      scan_in = shifted_in[k];
      if (k % 500 == 0) $display("scan: cycle %0d", k);
    end

    // Compare each chain's output with its input, delayed by its length
    foreach (length[i]) begin
      int errors;
      int unknown;
      logic expected;
      logic seen;
      errors = 0;
      unknown = 0;
      for (int k = 0; k + length[i] < cycles; k++) begin
        expected = shifted_in[k][i] ^ inverted[i];
        seen = shifted_out[k + length[i]][i];
        if ($isunknown(seen)) unknown++;
        else if (seen !== expected) errors++;
      end
      if (errors == 0 && unknown == 0) begin
        $display("scan: chain %0d passes, %0d flops, %0d lockup latches, output %s, %0d bits compared",
                 i, length[i], latches[i], inverted[i] ? "inverted" : "true", cycles - length[i]);
      end
      else begin
        failed_chains++;
        $error("scan: chain %0d fails, %0d wrong and %0d unknown of %0d bits", i, errors, unknown, cycles - length[i]);
      end
    end

    if (failed_chains == 0) $display("SCAN PASS");
    else $error("SCAN FAIL: %0d chains", failed_chains);
    $finish;
  end

endmodule
