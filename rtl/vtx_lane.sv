// Shower extrapolation lane

module vtx_lane #(
  parameter int COPIES = 4
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [63:0]  record,
  input  logic         record_present,
  input  logic [383:0] path_table,
  output logic [8:0]   cluster,
  output logic         present,
  output logic [11:0]  z0,
  output logic [11:0]  t0,
  output logic         z0_saturated,
  output logic         t0_saturated,
  output logic [COPIES*12-1:0] match_z0,
  output logic [COPIES*12-1:0] match_t0
);

  // Saturate to 12 bits and flag a clipped value
  function automatic logic [12:0] saturate12(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return {1'b1, 12'h7ff};
    end else if (value < -18'sd2048) begin
      return {1'b1, 12'h800};
    end else begin
      return {1'b0, value[11:0]};
    end
  endfunction

  // Radix-4 Booth rows of r times a signed 16-bit multiplier, plus an offset.
  // Each negated row is the complement, and its +1 goes into the last row at
  // the row's weight. The offset fills the low bits of row 7, which are zero.
  function automatic logic [8:0][27:0] booth_rows(input logic [11:0] r, input logic [15:0] multiplier, input logic [13:0] offset);
    logic [16:0] bits;
    logic [2:0]  digit;
    logic [27:0] multiple;
    bits = {multiplier, 1'b0};
    booth_rows = '0;
    for (int i = 0; i < 8; i++) begin
      digit = bits[2*i +: 3];
      case (digit)
        3'b001, 3'b010: multiple = 28'(r);
        3'b011:         multiple = 28'(r) << 1;
        3'b100:         multiple = ~(28'(r) << 1);
        3'b101, 3'b110: multiple = ~28'(r);
        default:        multiple = 28'd0;
      endcase
      booth_rows[i] = multiple << (2 * i);
      booth_rows[8][2*i] = digit == 3'b100 || digit == 3'b101 || digit == 3'b110;
    end
    booth_rows[7][13:0] = offset;
  endfunction

  // Reduce nine rows to a sum row and a carry row with 3:2 compressors. Each
  // compressor takes the three oldest rows of the queue and appends two, which
  // gives a tree four compressors deep.
  function automatic logic [1:0][27:0] compress(input logic [8:0][27:0] rows);
    logic [27:0] queue [23];
    for (int i = 0; i < 9; i++) begin
      queue[i] = rows[i];
    end
    for (int k = 0; k < 7; k++) begin
      queue[9+2*k] = queue[3*k] ^ queue[3*k+1] ^ queue[3*k+2];
      queue[10+2*k] = ((queue[3*k] & queue[3*k+1]) | (queue[3*k] & queue[3*k+2]) | (queue[3*k+1] & queue[3*k+2])) << 1;
    end
    return {queue[22], queue[21]};
  endfunction

  typedef struct packed {
    logic [12:0] z;
    logic [11:0] r;
    logic [13:0] t;
    logic [8:0]  cluster;
    logic        present;
    logic [4:0]  index;
    logic [27:0] rs_sum;
    logic [27:0] rs_carry;
  } stage1_t;

  typedef struct packed {
    logic [12:0] z;
    logic [11:0] r;
    logic [13:0] t;
    logic [8:0]  cluster;
    logic        present;
    logic [11:0] g;
    logic [16:0] rs_rounded;
  } stage2_t;

  typedef struct packed {
    logic [13:0] t;
    logic [8:0]  cluster;
    logic        present;
    logic [17:0] z0_wide;
    logic [23:0] rg_sum;
    logic [23:0] rg_carry;
  } stage3_t;

  typedef struct packed {
    logic [13:0] t;
    logic [8:0]  cluster;
    logic        present;
    logic [12:0] z0;
    logic [14:0] rg_rounded;
  } stage4_t;

  typedef struct packed {
    logic [8:0]  cluster;
    logic        present;
    logic [12:0] z0;
    logic [12:0] t0;
  } stage5_t;

  stage1_t            stage1_next;
  stage1_t            stage1;
  stage2_t            stage2_next;
  stage2_t            stage2;
  stage3_t            stage3_next;
  stage3_t            stage3;
  stage4_t            stage4_next;
  stage4_t            stage4;
  stage5_t            stage5_next;
  stage5_t            stage5;
  logic               stage_enable;
  logic signed [15:0] slope;
  logic        [15:0] slope_negated;
  // Only the index bits of |s| are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [14:0] slope_magnitude;
  logic        [27:0] rs_total;
  logic        [23:0] rg_total;
  logic   [1:0][27:0] rg_rows;
  /* verilator lint_on UNUSEDSIGNAL */
  logic   [1:0][27:0] rs_rows;
  logic signed [17:0] z0_wide;
  logic signed [17:0] t0_wide;

  assign stage_enable = advance | core_reset;

  // S1: table index from |s|, r*s + 1023 reduced to a sum and a carry row.
  // The offset rounds the subtrahend, so z - floor((r*s + 1023) / 2048) is
  // z - r*s rounded half up.
  assign slope = record[40:25];
  assign slope_negated = -slope;
  assign slope_magnitude = !slope[15] ? slope[14:0] : slope_negated[15] ? 15'h7fff : slope_negated[14:0];
  assign rs_rows = compress(booth_rows(record[24:13], record[40:25], 14'd1023));

  assign stage1_next.z = record[12:0];
  assign stage1_next.r = record[24:13];
  assign stage1_next.t = record[54:41];
  assign stage1_next.cluster = record[63:55];
  assign stage1_next.present = record_present;
  assign stage1_next.index = slope_magnitude[14:10];
  assign stage1_next.rs_sum = rs_rows[0];
  assign stage1_next.rs_carry = rs_rows[1];

  vtx_gated_register #(
    .WIDTH ($bits(stage1_t))
  ) u_stage1 (
    .clk     (clk),
    .enable  (stage_enable),
    .scan_en (scan_en),
    .d       (stage1_next),
    .q       (stage1)
  );

  // S2: table read, r*s complete
  assign rs_total = stage1.rs_sum + stage1.rs_carry;

  assign stage2_next.z = stage1.z;
  assign stage2_next.r = stage1.r;
  assign stage2_next.t = stage1.t;
  assign stage2_next.cluster = stage1.cluster;
  assign stage2_next.present = stage1.present;
  assign stage2_next.g = path_table[12*stage1.index +: 12];
  assign stage2_next.rs_rounded = rs_total[27:11];

  vtx_gated_register #(
    .WIDTH ($bits(stage2_t))
  ) u_stage2 (
    .clk     (clk),
    .enable  (stage_enable),
    .scan_en (scan_en),
    .d       (stage2_next),
    .q       (stage2)
  );

  // S3: z0 before saturation, r*g + 255 reduced to a sum and a carry row
  assign z0_wide = $signed({5'd0, stage2.z}) - 18'($signed(stage2.rs_rounded));
  assign rg_rows = compress(booth_rows(stage2.r, {4'd0, stage2.g}, 14'd255));

  assign stage3_next.t = stage2.t;
  assign stage3_next.cluster = stage2.cluster;
  assign stage3_next.present = stage2.present;
  assign stage3_next.z0_wide = z0_wide;
  assign stage3_next.rg_sum = rg_rows[0][23:0];
  assign stage3_next.rg_carry = rg_rows[1][23:0];

  vtx_gated_register #(
    .WIDTH ($bits(stage3_t))
  ) u_stage3 (
    .clk     (clk),
    .enable  (stage_enable),
    .scan_en (scan_en),
    .d       (stage3_next),
    .q       (stage3)
  );

  // S4: z0 saturated, r*g complete
  assign rg_total = stage3.rg_sum + stage3.rg_carry;

  assign stage4_next.t = stage3.t;
  assign stage4_next.cluster = stage3.cluster;
  assign stage4_next.present = stage3.present;
  assign stage4_next.z0 = saturate12(stage3.z0_wide);
  assign stage4_next.rg_rounded = rg_total[23:9];

  vtx_gated_register #(
    .WIDTH ($bits(stage4_t))
  ) u_stage4 (
    .clk     (clk),
    .enable  (stage_enable),
    .scan_en (scan_en),
    .d       (stage4_next),
    .q       (stage4)
  );

  // S5: t0 saturated
  assign t0_wide = 18'($signed(stage4.t)) - $signed({3'd0, stage4.rg_rounded});

  assign stage5_next.cluster = stage4.cluster;
  assign stage5_next.present = stage4.present;
  assign stage5_next.z0 = stage4.z0;
  assign stage5_next.t0 = saturate12(t0_wide);

  vtx_gated_register #(
    .WIDTH ($bits(stage5_t))
  ) u_stage5 (
    .clk     (clk),
    .enable  (stage_enable),
    .scan_en (scan_en),
    .d       (stage5_next),
    .q       (stage5)
  );

  // Copy z0 and t0 for the match array, each copy driving a quarter of the
  // vertex rows. Each copy has clock gates of its own, so synthesis keeps the
  // copies apart instead of merging them into one heavily loaded register.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic [23:0] copy;

    vtx_gated_register #(
      .WIDTH (24)
    ) u_copy (
      .clk     (clk),
      .enable  (stage_enable),
      .scan_en (scan_en),
      .d       ({stage5_next.t0[11:0], stage5_next.z0[11:0]}),
      .q       (copy)
    );

    assign match_z0[12*c +: 12] = copy[11:0];
    assign match_t0[12*c +: 12] = copy[23:12];
  end

  assign cluster = stage5.cluster;
  assign present = stage5.present;
  assign z0 = stage5.z0[11:0];
  assign t0 = stage5.t0[11:0];
  assign z0_saturated = stage5.z0[12];
  assign t0_saturated = stage5.t0[12];

endmodule
