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
  logic [4:0]            untagged_low;
  logic [15:0]           untagged_sum;
  logic [15:0]           untagged_next;
  logic [3:1]            untagged_carry;
  logic                  untagged_full;
  logic [3:1]            untagged_ones;
  logic [3:1]            next_untagged_ones;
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
  // The add reaches the upper nibbles through registered all-ones flags, so
  // no carry chain is longer than the low nibble's add.
  assign untagged_low = {1'b0, m_tag_untagged[3:0]} + 5'(tags_untagged);
  assign untagged_carry[1] = untagged_low[4];
  assign untagged_carry[2] = untagged_low[4] & untagged_ones[1];
  assign untagged_carry[3] = untagged_low[4] & untagged_ones[1] & untagged_ones[2];
  assign untagged_full = untagged_carry[3] & untagged_ones[3];

  for (genvar n = 1; n < 4; n++) begin : g_nibble
    logic [3:0] nibble;
    logic [3:0] toggle;

    assign nibble = m_tag_untagged[4*n +: 4];
    assign toggle[0] = untagged_carry[n];
    for (genvar b = 1; b < 4; b++) begin : g_toggle
      assign toggle[b] = untagged_carry[n] & (&nibble[b-1:0]);
    end
    assign untagged_sum[4*n +: 4] = nibble ^ toggle;
    assign next_untagged_ones[n] = &untagged_next[4*n +: 4];
  end

  assign untagged_sum[3:0] = untagged_low[3:0];

  // Restart at an event's first beat, saturate at 65535
  always_comb begin
    if (stage7_start) begin
      untagged_next = 16'(tags_untagged);
    end else if (untagged_full) begin
      untagged_next = 16'hffff;
    end else begin
      untagged_next = untagged_sum;
    end
  end

  vtx_gated_register #(
    .WIDTH (16)
  ) u_untagged (
    .clk     (clk),
    .enable  ((advance & stage7_valid) | core_reset),
    .scan_en (scan_en),
    .d       (untagged_next),
    .q       (m_tag_untagged)
  );

  // Keep the all-ones flags of the upper nibbles with the count
  vtx_gated_register #(
    .WIDTH (3)
  ) u_untagged_ones (
    .clk     (clk),
    .enable  ((advance & stage7_valid) | core_reset),
    .scan_en (scan_en),
    .d       (next_untagged_ones),
    .q       (untagged_ones)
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
