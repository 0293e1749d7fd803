// Reset register stage

module cqm_reset_pipe #(
  parameter int STAGES = 1,
  parameter int INPUTS = 1
) (
  input  logic              clk,
  input  logic [INPUTS-1:0] rst_in_n,
  output logic              rst_out_n
);

  logic [STAGES-1:0] stage_q;

  // Assert only while every input is asserted
  always_ff @(posedge clk) begin
    stage_q[0] <= |rst_in_n;
    for (int i = 1; i < STAGES; i++) begin
      stage_q[i] <= stage_q[i-1];
    end
  end

  assign rst_out_n = stage_q[STAGES-1];

endmodule
