// List queue control

module vtx_list_control (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        advance,
  input  logic        enable,
  input  logic        vertex_handshake,
  input  logic        vertex_last,
  input  logic        fill_beat_valid,
  input  logic        fill_beat_last,
  input  logic [3:0]  fill_beat_index,
  input  logic [2:0]  fill_beat_slot,
  input  logic        stage4_valid,
  input  logic        stage4_start,
  output logic        vertex_ok,
  output logic [3:0]  list_beat,
  output logic [2:0]  list_slot,
  output logic        list_complete,
  output logic [23:0] row_write,
  output logic [23:0] row_clear,
  output logic        copy_enable,
  output logic [2:0]  copy_slot,
  output logic        active_truncated,
  output logic        inc_lists,
  output logic        inc_dropped
);

  logic       in_list;
  logic       list_opens;
  logic       list_closes;
  logic [3:0] list_beat_next;
  logic [2:0] list_slot_next;
  logic [2:0] busy;
  logic [2:0] busy_next;
  logic [2:0] busy_kept;
  logic       ok_held;
  logic       ok_closed;
  logic       vertex_ok_next;
  logic       fill_step;
  logic       fill_write;
  logic [2:0] truncated;

  // Track the list at the vertex port
  assign in_list = list_beat != 4'd0;
  assign list_opens = vertex_handshake & !in_list;
  assign list_closes = vertex_handshake & vertex_last;

  always_comb begin
    if (list_closes) begin
      list_beat_next = 4'd0;
    end else if (vertex_handshake && list_beat != 4'd8) begin
      list_beat_next = list_beat + 4'd1;
    end else begin
      list_beat_next = list_beat;
    end
  end

  assign list_slot_next = list_closes ? {list_slot[1:0], list_slot[2]} : list_slot;

  // Hold a slot from the first beat of its list until the copy
  assign copy_enable = advance & stage4_valid & stage4_start;
  assign busy_kept = busy & ~(copy_slot & {3{copy_enable}});
  assign busy_next = busy_kept | (list_slot & {3{list_opens}});

  // Accept a beat that continues a list or opens one in a free slot. Both
  // outcomes of this cycle's handshake are worked out from registers first,
  // so the late tvalid and tlast inputs pass through one mux only.
  assign ok_held = enable & (in_list | ((busy_kept & list_slot) == 3'd0));
  assign ok_closed = enable & ((busy_kept & {list_slot[1:0], list_slot[2]}) == 3'd0);
  assign vertex_ok_next = !vertex_handshake ? ok_held : vertex_last ? ok_closed : enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      list_beat <= 4'd0;
      list_slot <= 3'b001;
      busy <= 3'd0;
      copy_slot <= 3'b001;
      vertex_ok <= 1'b0;
    end else begin
      list_beat <= list_beat_next;
      list_slot <= list_slot_next;
      busy <= busy_next;
      vertex_ok <= vertex_ok_next;
      if (copy_enable) begin
        copy_slot <= {copy_slot[1:0], copy_slot[2]};
      end
    end
  end

  // Decode the queue writes of the beat in the vertex input register
  assign fill_step = advance & fill_beat_valid;
  assign fill_write = fill_step & !fill_beat_index[3];

  // Row group g of slot k is bit 3g+k, so a row takes three adjacent bits
  for (genvar g = 0; g < 8; g++) begin : g_group
    for (genvar k = 0; k < 3; k++) begin : g_slot
      assign row_write[3*g+k] = fill_write & fill_beat_slot[k] & (fill_beat_index[2:0] == g);

      // Clear the rows above the first beat when a list opens
      if (g == 0) begin : g_first
        assign row_clear[3*g+k] = 1'b0;
      end else begin : g_later
        assign row_clear[3*g+k] = fill_step & fill_beat_slot[k] & (fill_beat_index == 4'd0);
      end
    end
  end

  // Mark lists that lost beats after the eighth
  always_ff @(posedge clk) begin
    if (core_reset) begin
      truncated <= 3'd0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (fill_step && fill_beat_slot[k] && fill_beat_index == 4'd0) begin
          truncated[k] <= 1'b0;
        end else if (fill_step && fill_beat_slot[k] && fill_beat_index[3]) begin
          truncated[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active_truncated <= 1'b0;
    end else if (copy_enable) begin
      active_truncated <= (truncated & copy_slot) != 3'd0;
    end
  end

  // Report completed lists and dropped beats
  assign list_complete = fill_step & fill_beat_last;
  assign inc_lists = list_complete;
  assign inc_dropped = fill_step & fill_beat_index[3];

endmodule
