// Event counters

module vtx_counters (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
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

  localparam int SEGMENTS = 4;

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
    logic [8:0]          low_sum;
    logic [SEGMENTS-2:1] all_ones;
    logic [SEGMENTS-1:1] carry;
    logic                count_enable;

    // Count, clear wins over an increment
    assign count_enable = (increment[i] != 8'd0) | clear | core_reset;

    // Add the increment to the low byte
    assign low_sum = {1'b0, value[7:0]} + {1'b0, increment[i]};
    assign next_value[7:0] = low_sum[7:0];

    // Carry-select the upper bytes, so the carry chain is one byte long and
    // each byte's increment is formed from the register alone. The increment
    // is written as toggles rather than an add, because synthesis turns a
    // selected add back into one 32-bit ripple adder.
    assign carry[1] = low_sum[8];
    for (genvar s = 1; s < SEGMENTS; s++) begin : g_segment
      logic [7:0] segment;
      logic [7:0] toggle;

      assign segment = value[8*s +: 8];
      assign toggle[0] = carry[s];
      for (genvar b = 1; b < 8; b++) begin : g_toggle
        assign toggle[b] = carry[s] & (&segment[b-1:0]);
      end
      assign next_value[8*s +: 8] = segment ^ toggle;

      if (s + 1 < SEGMENTS) begin : g_carry
        assign all_ones[s] = &segment;
        assign carry[s+1] = carry[s] & all_ones[s];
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
