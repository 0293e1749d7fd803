// Simulation model of fakeregfile_128x64

module fakeregfile_128x64 (
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rclk,
  ren_in,
  raddr_in,
  rdata_out
);

  input             wclk;
  input             wen_in;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input             rclk;
  input             ren_in;
  input      [6:0]  raddr_in;
  output reg [63:0] rdata_out;

  reg [63:0] mem [0:127];
  integer    i;

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      // Unknown controls may have written any word, so the whole array is lost.
      for (i = 0; i < 128; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end
  end

  // Read the old contents on a write to the same word
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= mem[raddr_in];
    end
    else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
