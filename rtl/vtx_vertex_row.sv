// Vertex row

module vtx_vertex_row #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic [47:0]          fill_bounds,
  input  logic                 fill_valid,
  input  logic [2:0]           fill_write,
  input  logic [2:0]           fill_clear,
  input  logic                 copy_enable,
  input  logic [2:0]           copy_slot,
  input  logic [LANES*12-1:0]  lane_z0,
  input  logic [LANES*12-1:0]  lane_t0,
  output logic [LANES-1:0]     match
);

  // An entry holds {valid, thi, tlo, zhi, zlo}
  logic [48:0] queue_entry [3];
  logic [48:0] active_entry;
  logic [48:0] copy_entry;
  logic [48:0] active_next;

  // Queue slots
  for (genvar k = 0; k < 3; k++) begin : g_slot
    logic [48:0] slot_next;
    logic        slot_enable;

    // Open the slot on a fill write, on a clear of its valid bit and in reset
    assign slot_enable = fill_write[k] | fill_clear[k] | core_reset;

    assign slot_next[47:0] = fill_bounds;
    assign slot_next[48] = fill_write[k] & fill_valid & !core_reset;

    vtx_gated_register #(
      .WIDTH (49)
    ) u_slot (
      .clk     (clk),
      .enable  (slot_enable),
      .scan_en (scan_en),
      .d       (slot_next),
      .q       (queue_entry[k])
    );
  end

  // Select the claimed slot
  always_comb begin
    copy_entry = '0;
    for (int k = 0; k < 3; k++) begin
      copy_entry = copy_entry | (queue_entry[k] & {49{copy_slot[k]}});
    end
  end

  // Active entry
  assign active_next[47:0] = copy_entry[47:0];
  assign active_next[48] = copy_entry[48] & !core_reset;

  vtx_gated_register #(
    .WIDTH (49)
  ) u_active (
    .clk     (clk),
    .enable  (copy_enable | core_reset),
    .scan_en (scan_en),
    .d       (active_next),
    .q       (active_entry)
  );

  // Compare every lane against the active bounds
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [11:0] z0;
    logic signed [11:0] t0;
    logic               z_inside;
    logic               t_inside;

    assign z0 = lane_z0[12*l +: 12];
    assign t0 = lane_t0[12*l +: 12];

    assign z_inside = ($signed(active_entry[11:0]) <= z0) && (z0 <= $signed(active_entry[23:12]));
    assign t_inside = ($signed(active_entry[35:24]) <= t0) && (t0 <= $signed(active_entry[47:36]));

    assign match[l] = active_entry[48] & z_inside & t_inside;
  end

endmodule
