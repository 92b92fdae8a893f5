// Reset synchronizer

module vtx_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Sample the raw port low through two flops
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign reset = !stage2;

endmodule
