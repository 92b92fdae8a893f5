// Event counters

module vtx_counters (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        inc_events,
  input  logic [1:0]  inc_showers,
  input  logic [1:0]  inc_untagged,
  input  logic        inc_lists,
  input  logic        inc_dropped,
  input  logic [2:0]  inc_protocol,
  input  logic        clear,
  input  logic        snapshot,
  input  logic [2:0]  read_select,
  output logic [31:0] read_data
);

  localparam int COUNTERS = 6;

  localparam int SEGMENTS = 8;

  logic [7:0]  increment [COUNTERS];
  logic [31:0] count [COUNTERS];
  logic [31:0] held [1:COUNTERS-1];
  logic        count_clk [COUNTERS];
  logic        held_clk [1:COUNTERS-1];
  logic        snapshot_enable;

  // Widen the increments
  assign increment[0] = {7'd0, inc_events};
  assign increment[1] = {6'd0, inc_showers};
  assign increment[2] = {6'd0, inc_untagged};
  assign increment[3] = {7'd0, inc_lists};
  assign increment[4] = {7'd0, inc_dropped};
  assign increment[5] = {5'd0, inc_protocol};

  assign snapshot_enable = snapshot | core_reset;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0]         value;
    logic [31:0]         next_value;
    logic [4:0]          low_sum;
    logic [SEGMENTS-2:1] segment_ones;
    logic [SEGMENTS-2:1] next_segment_ones;
    logic [SEGMENTS-1:1] carry;
    logic                count_enable;
    logic                flag_clk;

    // Count, clear wins over an increment
    assign count_enable = (advance & (increment[i] != 8'd0)) | clear | core_reset;

    // Add the increment, at most 7, to the low nibble
    assign low_sum = {1'b0, value[3:0]} + {1'b0, increment[i][3:0]};
    assign next_value[3:0] = low_sum[3:0];

    // Carry into each upper nibble from registered all-ones flags of the
    // nibbles below it. The flags are registers, so synthesis cannot fold the
    // carry back into a 28-bit ripple chain, as it did with a plain add and
    // with a combinational carry-select alike.
    for (genvar s = 1; s < SEGMENTS; s++) begin : g_segment
      logic [3:0] segment;
      logic [3:0] toggle;

      assign segment = value[4*s +: 4];
      if (s == 1) begin : g_first
        assign carry[s] = low_sum[4];
      end else begin : g_upper
        assign carry[s] = low_sum[4] & (&segment_ones[s-1:1]);
      end
      assign toggle[0] = carry[s];
      for (genvar b = 1; b < 4; b++) begin : g_toggle
        assign toggle[b] = carry[s] & (&segment[b-1:0]);
      end
      assign next_value[4*s +: 4] = segment ^ toggle;

      if (s < SEGMENTS - 1) begin : g_flag
        assign next_segment_ones[s] = &next_value[4*s +: 4];
      end
    end

    vtx_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk[i])
    );

    always_ff @(posedge count_clk[i]) begin
      if (core_reset || clear) begin
        value <= 32'd0;
      end else begin
        value <= next_value;
      end
    end

    // Keep the all-ones flags with the count
    vtx_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      if (core_reset || clear) begin
        segment_ones <= '0;
      end else begin
        segment_ones <= next_segment_ones;
      end
    end

    assign count[i] = value;

    // Take the snapshot before this cycle's increment
    if (i > 0) begin : g_held
      logic [31:0] copy;

      vtx_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (snapshot_enable),
        .test_enable (scan_en),
        .gated_clk   (held_clk[i])
      );

      always_ff @(posedge held_clk[i]) begin
        if (core_reset) begin
          copy <= 32'd0;
        end else begin
          copy <= value;
        end
      end

      assign held[i] = copy;
    end
  end

  // Return EVENTS from the live count, which is the value that its read copies
  // into the snapshot, so no EVENTS snapshot register is kept
  always_comb begin
    case (read_select)
      3'd0:    read_data = count[0];
      3'd1:    read_data = held[1];
      3'd2:    read_data = held[2];
      3'd3:    read_data = held[3];
      3'd4:    read_data = held[4];
      default: read_data = held[5];
    endcase
  end

endmodule
