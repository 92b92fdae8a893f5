// Clock-gated register

module vtx_gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Split the register into groups of at most 32 flops, one gate each, so
  // that no gate drives more flops than the ASAP7 clock slew allows
  localparam int GROUPS = (WIDTH + 31) / 32;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * WIDTH / GROUPS;
    localparam int HIGH = (g + 1) * WIDTH / GROUPS - 1;

    logic                gated_clk;
    logic [HIGH:LOW]     value;

    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = value;
  end

endmodule
