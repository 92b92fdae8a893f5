// Tag output and advance

module vtx_tag_output #(
  parameter int LANES = 3,
  parameter int COUNT_BITS = $clog2(LANES + 1)
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  m_tag_ready,
  output logic                  advance,
  input  logic                  stage5_valid,
  input  logic                  stage5_start,
  input  logic                  stage5_last,
  input  logic [LANES*48-1:0]   tags,
  input  logic [LANES-1:0]      tags_present,
  output logic [LANES*48-1:0]   m_tag_data,
  output logic [LANES-1:0]      m_tag_keep,
  output logic                  m_tag_last,
  output logic [15:0]           m_tag_untagged,
  output logic                  m_tag_valid,
  output logic                  inc_events,
  output logic [COUNT_BITS-1:0] inc_showers,
  output logic [COUNT_BITS-1:0] inc_untagged
);

  logic                  stage6_valid;
  logic                  stage6_start;
  logic                  stage6_last;
  logic                  stage7_valid;
  logic                  stage7_start;
  logic                  stage7_last;
  logic [16:0]           untagged_sum;
  logic [15:0]           untagged_next;
  logic [COUNT_BITS-1:0] tags_untagged;
  logic [COUNT_BITS-1:0] tags_counted;

  // Register the sorter's ready at the port
  always_ff @(posedge clk) begin
    if (core_reset) begin
      advance <= 1'b0;
    end else begin
      advance <= m_tag_ready;
    end
  end

  // Carry the beat flags through S6 and S7
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
    end else if (advance) begin
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage6_start <= stage5_start;
      stage6_last <= stage5_last;
      stage7_start <= stage6_start;
      stage7_last <= stage6_last;
    end
  end

  // S8: output register
  vtx_gated_register #(
    .WIDTH (LANES*48)
  ) u_output (
    .clk     (clk),
    .enable  (advance | core_reset),
    .scan_en (scan_en),
    .d       (tags),
    .q       (m_tag_data)
  );

  // Accumulate untagged showers in the output register, restarting at the
  // first beat of an event. Its gate opens only for valid beats, so the count
  // holds through bubbles.
  assign untagged_sum = (stage7_start ? 17'd0 : 17'(m_tag_untagged)) + 17'(tags_untagged);
  assign untagged_next = untagged_sum[16] ? 16'hffff : untagged_sum[15:0];

  vtx_gated_register #(
    .WIDTH (16)
  ) u_untagged (
    .clk     (clk),
    .enable  ((advance & stage7_valid) | core_reset),
    .scan_en (scan_en),
    .d       (untagged_next),
    .q       (m_tag_untagged)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      m_tag_valid <= 1'b0;
      m_tag_last <= 1'b0;
      m_tag_keep <= '0;
    end else if (advance) begin
      m_tag_valid <= stage7_valid;
      m_tag_last <= stage7_valid & stage7_last;
      m_tag_keep <= tags_present & {LANES{stage7_valid}};
    end
  end

  // Count what enters the output register
  always_comb begin
    tags_counted = '0;
    tags_untagged = '0;
    for (int i = 0; i < LANES; i++) begin
      tags_counted = tags_counted + COUNT_BITS'(tags_present[i]);
      tags_untagged = tags_untagged + COUNT_BITS'(tags[48*i+20]);
    end
  end

  assign inc_events = advance & stage7_valid & stage7_last;
  assign inc_showers = (advance && stage7_valid) ? tags_counted : '0;
  assign inc_untagged = (advance && stage7_valid) ? tags_untagged : '0;

endmodule
