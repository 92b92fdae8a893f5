// Vertex input and bounds

module vtx_vertex_input (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [95:0]  s_vertex_tdata,
  input  logic [11:0]  s_vertex_tkeep,
  input  logic         s_vertex_tlast,
  input  logic         s_vertex_tvalid,
  output logic         s_vertex_tready,
  input  logic         vertex_ok,
  input  logic [3:0]   list_beat,
  input  logic [2:0]   list_slot,
  input  logic [7:0]   hz,
  input  logic [7:0]   ht,
  output logic         vertex_handshake,
  output logic         fill_beat_valid,
  output logic         fill_beat_last,
  output logic [3:0]   fill_beat_index,
  output logic [2:0]   fill_beat_slot,
  output logic [191:0] fill_bounds,
  output logic [3:0]   fill_entry_valid,
  output logic [2:0]   protocol_errors
);

  // Saturate a 13-bit sum to 12 bits
  function automatic logic [11:0] saturate12(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'h7ff;
    end else if (value < -13'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  typedef struct packed {
    logic [95:0] data;
    logic [3:0]  entry_valid;
    logic [2:0]  errors;
    logic        last;
    logic [3:0]  index;
    logic [2:0]  slot;
    logic [7:0]  hz;
    logic [7:0]  ht;
  } beat_t;

  beat_t       beat_next;
  beat_t       beat;
  logic [3:0]  entry_partial;

  // Accept a beat
  assign s_vertex_tready = advance & vertex_ok;
  assign vertex_handshake = s_vertex_tvalid & s_vertex_tready;

  // Decode the keep bits of each entry
  for (genvar j = 0; j < 4; j++) begin : g_keep
    assign beat_next.entry_valid[j] = &s_vertex_tkeep[3*j +: 3];
    assign entry_partial[j] = |s_vertex_tkeep[3*j +: 3] & !beat_next.entry_valid[j];
  end

  assign beat_next.data = s_vertex_tdata;
  assign beat_next.errors = 3'(entry_partial[0]) + 3'(entry_partial[1]) + 3'(entry_partial[2]) + 3'(entry_partial[3]);
  assign beat_next.last = s_vertex_tlast;
  assign beat_next.index = list_beat;
  assign beat_next.slot = list_slot;
  assign beat_next.hz = hz;
  assign beat_next.ht = ht;

  // Vertex input register
  vtx_gated_register #(
    .WIDTH ($bits(beat_t))
  ) u_beat (
    .clk     (clk),
    .enable  (advance | core_reset),
    .scan_en (scan_en),
    .d       (beat_next),
    .q       (beat)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_beat_valid <= 1'b0;
    end else if (advance) begin
      fill_beat_valid <= vertex_handshake;
    end
  end

  assign fill_beat_last = beat.last;
  assign fill_beat_index = beat.index;
  assign fill_beat_slot = beat.slot;
  assign fill_entry_valid = beat.entry_valid;

  // Turn each entry into its bounds, {thi, tlo, zhi, zlo}
  for (genvar j = 0; j < 4; j++) begin : g_bounds
    logic signed [11:0] z;
    logic signed [11:0] t;
    logic signed [12:0] z_wide;
    logic signed [12:0] t_wide;
    logic signed [12:0] hz_wide;
    logic signed [12:0] ht_wide;

    assign z = beat.data[24*j +: 12];
    assign t = beat.data[24*j+12 +: 12];
    assign z_wide = 13'(z);
    assign t_wide = 13'(t);
    assign hz_wide = $signed({5'd0, beat.hz});
    assign ht_wide = $signed({5'd0, beat.ht});

    assign fill_bounds[48*j +: 12] = saturate12(z_wide - hz_wide);
    assign fill_bounds[48*j+12 +: 12] = saturate12(z_wide + hz_wide);
    assign fill_bounds[48*j+24 +: 12] = saturate12(t_wide - ht_wide);
    assign fill_bounds[48*j+36 +: 12] = saturate12(t_wide + ht_wide);
  end

  // Count partly kept entries once, as the beat leaves the register
  assign protocol_errors = fill_beat_valid ? beat.errors : 3'd0;

endmodule
