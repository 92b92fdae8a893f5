// Vertex tagger

module vtx_tagger #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic [LANES*64-1:0] s_shower_tdata,
  input  logic [LANES*8-1:0]  s_shower_tkeep,
  input  logic                s_shower_tlast,
  input  logic                s_shower_tvalid,
  output logic                s_shower_tready,
  input  logic [95:0]         s_vertex_tdata,
  input  logic [11:0]         s_vertex_tkeep,
  input  logic                s_vertex_tlast,
  input  logic                s_vertex_tvalid,
  output logic                s_vertex_tready,
  output logic [LANES*48-1:0] m_tag_data,
  output logic [LANES-1:0]    m_tag_keep,
  output logic                m_tag_last,
  output logic [15:0]         m_tag_untagged,
  output logic                m_tag_valid,
  input  logic                m_tag_ready,
  input  logic [11:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,
  input  logic                scan_en,
  // Scan chains are stitched in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
);

  localparam int VERTICES = 32;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  logic                  core_reset;
  logic                  apb_reset;
  logic                  advance;

  logic                  req;
  logic [9:0]            req_addr;
  logic                  req_write;
  logic [31:0]           req_wdata;
  logic                  ack;
  logic [31:0]           core_rdata;
  logic                  enable;
  logic [7:0]            hz;
  logic [7:0]            ht;
  logic [383:0]          path_table;

  logic                  inc_events;
  logic [COUNT_BITS-1:0] inc_showers;
  logic [COUNT_BITS-1:0] inc_untagged;
  logic                  inc_lists;
  logic                  inc_dropped;
  logic [COUNT_BITS-1:0] shower_errors;
  logic [2:0]            vertex_errors;
  logic [2:0]            protocol_errors;

  logic [LANES*64-1:0]   records;
  logic [LANES-1:0]      records_present;
  logic                  stage4_valid;
  logic                  stage4_start;
  logic                  stage5_valid;
  logic                  stage5_start;
  logic                  stage5_last;

  logic [8:0]            lane_cluster [LANES];
  logic [LANES-1:0]      lane_present;
  localparam int COPIES = 4;

  logic [LANES*12-1:0]   lane_z0;
  logic [LANES*12-1:0]   lane_t0;
  logic [LANES*12-1:0]   copy_z0 [COPIES];
  logic [LANES*12-1:0]   copy_t0 [COPIES];
  logic [LANES-1:0]      lane_z0_saturated;
  logic [LANES-1:0]      lane_t0_saturated;

  logic                  vertex_ok;
  logic                  vertex_handshake;
  logic [3:0]            list_beat;
  logic [2:0]            list_slot;
  logic                  list_complete;
  logic                  fill_beat_valid;
  logic                  fill_beat_last;
  logic [3:0]            fill_beat_index;
  logic [2:0]            fill_beat_slot;
  logic [191:0]          fill_bounds;
  logic [3:0]            fill_entry_valid;
  logic [23:0]           row_write;
  logic [23:0]           row_clear;
  logic                  copy_enable;
  logic [2:0]            copy_slot;
  logic                  active_truncated;

  logic [LANES-1:0]      row_match [VERTICES];
  logic [LANES*48-1:0]   tags;
  logic [LANES-1:0]      tags_present;

  assign scan_out = 8'd0;

  // Resets
  vtx_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .reset       (core_reset)
  );

  vtx_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .reset       (apb_reset)
  );

  // Register access
  assign protocol_errors = 3'(shower_errors) + vertex_errors;

  vtx_apb_bridge u_apb_bridge (
    .pclk             (pclk),
    .reset            (apb_reset),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .core_reset_async (core_reset),
    .req              (req),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack_async        (ack),
    .core_rdata       (core_rdata)
  );

  vtx_config u_config (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .advance      (advance),
    .req_async    (req),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .rdata        (core_rdata),
    .inc_events   (inc_events),
    .inc_showers  (inc_showers),
    .inc_untagged (inc_untagged),
    .inc_lists    (inc_lists),
    .inc_dropped  (inc_dropped),
    .inc_protocol (protocol_errors),
    .enable       (enable),
    .hz           (hz),
    .ht           (ht),
    .path_table   (path_table)
  );

  // Shower input
  vtx_shower_input #(
    .LANES (LANES)
  ) u_shower_input (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .advance         (advance),
    .enable          (enable),
    .list_complete   (list_complete),
    .s_shower_tdata  (s_shower_tdata),
    .s_shower_tkeep  (s_shower_tkeep),
    .s_shower_tlast  (s_shower_tlast),
    .s_shower_tvalid (s_shower_tvalid),
    .s_shower_tready (s_shower_tready),
    .records         (records),
    .present         (records_present),
    .stage4_valid    (stage4_valid),
    .stage4_start    (stage4_start),
    .stage5_valid    (stage5_valid),
    .stage5_start    (stage5_start),
    .stage5_last     (stage5_last),
    .protocol_errors (shower_errors)
  );

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [COPIES*12-1:0] match_z0;
    logic [COPIES*12-1:0] match_t0;

    vtx_lane #(
      .COPIES (COPIES)
    ) u_lane (
      .clk            (clk),
      .core_reset     (core_reset),
      .scan_en        (scan_en),
      .advance        (advance),
      .record         (records[64*l +: 64]),
      .record_present (records_present[l]),
      .path_table     (path_table),
      .cluster        (lane_cluster[l]),
      .present        (lane_present[l]),
      .z0             (lane_z0[12*l +: 12]),
      .t0             (lane_t0[12*l +: 12]),
      .z0_saturated   (lane_z0_saturated[l]),
      .t0_saturated   (lane_t0_saturated[l]),
      .match_z0       (match_z0),
      .match_t0       (match_t0)
    );

    // Gather each copy of every lane for its quarter of the rows
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      assign copy_z0[c][12*l +: 12] = match_z0[12*c +: 12];
      assign copy_t0[c][12*l +: 12] = match_t0[12*c +: 12];
    end
  end

  // Vertex input and list queue
  vtx_vertex_input u_vertex_input (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .advance          (advance),
    .s_vertex_tdata   (s_vertex_tdata),
    .s_vertex_tkeep   (s_vertex_tkeep),
    .s_vertex_tlast   (s_vertex_tlast),
    .s_vertex_tvalid  (s_vertex_tvalid),
    .s_vertex_tready  (s_vertex_tready),
    .vertex_ok        (vertex_ok),
    .list_beat        (list_beat),
    .list_slot        (list_slot),
    .hz               (hz),
    .ht               (ht),
    .vertex_handshake (vertex_handshake),
    .fill_beat_valid  (fill_beat_valid),
    .fill_beat_last   (fill_beat_last),
    .fill_beat_index  (fill_beat_index),
    .fill_beat_slot   (fill_beat_slot),
    .fill_bounds      (fill_bounds),
    .fill_entry_valid (fill_entry_valid),
    .protocol_errors  (vertex_errors)
  );

  vtx_list_control u_list_control (
    .clk              (clk),
    .core_reset       (core_reset),
    .advance          (advance),
    .enable           (enable),
    .vertex_handshake (vertex_handshake),
    .vertex_last      (s_vertex_tlast),
    .fill_beat_valid  (fill_beat_valid),
    .fill_beat_last   (fill_beat_last),
    .fill_beat_index  (fill_beat_index),
    .fill_beat_slot   (fill_beat_slot),
    .stage4_valid     (stage4_valid),
    .stage4_start     (stage4_start),
    .vertex_ok        (vertex_ok),
    .list_beat        (list_beat),
    .list_slot        (list_slot),
    .list_complete    (list_complete),
    .row_write        (row_write),
    .row_clear        (row_clear),
    .copy_enable      (copy_enable),
    .copy_slot        (copy_slot),
    .active_truncated (active_truncated),
    .inc_lists        (inc_lists),
    .inc_dropped      (inc_dropped)
  );

  // Vertex rows, each with its queue entries, active entry and comparators
  for (genvar v = 0; v < VERTICES; v++) begin : u_row
    vtx_vertex_row #(
      .LANES (LANES)
    ) u_vertex_row (
      .clk         (clk),
      .core_reset  (core_reset),
      .scan_en     (scan_en),
      .fill_bounds (fill_bounds[48*(v%4) +: 48]),
      .fill_valid  (fill_entry_valid[v%4]),
      .fill_write  (row_write[3*(v/4) +: 3]),
      .fill_clear  (row_clear[3*(v/4) +: 3]),
      .copy_enable (copy_enable),
      .copy_slot   (copy_slot),
      .lane_z0     (copy_z0[v*COPIES/VERTICES]),
      .lane_t0     (copy_t0[v*COPIES/VERTICES]),
      .match       (row_match[v])
    );
  end

  // Encoders
  for (genvar l = 0; l < LANES; l++) begin : g_encoder
    logic [VERTICES-1:0] match;

    for (genvar v = 0; v < VERTICES; v++) begin : g_vertex
      assign match[v] = row_match[v][l];
    end

    vtx_tag_encoder u_encoder (
      .clk          (clk),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .advance      (advance),
      .match        (match),
      .cluster      (lane_cluster[l]),
      .present      (lane_present[l]),
      .z0           (lane_z0[12*l +: 12]),
      .t0           (lane_t0[12*l +: 12]),
      .z0_saturated (lane_z0_saturated[l]),
      .t0_saturated (lane_t0_saturated[l]),
      .truncated    (active_truncated),
      .tag          (tags[48*l +: 48]),
      .tag_present  (tags_present[l])
    );
  end

  // Output
  vtx_tag_output #(
    .LANES (LANES)
  ) u_tag_output (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .m_tag_ready    (m_tag_ready),
    .advance        (advance),
    .stage5_valid   (stage5_valid),
    .stage5_start   (stage5_start),
    .stage5_last    (stage5_last),
    .tags           (tags),
    .tags_present   (tags_present),
    .m_tag_data     (m_tag_data),
    .m_tag_keep     (m_tag_keep),
    .m_tag_last     (m_tag_last),
    .m_tag_untagged (m_tag_untagged),
    .m_tag_valid    (m_tag_valid),
    .inc_events     (inc_events),
    .inc_showers    (inc_showers),
    .inc_untagged   (inc_untagged)
  );

endmodule
