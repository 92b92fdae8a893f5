// Tag encoder

module vtx_tag_encoder (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [31:0] match,
  input  logic [8:0]  cluster,
  input  logic        present,
  input  logic [11:0] z0,
  input  logic [11:0] t0,
  input  logic        z0_saturated,
  input  logic        t0_saturated,
  input  logic        truncated,
  output logic [47:0] tag,
  output logic        tag_present
);

  typedef struct packed {
    logic [31:0] match;
    logic [8:0]  cluster;
    logic        present;
    logic [11:0] z0;
    logic [11:0] t0;
    logic        z0_saturated;
    logic        t0_saturated;
    logic        truncated;
  } stage6_t;

  typedef struct packed {
    logic [47:0] tag;
    logic        present;
  } stage7_t;

  stage6_t     stage6_next;
  stage6_t     stage6;
  stage7_t     stage7_next;
  stage7_t     stage7;
  logic        stage_enable;
  logic [31:0] below;
  logic [31:0] lowest;
  logic [4:0]  index;
  logic [5:0]  count;
  logic [1:0]  pair_count [16];
  logic [2:0]  quad_count [8];
  logic [3:0]  octet_count [4];
  logic [4:0]  half_count [2];
  logic        none;

  assign stage_enable = advance | core_reset;

  // S6: match vector against the active list
  assign stage6_next.match = match;
  assign stage6_next.cluster = cluster;
  assign stage6_next.present = present;
  assign stage6_next.z0 = z0;
  assign stage6_next.t0 = t0;
  assign stage6_next.z0_saturated = z0_saturated;
  assign stage6_next.t0_saturated = t0_saturated;
  assign stage6_next.truncated = truncated;

  vtx_gated_register #(
    .WIDTH ($bits(stage6_t))
  ) u_stage6 (
    .clk     (clk),
    .enable  (stage_enable),
    .scan_en (scan_en),
    .d       (stage6_next),
    .q       (stage6)
  );

  // S7: isolate the lowest match by a prefix OR, then encode its index
  always_comb begin
    below = stage6.match << 1;
    for (int span = 1; span < 32; span = span * 2) begin
      below = below | (below << span);
    end
  end

  assign lowest = stage6.match & ~below;

  always_comb begin
    index = 5'd0;
    for (int v = 0; v < 32; v++) begin
      index = index | (lowest[v] ? 5'(v) : 5'd0);
    end
  end

  // Count the matches in a tree of pairwise sums, so the count is five
  // small adds deep rather than a chain of 32
  for (genvar p = 0; p < 16; p++) begin : g_pair
    assign pair_count[p] = 2'(stage6.match[2*p]) + 2'(stage6.match[2*p+1]);
  end

  for (genvar q = 0; q < 8; q++) begin : g_quad
    assign quad_count[q] = 3'(pair_count[2*q]) + 3'(pair_count[2*q+1]);
  end

  for (genvar o = 0; o < 4; o++) begin : g_octet
    assign octet_count[o] = 4'(quad_count[2*o]) + 4'(quad_count[2*o+1]);
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_count[h] = 5'(octet_count[2*h]) + 5'(octet_count[2*h+1]);
  end

  assign count = 6'(half_count[0]) + 6'(half_count[1]);

  assign none = stage6.match == 32'd0;

  // Build the tag record, all zero for an absent shower
  assign stage7_next.tag = stage6.present ? {stage6.truncated, stage6.t0_saturated, stage6.z0_saturated, stage6.t0, stage6.z0, none, count, index, stage6.cluster} : 48'd0;
  assign stage7_next.present = stage6.present;

  vtx_gated_register #(
    .WIDTH ($bits(stage7_t))
  ) u_stage7 (
    .clk     (clk),
    .enable  (stage_enable),
    .scan_en (scan_en),
    .d       (stage7_next),
    .q       (stage7)
  );

  assign tag = stage7.tag;
  assign tag_present = stage7.present;

endmodule
