// SRAM macro models for the sequential equivalence check

// Compare the macros at their pins. Each model samples its inputs at its own
// clock edge and counts those edges in a parity bit, and both become outputs of
// the check. Read data stays undriven and becomes a free input, shared by name.
module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);
  reg [73:0] pin_sample;
  reg        edge_parity;
  always @(posedge clk) begin
    pin_sample  <= {ce_in, we_in, addr_in, wd_in};
    edge_parity <= !edge_parity;
  end
endmodule

module fakeregfile_128x64 (
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out
);
  reg [135:0] write_sample;
  reg         write_parity;
  reg [7:0]   read_sample;
  reg         read_parity;
  always @(posedge wclk) begin
    write_sample <= {wen_in, waddr_in, wdata_in, wmask_in};
    write_parity <= !write_parity;
  end
  always @(posedge rclk) begin
    read_sample <= {ren_in, raddr_in};
    read_parity <= !read_parity;
  end
endmodule
