// Shower input and event claims

module vtx_shower_input #(
  parameter int LANES = 3,
  parameter int ERROR_BITS = $clog2(LANES + 1)
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic                 enable,
  input  logic                 list_complete,
  input  logic [LANES*64-1:0]  s_shower_tdata,
  input  logic [LANES*8-1:0]   s_shower_tkeep,
  input  logic                 s_shower_tlast,
  input  logic                 s_shower_tvalid,
  output logic                 s_shower_tready,
  output logic [LANES*64-1:0]  records,
  output logic [LANES-1:0]     present,
  output logic                 stage4_valid,
  output logic                 stage4_start,
  output logic                 stage5_valid,
  output logic                 stage5_start,
  output logic                 stage5_last,
  output logic [ERROR_BITS-1:0] protocol_errors
);

  typedef struct packed {
    logic [LANES*64-1:0] records;
    logic [LANES-1:0]    present;
    logic [ERROR_BITS-1:0] errors;
    logic                start;
    logic                last;
  } beat_t;

  beat_t            beat_next;
  beat_t            beat;
  logic             shower_ok;
  logic             shower_ok_next;
  logic             shower_handshake;
  logic             at_start;
  logic             at_start_next;
  logic             claim;
  logic [1:0]       available;
  logic [1:0]       available_next;
  logic [LANES-1:0] partial;
  logic [5:0]       flag_valid;
  logic [5:1]       flag_start;
  logic [5:1]       flag_last;

  // Accept a beat
  assign s_shower_tready = advance & shower_ok;
  assign shower_handshake = s_shower_tvalid & s_shower_tready;

  // Claim a complete list with the first beat of an event
  assign claim = shower_handshake & at_start;
  assign at_start_next = shower_handshake ? s_shower_tlast : at_start;
  assign available_next = available + 2'(list_complete) - 2'(claim);
  assign shower_ok_next = enable & (!at_start_next | (available_next != 2'd0));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      at_start <= 1'b1;
      available <= 2'd0;
      shower_ok <= 1'b0;
    end else begin
      at_start <= at_start_next;
      available <= available_next;
      shower_ok <= shower_ok_next;
    end
  end

  // Decode the keep bits of each record
  for (genvar i = 0; i < LANES; i++) begin : g_keep
    assign beat_next.present[i] = &s_shower_tkeep[8*i +: 8];
    assign partial[i] = |s_shower_tkeep[8*i +: 8] & !beat_next.present[i];
  end

  always_comb begin
    beat_next.errors = '0;
    for (int i = 0; i < LANES; i++) begin
      beat_next.errors = beat_next.errors + ERROR_BITS'(partial[i]);
    end
  end

  assign beat_next.records = s_shower_tdata;
  assign beat_next.start = at_start;
  assign beat_next.last = s_shower_tlast;

  // Shower input register
  vtx_gated_register #(
    .WIDTH ($bits(beat_t))
  ) u_beat (
    .clk     (clk),
    .enable  (advance | core_reset),
    .scan_en (scan_en),
    .d       (beat_next),
    .q       (beat)
  );

  assign records = beat.records;
  assign present = beat.present;

  // Carry the beat flags beside the lanes
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flag_valid <= 6'd0;
    end else if (advance) begin
      flag_valid <= {flag_valid[4:0], shower_handshake};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      flag_start <= {flag_start[4:1], beat.start};
      flag_last <= {flag_last[4:1], beat.last};
    end
  end

  assign stage4_valid = flag_valid[4];
  assign stage4_start = flag_start[4];
  assign stage5_valid = flag_valid[5];
  assign stage5_start = flag_start[5];
  assign stage5_last = flag_last[5];

  // Count partly kept records once, as the beat leaves the register
  assign protocol_errors = flag_valid[0] ? beat.errors : '0;

endmodule
