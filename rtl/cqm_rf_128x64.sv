// Two-port register file bank

module cqm_rf_128x64 (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  output logic        write_busy,
  output logic        read_busy
);

  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;
  logic        ren_q;
  logic [6:0]  raddr_q;
  logic        read_q;
  logic [63:0] rdata_out;

  // Register the write port
  always_ff @(posedge write_clk) begin
    wen_q <= wen;
    if (wen) begin
      waddr_q <= waddr;
      wdata_q <= wdata;
      wmask_q <= wmask;
    end
  end

  // Register the read port
  always_ff @(posedge read_clk) begin
    ren_q <= ren;
    if (ren) begin
      raddr_q <= raddr;
    end
  end

  fakeregfile_128x64 u_rf (
    .wclk      (write_clk),
    .wen_in    (wen_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  (wmask_q),
    .rclk      (read_clk),
    .ren_in    (ren_q),
    .raddr_in  (raddr_q),
    .rdata_out (rdata_out)
  );

  // Capture read data once per read
  always_ff @(posedge read_clk) begin
    read_q <= ren_q;
    if (read_q) begin
      rdata <= rdata_out;
    end
  end

  // Flag accesses in progress, which hold the owners' clock gates open
  assign write_busy = wen_q;
  assign read_busy  = ren_q || read_q;

endmodule
