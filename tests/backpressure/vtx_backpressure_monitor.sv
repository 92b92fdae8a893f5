// Backpressure scoreboard
module vtx_backpressure_monitor
  import vtx_tagger_tb_model::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic [191:0] s_shower_tdata,
  input logic [23:0]  s_shower_tkeep,
  input logic         s_shower_tlast,
  input logic         s_shower_tvalid,
  input logic         s_shower_tready,
  input logic [143:0] m_tag_data,
  input logic [2:0]   m_tag_keep,
  input logic         m_tag_last,
  input logic         m_tag_valid,
  input logic         m_tag_ready,
  input logic [11:0]  table_model [32],
  input int           current_phase,
  input int           ready_mode,
  input int           random_mode,
  input int           ready_percent,
  input int           ready_longest_run,
  input int           seed
);

  // Cluster ID, z0, t0 and both saturation flags. Vertex index, count, no-vertex and truncation depend on the
  // event's list and are left to the testbench's own model.
  localparam logic [47:0] FIELDS = {1'b0, {26{1'b1}}, 12'b0, {9{1'b1}}};
  localparam int LOOKAHEAD = 64;

  typedef struct {
    logic [147:0] key;
    int           records;
    int           accept_cycle;
    bit           steady;
    bit           loaded;
  } beat_t;

  beat_t pending[$];
  int cycle = 0;
  logic [3:0] reset_history = 4'b0000;
  bit advance = 1'b0;
  bit shown = 1'b0;
  bit taken_before = 1'b0;
  logic [147:0] previous_key = '0;

  // Totals
  int beats_sent = 0;
  int records_sent = 0;
  int records_checked = 0;
  int records_lost = 0;
  int records_duplicated = 0;
  int records_altered = 0;
  int beats_lost = 0;
  int beats_duplicated = 0;
  int beats_altered = 0;

  // Sections without and with backpressure
  int steady_records = 0;
  int steady_first = -1;
  int steady_last = -1;
  int steady_latency = 0;
  int loaded_records = 0;
  int loaded_first = -1;
  int loaded_last = -1;
  int loaded_latency = 0;
  int loaded_cycles = 0;
  int loaded_ready_low = 0;
  int pattern_percent = -1;
  int pattern_run = -1;

  function automatic logic [47:0] expected_record(logic [63:0] shower);
    longint z0_wide;
    longint t0_wide;
    longint z0;
    longint t0;
    z0_wide = z0_exact(shower);
    t0_wide = t0_exact(shower, table_model[table_index(shower[40:25])]);
    z0 = saturate12(z0_wide);
    t0 = saturate12(t0_wide);
    return {1'b0, t0 != t0_wide, z0 != z0_wide, 12'(t0), 12'(z0), 12'b0, shower[63:55]};
  endfunction

  function automatic logic [147:0] output_key();
    logic [143:0] data;
    for (int i = 0; i < 3; i++) begin
      /* verilator unroll_disable */
      data[48 * i +: 48] = m_tag_data[48 * i +: 48] & FIELDS;
    end
    return {m_tag_last, m_tag_keep, data};
  endfunction

  // Count the records in which two beats differ, at least one
  function automatic int records_differing(logic [147:0] seen, logic [147:0] expected);
    int count;
    count = 0;
    for (int i = 0; i < 3; i++) begin
      /* verilator unroll_disable */
      if (seen[48 * i +: 48] != expected[48 * i +: 48] || seen[144 + i] != expected[144 + i])
        count = count + 1;
    end
    return count > 0 ? count : 1;
  endfunction

  function automatic void drop_head(string reason);
    $display("BACKPRESSURE error cycle %0d: %s beat accepted in cycle %0d with %0d records", cycle, reason,
             pending[0].accept_cycle, pending[0].records);
    void'(pending.pop_front());
  endfunction

  // Take one output beat in order, and sort any difference into lost, duplicated or altered records
  function automatic void take_output();
    logic [147:0] key;
    int found;
    key = output_key();
    if (pending.size() > 0 && key == pending[0].key) begin
      records_checked = records_checked + pending[0].records;
      void'(pending.pop_front());
    end else if (taken_before && key == previous_key) begin
      beats_duplicated = beats_duplicated + 1;
      records_duplicated = records_duplicated + popcount3(m_tag_keep);
      $display("BACKPRESSURE error cycle %0d: the previous output beat was taken again", cycle);
    end else if (pending.size() == 0) begin
      beats_duplicated = beats_duplicated + 1;
      records_duplicated = records_duplicated + popcount3(m_tag_keep);
      $display("BACKPRESSURE error cycle %0d: an output beat was taken with none due", cycle);
    end else begin
      found = -1;
      for (int j = 1; j < pending.size() && j <= LOOKAHEAD; j++) begin
        /* verilator unroll_disable */
        if (key == pending[j].key) begin
          found = j;
          break;
        end
      end
      if (found > 0) begin
        repeat (found) begin
          beats_lost = beats_lost + 1;
          records_lost = records_lost + pending[0].records;
          drop_head("lost the");
        end
        records_checked = records_checked + pending[0].records;
        void'(pending.pop_front());
      end else begin
        beats_altered = beats_altered + 1;
        records_altered = records_altered + records_differing(key, pending[0].key);
        drop_head("altered the");
      end
    end
    taken_before = 1'b1;
    previous_key = key;
  endfunction

  function automatic void accept_shower();
    beat_t beat;
    logic [143:0] data;
    int records;
    records = 0;
    data = '0;
    for (int i = 0; i < 3; i++) begin
      /* verilator unroll_disable */
      if (s_shower_tkeep[8 * i +: 8] == 8'hFF) begin
        data[48 * i +: 48] = expected_record(s_shower_tdata[64 * i +: 64]);
        records = records + 1;
      end
    end
    beat.key = {s_shower_tlast, 3'(0), data};
    for (int i = 0; i < 3; i++) begin
      /* verilator unroll_disable */
      beat.key[144 + i] = s_shower_tkeep[8 * i +: 8] == 8'hFF;
    end
    beat.records = records;
    beat.accept_cycle = cycle;
    beat.steady = current_phase == 1;
    beat.loaded = ready_mode == random_mode;
    pending.push_back(beat);
    beats_sent = beats_sent + 1;
    records_sent = records_sent + records;
    if (beat.steady) begin
      steady_records = steady_records + records;
      if (steady_first < 0)
        steady_first = cycle;
      steady_last = cycle;
    end
    if (beat.loaded) begin
      loaded_records = loaded_records + records;
      if (loaded_first < 0)
        loaded_first = cycle;
      loaded_last = cycle;
    end
  endfunction

  // Sample at the rising edge, where the inputs have settled since the falling edge and the outputs still hold
  // the cycle's values
  always @(posedge clk) begin
    reset_history = {reset_history[2:0], rst_n};
    if (reset_history != 4'b1111) begin
      pending.delete();
      shown = 1'b0;
      taken_before = 1'b0;
    end else begin
      if (ready_mode == random_mode) begin
        loaded_cycles = loaded_cycles + 1;
        loaded_ready_low = loaded_ready_low + int'(!m_tag_ready);
        pattern_percent = ready_percent;
        pattern_run = ready_longest_run;
      end

      // Latency to the first cycle in which a beat is offered
      if (m_tag_valid && !shown && pending.size() > 0) begin
        shown = 1'b1;
        if (pending[0].steady && cycle - pending[0].accept_cycle > steady_latency)
          steady_latency = cycle - pending[0].accept_cycle;
        if (pending[0].loaded && cycle - pending[0].accept_cycle > loaded_latency)
          loaded_latency = cycle - pending[0].accept_cycle;
      end
      if (m_tag_valid && advance) begin
        take_output();
        shown = 1'b0;
      end
      if (s_shower_tvalid && s_shower_tready)
        accept_shower();
    end
    advance = m_tag_ready;
    cycle = cycle + 1;
  end

  // Count the beats still waiting when the simulation ends apart, since a testbench that stops early leaves some
  final begin
    int records_waiting;
    records_waiting = 0;
    foreach (pending[i]) begin
      /* verilator unroll_disable */
      records_waiting = records_waiting + pending[i].records;
    end
    if (pending.size() > 0)
      $display("BACKPRESSURE error: %0d accepted beats never left the output", pending.size());
    $display("BACKPRESSURE pattern %0d %0d %0d %0d %0d", pattern_percent, pattern_run, seed, loaded_ready_low,
             loaded_cycles);
    $display("BACKPRESSURE records %0d %0d %0d %0d %0d", beats_sent, records_sent, records_checked, pending.size(),
             records_waiting);
    $display("BACKPRESSURE errors %0d %0d %0d %0d %0d %0d", records_lost, records_duplicated, records_altered,
             beats_lost, beats_duplicated, beats_altered);
    $display("BACKPRESSURE steady %0d %0d %0d", steady_records, steady_last - steady_first + 1, steady_latency);
    $display("BACKPRESSURE loaded %0d %0d %0d", loaded_records, loaded_last - loaded_first + 1, loaded_latency);
  end

endmodule

bind vtx_tagger_tb vtx_backpressure_monitor backpressure_monitor (
  .clk               (clk),
  .rst_n             (rst_n),
  .s_shower_tdata    (s_shower_tdata),
  .s_shower_tkeep    (s_shower_tkeep),
  .s_shower_tlast    (s_shower_tlast),
  .s_shower_tvalid   (s_shower_tvalid),
  .s_shower_tready   (s_shower_tready),
  .m_tag_data        (m_tag_data),
  .m_tag_keep        (m_tag_keep),
  .m_tag_last        (m_tag_last),
  .m_tag_valid       (m_tag_valid),
  .m_tag_ready       (m_tag_ready),
  .table_model       (table_model),
  .current_phase     (current_phase),
  .ready_mode        (ready_mode),
  .random_mode       (READY_RANDOM),
  .ready_percent     (ready_percent),
  .ready_longest_run (ready_longest_run),
  .seed              (seed)
);
