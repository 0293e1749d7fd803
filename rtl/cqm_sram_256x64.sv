// Single-port SRAM bank

module cqm_sram_256x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        busy
);

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic [63:0] rd_out;

  // Register the request
  always_ff @(posedge clk) begin
    req_q <= req;
    if (req) begin
      we_q   <= we;
      addr_q <= addr;
    end
    if (req && we) begin
      wdata_q <= wdata;
    end
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (req_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_out)
  );

  // Capture read data once per read
  always_ff @(posedge clk) begin
    read_q <= req_q && !we_q;
    if (read_q) begin
      rdata <= rd_out;
    end
  end

  // Flag an access in progress, which holds the owner's clock gate open
  assign busy = req_q || read_q;

endmodule
