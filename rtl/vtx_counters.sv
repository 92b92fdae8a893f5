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

  logic [31:0] increment [COUNTERS];
  logic [31:0] count [COUNTERS];
  logic [31:0] held [1:COUNTERS-1];
  logic        count_clk [COUNTERS];
  logic        held_clk [1:COUNTERS-1];
  logic        snapshot_enable;

  // Widen the increments
  assign increment[0] = {31'd0, inc_events};
  assign increment[1] = {30'd0, inc_showers};
  assign increment[2] = {30'd0, inc_untagged};
  assign increment[3] = {31'd0, inc_lists};
  assign increment[4] = {31'd0, inc_dropped};
  assign increment[5] = {29'd0, inc_protocol};

  assign snapshot_enable = snapshot | core_reset;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] value;
    logic        count_enable;

    // Count, clear wins over an increment
    assign count_enable = (increment[i] != 32'd0) | clear | core_reset;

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
        value <= value + increment[i];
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
