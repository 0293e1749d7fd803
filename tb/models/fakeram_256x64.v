// Simulation model of fakeram_256x64

module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input             clk;
  input             ce_in;
  input             we_in;
  input      [7:0]  addr_in;
  input      [63:0] wd_in;
  output reg [63:0] rd_out;

  reg [63:0] mem [0:255];
  integer    i;

  // Write one word
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      // Unknown controls may have written any word, so the whole array is lost.
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end
  end

  // Read one word and hold it until the next read
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end
    else if (ce_in !== 1'b0 && we_in !== 1'b1) begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
