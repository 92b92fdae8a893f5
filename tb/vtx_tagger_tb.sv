// Vertex tagger testbench
module vtx_tagger_tb;
  import vtx_tagger_tb_model::*;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [191:0] s_shower_tdata = '0;
  logic [23:0]  s_shower_tkeep = '0;
  logic         s_shower_tlast = 1'b0;
  logic         s_shower_tvalid = 1'b0;
  wire          s_shower_tready;
  logic [95:0]  s_vertex_tdata = '0;
  logic [11:0]  s_vertex_tkeep = '0;
  logic         s_vertex_tlast = 1'b0;
  logic         s_vertex_tvalid = 1'b0;
  wire          s_vertex_tready;
  wire  [143:0] m_tag_data;
  wire  [2:0]   m_tag_keep;
  wire          m_tag_last;
  wire  [15:0]  m_tag_untagged;
  wire          m_tag_valid;
  logic         m_tag_ready = 1'b0;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  vtx_tagger dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .s_shower_tdata  (s_shower_tdata),
    .s_shower_tkeep  (s_shower_tkeep),
    .s_shower_tlast  (s_shower_tlast),
    .s_shower_tvalid (s_shower_tvalid),
    .s_shower_tready (s_shower_tready),
    .s_vertex_tdata  (s_vertex_tdata),
    .s_vertex_tkeep  (s_vertex_tkeep),
    .s_vertex_tlast  (s_vertex_tlast),
    .s_vertex_tvalid (s_vertex_tvalid),
    .s_vertex_tready (s_vertex_tready),
    .m_tag_data      (m_tag_data),
    .m_tag_keep      (m_tag_keep),
    .m_tag_last      (m_tag_last),
    .m_tag_untagged  (m_tag_untagged),
    .m_tag_valid     (m_tag_valid),
    .m_tag_ready     (m_tag_ready),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Register map
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_WINDOW = 12'h004;
  localparam logic [11:0] ADDRESS_COUNT_CLEAR = 12'h008;
  localparam logic [11:0] ADDRESS_EVENTS = 12'h010;
  localparam logic [11:0] ADDRESS_SHOWERS = 12'h014;
  localparam logic [11:0] ADDRESS_UNTAGGED = 12'h018;
  localparam logic [11:0] ADDRESS_LISTS = 12'h01C;
  localparam logic [11:0] ADDRESS_DROPPED_BEATS = 12'h020;
  localparam logic [11:0] ADDRESS_PROTOCOL_ERRORS = 12'h024;
  localparam logic [11:0] ADDRESS_PATH_LENGTH = 12'h080;

  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_CTRL = 1;
  localparam int KIND_WINDOW = 2;
  localparam int KIND_COUNT_CLEAR = 3;
  localparam int KIND_COUNTER = 4;
  localparam int KIND_TABLE = 5;

  // Counter positions in counters_t
  localparam int COUNT_EVENTS = 0;
  localparam int COUNT_SHOWERS = 1;
  localparam int COUNT_UNTAGGED = 2;
  localparam int COUNT_LISTS = 3;
  localparam int COUNT_DROPPED = 4;
  localparam int COUNT_ERRORS = 5;

  // APB outcome rules
  localparam int APB_NORMAL = 0;
  localparam int APB_RESET_ERROR = 1;
  localparam int APB_EITHER = 2;
  localparam int APB_RAW = 3;

  // Sorter ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_HOLD = 4;

  localparam int LIST_RING = 8;
  localparam int GENERATED_RING = 64;
  localparam int HISTORY = 1024;

  // Run settings
  string test = "workload";
  int    seed = 1;
  real   period_ns = 1.0;
  real   pclk_phase_ns = 0.0;
  int    reset_min_cycles = 66;
  int    budget_cycles = 100000;
  int    budget_pclk = 4000;
  int    trace_from = -1;
  int    trace_to = -1;

  // Random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Cycle counts, moved at rising edges so that every process sees one value at a falling edge
  int cycle = 0;
  int pcycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  // Errors
  int errors = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= 6) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
      $finish;
    end
  endfunction

  // Sources and sorter
  shower_beat_t shower_queue[$];
  vertex_beat_t vertex_queue[$];
  bit shower_presenting = 1'b0;
  bit vertex_presenting = 1'b0;
  int shower_wait = -1;
  int vertex_wait = -1;
  bit shower_pause = 1'b0;
  bit vertex_pause = 1'b0;
  int shower_hold_until = 0;
  int vertex_hold_until = 0;
  bit idle_garbage = 1'b1;
  int shower_gap_percent = 0;
  int vertex_gap_percent = 0;
  int gap_longest = 4;
  int current_phase = 0;
  bit sources_restart = 1'b1;

  int ready_mode = READY_HIGH;
  logic [7:0] ready_pattern = 8'h01;
  int ready_period = 2;
  int ready_percent = 70;
  int ready_longest_run = 6;
  int ready_run = 0;
  bit ready_level = 1'b1;
  bit ready_now = 1'b0;
  int hold_target = 0;
  bit ready_previous = 1'b0;

  // Configuration model
  bit enable_model = 1'b0;
  int hz_model = 0;
  int ht_model = 0;
  logic [11:0] table_model [32];
  bit ctrl_write_busy = 1'b0;
  bit window_write_busy = 1'b0;
  logic [31:0] table_write_busy = '0;
  int enable_settle_cycle = 0;

  // List model
  bit list_valid [LIST_RING][32];
  int list_zlo [LIST_RING][32];
  int list_zhi [LIST_RING][32];
  int list_tlo [LIST_RING][32];
  int list_thi [LIST_RING][32];
  bit list_truncated [LIST_RING];
  int lists_started = 0;
  bit list_open = 1'b0;
  int list_filling = 0;
  int list_beat = 0;
  int slots_used = 0;
  int lists_unclaimed = 0;
  int next_claim = 0;
  bit vertex_input_valid = 1'b0;
  bit vertex_input_last = 1'b0;
  bit vertex_input_dropped = 1'b0;

  // Event and pipeline model
  bit in_event = 1'b0;
  int event_list = 0;
  int event_untagged = 0;
  tag_beat_t stage [9];
  bit stage_valid [9];
  bit loaded_since_reset = 1'b0;
  int partial_registered = 0;
  bit output_in_event = 1'b0;
  int beats_accepted = 0;
  int beats_checked = 0;

  // Counter model and snapshot
  counters_t counters = '0;
  counters_t clear_offsets[$];
  counters_t candidate_offsets[$];
  counters_t history [HISTORY];
  int history_last = 0;
  counters_t candidates[$];

  // Reset tracking
  logic [3:0] rst_history = 4'b0000;
  bit rst_high_before = 1'b0;
  int core_reset_epoch = 0;
  logic [3:0] presetn_history = 4'b0000;

  // Previous cycle, for the freeze check
  bit previous_judged = 1'b0;
  bit previous_advance = 1'b0;
  bit previous_valid = 1'b0;
  logic [143:0] previous_data = '0;
  logic [2:0] previous_keep = '0;
  logic previous_last = 1'b0;
  logic [15:0] previous_untagged = '0;

  // Section checks and figures
  bit no_stall_check = 1'b0;
  bit no_stall_showers = 1'b0;
  int stalls_seen = 0;
  int freeze_cycles = 0;
  int last_shower_handshake = 0;
  int last_vertex_handshake = 0;
  int last_list_end = 0;
  bit log_handshakes = 1'b0;
  int shower_log[$];
  int vertex_log[$];
  int phase_first_handshake = -1;
  int phase_last_handshake = -1;
  int phase_showers = 0;
  int phase_latency_longest = 0;

  // APB master
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          rule;
  } apb_command_t;
  apb_command_t apb_commands[$];
  int apb_issued = 0;
  int apb_completed = 0;
  bit apb_abort = 1'b0;
  bit apb_active = 1'b0;
  int apb_start_cycle = 0;
  int apb_end_cycle = 0;
  int apb_waits = 0;
  bit apb_aborted = 1'b0;
  logic [31:0] apb_read_data = '0;
  bit apb_error = 1'b0;

  // Generated lists, so that showers can point at their own list's vertices
  int generated_z [GENERATED_RING][32];
  int generated_t [GENERATED_RING][32];
  bit generated_valid [GENERATED_RING][32];
  int generated_lists = 0;
  int generated_events = 0;
  int index_limit = 32;
  int noise_percent = 15;
  int shower_partial_percent = 0;
  int vertex_partial_percent = 0;
  int table_plan [32];

  // Case files
  logic [11:0] arith_table [32];
  logic [95:0] arith_vectors [256];

  // Counters

  function automatic logic [31:0] counter_of(counters_t values, int which);
    return values[32 * which +: 32];
  endfunction

  function automatic void counter_add(int which, int amount);
    counters[32 * which +: 32] = counters[32 * which +: 32] + 32'(amount);
  endfunction

  // Expected tags

  function automatic logic [47:0] expected_tag(logic [63:0] shower, int list);
    longint z0_wide;
    longint t0_wide;
    longint z0;
    longint t0;
    int count;
    int index;
    logic [11:0] g;
    z0_wide = z0_exact(shower);
    z0 = saturate12(z0_wide);
    g = table_model[table_index(shower[40:25])];
    t0_wide = t0_exact(shower, g);
    t0 = saturate12(t0_wide);
    count = 0;
    index = 0;
    for (int v = 31; v >= 0; v--) begin
      /* verilator unroll_disable */
      if (list_valid[list][v] && z0 >= list_zlo[list][v] && z0 <= list_zhi[list][v] &&
          t0 >= list_tlo[list][v] && t0 <= list_thi[list][v]) begin
        count = count + 1;
        index = v;
      end
    end
    return {list_truncated[list], t0 != t0_wide, z0 != z0_wide, 12'(t0), 12'(z0), count == 0, 6'(count), 5'(index),
            shower[63:55]};
  endfunction

  // Model reset

  function automatic void model_reset();
    for (int s = 0; s < 9; s++) begin
      /* verilator unroll_disable */
      stage_valid[s] = 1'b0;
    end
    vertex_input_valid = 1'b0;
    partial_registered = 0;
    lists_started = 0;
    list_open = 1'b0;
    list_beat = 0;
    slots_used = 0;
    lists_unclaimed = 0;
    next_claim = 0;
    in_event = 1'b0;
    event_untagged = 0;
    output_in_event = 1'b0;
    loaded_since_reset = 1'b0;
    counters = '0;
    candidates.delete();
    candidates.push_back('0);
    candidate_offsets.delete();
    candidate_offsets.push_back('0);
    clear_offsets.delete();
    clear_offsets.push_back('0);
    enable_model = 1'b0;
    hz_model = 0;
    ht_model = 0;
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      table_model[i] = '0;
    end
    enable_settle_cycle = 0;
  endfunction

  function automatic void flush_sources();
    shower_queue.delete();
    vertex_queue.delete();
    shower_presenting = 1'b0;
    vertex_presenting = 1'b0;
    shower_wait = -1;
    vertex_wait = -1;
  endfunction

  function automatic bit pipeline_empty();
    for (int s = 0; s < 9; s++) begin
      /* verilator unroll_disable */
      if (stage_valid[s])
        return 1'b0;
    end
    return !vertex_input_valid;
  endfunction

  // Core-side driver, at the falling edge of clk

  // Ready falls where the frozen pipeline will hold the chosen beat: a last beat entering stage S0 to S8 (targets 0
  // to 8), a list end, a dropped beat or a partial shower record entering an input register (targets 9 to 11)
  function automatic bit hold_point();
    bit vertex_taken;
    bit shower_taken;
    bit partial;
    vertex_taken = vertex_presenting && enable_model && ready_now && (list_open || slots_used < 3);
    shower_taken = shower_presenting && enable_model && ready_now && (in_event || lists_unclaimed > 0);
    partial = 1'b0;
    for (int i = 0; i < 3; i++) begin
      /* verilator unroll_disable */
      partial = partial || (s_shower_tkeep[8 * i +: 8] != 8'h00 && s_shower_tkeep[8 * i +: 8] != 8'hFF);
    end
    case (hold_target)
      0:
        return shower_taken && s_shower_tlast;
      9:
        return vertex_taken && s_vertex_tlast && !(list_open && list_beat >= 8);
      10:
        return vertex_taken && list_open && list_beat >= 8;
      11:
        return shower_taken && partial;
      default:
        return stage_valid[hold_target - 1] && stage[hold_target - 1].last;
    endcase
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH:
        return 1'b1;
      READY_LOW:
        return 1'b0;
      READY_PATTERN:
        return ready_pattern[cycle % ready_period];
      READY_HOLD: begin
        if (!hold_point())
          return 1'b1;
        ready_mode = READY_LOW;
        return 1'b0;
      end
      default: begin
        if (ready_run <= 0) begin
          ready_level = chance(ready_percent);
          ready_run = random_range(1, ready_longest_run);
        end
        ready_run = ready_run - 1;
        return ready_level;
      end
    endcase
  endfunction

  function automatic void core_drive();
    // Shower source
    if (!shower_presenting && shower_queue.size() > 0 && !shower_pause && cycle >= shower_hold_until) begin
      if (shower_wait < 0)
        shower_wait = shower_queue[0].gap;
      if (shower_wait > 0)
        shower_wait = shower_wait - 1;
      else
        shower_presenting = 1'b1;
    end
    if (shower_presenting) begin
      s_shower_tvalid = 1'b1;
      s_shower_tdata = shower_queue[0].data;
      s_shower_tkeep = shower_queue[0].keep;
      s_shower_tlast = shower_queue[0].last;
    end else begin
      s_shower_tvalid = 1'b0;
      if (idle_garbage) begin
        s_shower_tdata = {random32(), random32(), random32(), random32(), random32(), random32()};
        s_shower_tkeep = 24'(random32());
        s_shower_tlast = 1'(random32());
      end
    end

    // Vertex source
    if (!vertex_presenting && vertex_queue.size() > 0 && !vertex_pause && cycle >= vertex_hold_until) begin
      if (vertex_wait < 0)
        vertex_wait = vertex_queue[0].gap;
      if (vertex_wait > 0)
        vertex_wait = vertex_wait - 1;
      else
        vertex_presenting = 1'b1;
    end
    if (vertex_presenting) begin
      s_vertex_tvalid = 1'b1;
      s_vertex_tdata = vertex_queue[0].data;
      s_vertex_tkeep = vertex_queue[0].keep;
      s_vertex_tlast = vertex_queue[0].last;
    end else begin
      s_vertex_tvalid = 1'b0;
      if (idle_garbage) begin
        s_vertex_tdata = {random32(), random32(), random32()};
        s_vertex_tkeep = 12'(random32());
        s_vertex_tlast = 1'(random32());
      end
    end

    // Sorter, after the sources so that a hold point can see this cycle's beats
    ready_previous = ready_now;
    ready_now = next_ready();
    m_tag_ready = ready_now;
  endfunction

  // Core-side checks, a quarter period after the falling edge

  function automatic string beat_text(tag_beat_t beat);
    string text;
    text = $sformatf("beat %0d (accepted in cycle %0d) keep=%b last=%0d untagged=%0d", beat.number, beat.accept_cycle,
                     beat.keep, beat.last, beat.untagged);
    for (int i = 0; i < 3; i++) begin
      /* verilator unroll_disable */
      if (beat.keep[i])
        text = {text, $sformatf("\n    record %0d: %s", i, tag_text(beat.data[48 * i +: 48]))};
    end
    return text;
  endfunction

  function automatic void compare_output(tag_beat_t beat);
    string text;
    if (m_tag_data == beat.data && m_tag_keep == beat.keep && m_tag_last == beat.last && m_tag_untagged == beat.untagged)
      return;
    text = $sformatf("output mismatch on %s\n  seen keep=%b last=%0d untagged=%0d", beat_text(beat), m_tag_keep,
                     m_tag_last, m_tag_untagged);
    for (int i = 0; i < 3; i++) begin
      /* verilator unroll_disable */
      if (m_tag_data[48 * i +: 48] != beat.data[48 * i +: 48])
        text = {text, $sformatf("\n    record %0d expected %s\n    record %0d seen     %s", i,
                                tag_text(beat.data[48 * i +: 48]), i, tag_text(m_tag_data[48 * i +: 48]))};
    end
    fail(text);
  endfunction

  function automatic void accept_shower(output tag_beat_t beat, output int partial);
    bit first;
    logic [7:0] keep_bits;
    logic [63:0] shower;
    logic [47:0] tag;
    first = !in_event;
    if (first) begin
      if (lists_unclaimed == 0) begin
        fail("a shower beat that opens an event was accepted with no complete list waiting");
        event_list = LIST_RING - 1;
        for (int v = 0; v < 32; v++) begin
          /* verilator unroll_disable */
          list_valid[event_list][v] = 1'b0;
        end
        list_truncated[event_list] = 1'b0;
      end else begin
        event_list = next_claim;
        next_claim = (next_claim + 1) % LIST_RING;
        lists_unclaimed = lists_unclaimed - 1;
      end
      event_untagged = 0;
    end
    beat.data = '0;
    beat.keep = '0;
    beat.last = s_shower_tlast;
    beat.number = beats_accepted;
    beat.accept_cycle = cycle;
    beat.first = first;
    beat.list = event_list;
    beat.phase = shower_queue.size() > 0 ? shower_queue[0].phase : 0;
    partial = 0;
    for (int i = 0; i < 3; i++) begin
      /* verilator unroll_disable */
      keep_bits = s_shower_tkeep[8 * i +: 8];
      shower = s_shower_tdata[64 * i +: 64];
      if (keep_bits == 8'hFF) begin
        if (table_write_busy[table_index(shower[40:25])])
          fail("bench ordering: a shower was accepted while its path-length entry was being written");
        tag = expected_tag(shower, event_list);
        beat.data[48 * i +: 48] = tag;
        beat.keep[i] = 1'b1;
        if (tag[20] && event_untagged < 65535)
          event_untagged = event_untagged + 1;
      end else if (keep_bits != 8'h00) begin
        partial = partial + 1;
      end
    end
    beat.untagged = 16'(event_untagged);
    in_event = !s_shower_tlast;
    beats_accepted = beats_accepted + 1;
  endfunction

  function automatic void accept_vertex(output int partial, output bit last, output bit dropped);
    logic [2:0] keep_bits;
    int z;
    int t;
    int slot;
    partial = 0;
    if (window_write_busy)
      fail("bench ordering: a vertex beat was accepted while a WINDOW write was in flight");
    if (!list_open) begin
      if (slots_used >= 3)
        fail("a vertex list was started with all three queue slots held");
      slots_used = slots_used + 1;
      list_open = 1'b1;
      list_filling = lists_started % LIST_RING;
      lists_started = lists_started + 1;
      list_beat = 0;
      list_truncated[list_filling] = 1'b0;
      for (int v = 0; v < 32; v++) begin
        /* verilator unroll_disable */
        list_valid[list_filling][v] = 1'b0;
      end
    end
    if (list_beat < 8) begin
      for (int j = 0; j < 4; j++) begin
        /* verilator unroll_disable */
        slot = 4 * list_beat + j;
        keep_bits = s_vertex_tkeep[3 * j +: 3];
        z = int'($signed(s_vertex_tdata[24 * j +: 12]));
        t = int'($signed(s_vertex_tdata[24 * j + 12 +: 12]));
        if (keep_bits == 3'b111) begin
          list_valid[list_filling][slot] = 1'b1;
          list_zlo[list_filling][slot] = int'(saturate12(longint'(z - hz_model)));
          list_zhi[list_filling][slot] = int'(saturate12(longint'(z + hz_model)));
          list_tlo[list_filling][slot] = int'(saturate12(longint'(t - ht_model)));
          list_thi[list_filling][slot] = int'(saturate12(longint'(t + ht_model)));
        end else if (keep_bits != 3'b000) begin
          partial = partial + 1;
        end
      end
    end else begin
      list_truncated[list_filling] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        /* verilator unroll_disable */
        keep_bits = s_vertex_tkeep[3 * j +: 3];
        if (keep_bits != 3'b000 && keep_bits != 3'b111)
          partial = partial + 1;
      end
    end
    dropped = list_beat >= 8;
    last = s_vertex_tlast;
    list_beat = list_beat + 1;
    if (s_vertex_tlast) begin
      list_open = 1'b0;
      last_list_end = cycle;
    end
  endfunction

  function automatic void core_sample();
    bit advance;
    bit reset_now;
    bit shower_handshake;
    bit vertex_handshake;
    bit enable_known;
    bit predicted_shower;
    bit predicted_vertex;
    int shower_partial;
    int vertex_partial;
    int latency;
    tag_beat_t incoming;
    bit incoming_last;
    bit incoming_dropped;

    rst_history = {rst_history[2:0], rst_n};
    reset_now = !rst_history[3];
    advance = ready_previous;
    shower_handshake = s_shower_tvalid && s_shower_tready;
    vertex_handshake = s_vertex_tvalid && s_vertex_tready;

    // Before the reset has acted, the design holds random state
    if (cycle < 3 || reset_now) begin
      if (cycle >= 3) begin
        model_reset();
        if (s_shower_tready || s_vertex_tready || m_tag_valid || m_tag_keep != 3'b000 || m_tag_last)
          fail($sformatf("in core reset: shower tready %0d, vertex tready %0d, valid %0d, keep %b, last %0d",
                         s_shower_tready, s_vertex_tready, m_tag_valid, m_tag_keep, m_tag_last));
      end
      if (shower_handshake)
        void'(shower_queue.pop_front());
      if (vertex_handshake)
        void'(vertex_queue.pop_front());
      if (shower_handshake) begin
        shower_presenting = 1'b0;
        shower_wait = -1;
      end
      if (vertex_handshake) begin
        vertex_presenting = 1'b0;
        vertex_wait = -1;
      end
      previous_judged = 1'b0;
      history[(cycle + 1) % HISTORY] = counters;
      history_last = cycle + 1;
      if (!rst_n && rst_high_before) begin
        core_reset_epoch = core_reset_epoch + 1;
        if (sources_restart)
          flush_sources();
      end
      rst_high_before = rst_n;
      return;
    end

    // Freeze one cycle after ready falls
    if (!advance && (s_shower_tready || s_vertex_tready))
      fail($sformatf("tready high (shower %0d, vertex %0d) in a cycle after m_tag_ready was low", s_shower_tready,
                     s_vertex_tready));
    if (previous_judged && !previous_advance) begin
      freeze_cycles = freeze_cycles + 1;
      if (m_tag_valid != previous_valid || m_tag_keep != previous_keep || m_tag_last != previous_last ||
          (m_tag_valid && (m_tag_data != previous_data || m_tag_untagged != previous_untagged)))
        fail("the output changed in a cycle after m_tag_ready was low");
    end

    // Output beat against the pipeline model
    if (m_tag_valid != stage_valid[8]) begin
      if (stage_valid[8])
        fail($sformatf("m_tag_valid low where %s was due", beat_text(stage[8])));
      else
        fail($sformatf("m_tag_valid high with no beat due (keep=%b last=%0d)", m_tag_keep, m_tag_last));
    end else if (m_tag_valid) begin
      compare_output(stage[8]);
    end
    if (!loaded_since_reset && !m_tag_valid && (m_tag_keep != 3'b000 || m_tag_last))
      fail($sformatf("m_tag_keep %b and m_tag_last %0d are not zero after reset", m_tag_keep, m_tag_last));

    // Ready outputs against the list and event model
    enable_known = !ctrl_write_busy && cycle >= enable_settle_cycle;
    predicted_shower = enable_model && advance && (in_event || lists_unclaimed > 0);
    predicted_vertex = enable_model && advance && (list_open || slots_used < 3);
    if (enable_known && s_shower_tready != predicted_shower)
      fail($sformatf("s_shower_tready is %0d, expected %0d (enable %0d, advance %0d, in event %0d, complete lists %0d)",
                     s_shower_tready, predicted_shower, enable_model, advance, in_event, lists_unclaimed));
    if (enable_known && s_vertex_tready != predicted_vertex)
      fail($sformatf("s_vertex_tready is %0d, expected %0d (enable %0d, advance %0d, list open %0d, slots held %0d)",
                     s_vertex_tready, predicted_vertex, enable_model, advance, list_open, slots_used));

    // Stall-free sections
    if (no_stall_check) begin
      if (s_vertex_tvalid && !s_vertex_tready) begin
        stalls_seen = stalls_seen + 1;
        fail("the vertex stream stalled in a section that the throughput guarantee covers");
      end
      if (no_stall_showers && s_shower_tvalid && !s_shower_tready) begin
        stalls_seen = stalls_seen + 1;
        fail("the shower stream stalled in a section that the throughput guarantee covers");
      end
    end

    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: advance %0d shower %0d/%0d/%0d vertex %0d/%0d/%0d out %0d/%0d/%0d lists %0d slots %0d in event %0d open %0d",
               cycle, advance, s_shower_tvalid, s_shower_tready, s_shower_tlast, s_vertex_tvalid, s_vertex_tready,
               s_vertex_tlast, m_tag_valid, m_tag_last, m_tag_keep, lists_unclaimed, slots_used, in_event, list_open);

    // Handshakes
    shower_partial = 0;
    vertex_partial = 0;
    if (shower_handshake) begin
      accept_shower(incoming, shower_partial);
      if (incoming.phase == current_phase && current_phase > 0) begin
        if (phase_first_handshake < 0)
          phase_first_handshake = cycle;
        phase_last_handshake = cycle;
        phase_showers = phase_showers + popcount3(incoming.keep);
      end
      if (no_stall_check)
        no_stall_showers = 1'b1;
      last_shower_handshake = cycle;
      if (log_handshakes)
        shower_log.push_back(cycle);
      void'(shower_queue.pop_front());
      shower_presenting = 1'b0;
      shower_wait = -1;
    end
    if (vertex_handshake) begin
      accept_vertex(vertex_partial, incoming_last, incoming_dropped);
      last_vertex_handshake = cycle;
      if (log_handshakes)
        vertex_log.push_back(cycle);
      void'(vertex_queue.pop_front());
      vertex_presenting = 1'b0;
      vertex_wait = -1;
    end

    // Output beat taken
    if (m_tag_valid && advance) begin
      beats_checked = beats_checked + 1;
      output_in_event = !m_tag_last;
      if (beats_checked % 1000 == 0)
        $display("cycle %0d: %0d output beats checked", cycle, beats_checked);
    end

    // Registers that move on advance
    if (advance) begin
      if (vertex_input_valid) begin
        if (vertex_input_last) begin
          lists_unclaimed = lists_unclaimed + 1;
          counter_add(COUNT_LISTS, 1);
        end
        if (vertex_input_dropped)
          counter_add(COUNT_DROPPED, 1);
      end
      vertex_input_valid = vertex_handshake;
      vertex_input_last = incoming_last;
      vertex_input_dropped = incoming_dropped;
      for (int s = 8; s > 0; s--) begin
        /* verilator unroll_disable */
        stage[s] = stage[s - 1];
        stage_valid[s] = stage_valid[s - 1];
      end
      stage[0] = incoming;
      stage_valid[0] = shower_handshake;
      if (stage_valid[8]) begin
        loaded_since_reset = 1'b1;
        counter_add(COUNT_EVENTS, stage[8].last ? 1 : 0);
        counter_add(COUNT_SHOWERS, popcount3(stage[8].keep));
        for (int i = 0; i < 3; i++) begin
          /* verilator unroll_disable */
          if (stage[8].keep[i] && stage[8].data[48 * i + 20])
            counter_add(COUNT_UNTAGGED, 1);
        end
        latency = cycle + 1 - stage[8].accept_cycle;
        if (stage[8].phase == current_phase && current_phase > 0 && latency > phase_latency_longest)
          phase_latency_longest = latency;
      end
      if (stage_valid[5] && stage[5].first)
        slots_used = slots_used - 1;
    end
    // PROTOCOL_ERRORS counts a beat when it leaves its input register
    if (advance) begin
      counter_add(COUNT_ERRORS, partial_registered);
      partial_registered = shower_partial + vertex_partial;
    end

    history[(cycle + 1) % HISTORY] = counters;
    history_last = cycle + 1;
    previous_judged = 1'b1;
    previous_advance = advance;
    previous_valid = m_tag_valid;
    previous_data = m_tag_data;
    previous_keep = m_tag_keep;
    previous_last = m_tag_last;
    previous_untagged = m_tag_untagged;

    if (!rst_n && rst_high_before) begin
      core_reset_epoch = core_reset_epoch + 1;
      if (sources_restart)
        flush_sources();
    end
    rst_high_before = rst_n;
  endfunction

  // APB master and register model

  function automatic int register_kind(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDRESS_CTRL)
      return KIND_CTRL;
    if (word == ADDRESS_WINDOW)
      return KIND_WINDOW;
    if (word == ADDRESS_COUNT_CLEAR)
      return KIND_COUNT_CLEAR;
    if (word >= ADDRESS_EVENTS && word <= ADDRESS_PROTOCOL_ERRORS)
      return KIND_COUNTER;
    if (word >= ADDRESS_PATH_LENGTH && word <= ADDRESS_PATH_LENGTH + 12'h07C)
      return KIND_TABLE;
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [31:0] register_model(logic [11:0] address);
    case (register_kind(address))
      KIND_CTRL:
        return {31'b0, enable_model};
      KIND_WINDOW:
        return {16'b0, 8'(ht_model), 8'(hz_model)};
      KIND_TABLE:
        return {20'b0, table_model[address[6:2]]};
      default:
        return '0;
    endcase
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (register_kind(address))
      KIND_CTRL:
        return "CTRL";
      KIND_WINDOW:
        return "WINDOW";
      KIND_COUNT_CLEAR:
        return "COUNT_CLEAR";
      KIND_TABLE:
        return $sformatf("PATH_LENGTH[%0d]", address[6:2]);
      KIND_COUNTER: begin
        case (address[4:2])
          3'd4: return "EVENTS";
          3'd5: return "SHOWERS";
          3'd6: return "UNTAGGED";
          3'd7: return "LISTS";
          3'd0: return "DROPPED_BEATS";
          default: return "PROTOCOL_ERRORS";
        endcase
      end
      default:
        return $sformatf("unmapped %03h", address);
    endcase
  endfunction

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic int counter_position(logic [11:0] address);
    return (int'({address[11:2], 2'b00}) - int'(ADDRESS_EVENTS)) / 4;
  endfunction

  function automatic counters_t counters_less(counters_t values, counters_t offset);
    counters_t result;
    for (int i = 0; i < 6; i++) begin
      /* verilator unroll_disable */
      result[32 * i +: 32] = values[32 * i +: 32] - offset[32 * i +: 32];
    end
    return result;
  endfunction

  // Keep the clear points that some remaining candidate came from
  function automatic void narrow_clear_offsets();
    bit seen [logic [191:0]];
    clear_offsets.delete();
    foreach (candidate_offsets[i]) begin
      /* verilator unroll_disable */
      if (!seen.exists(candidate_offsets[i])) begin
        seen[candidate_offsets[i]] = 1'b1;
        clear_offsets.push_back(candidate_offsets[i]);
      end
    end
  endfunction

  // Check a counter read against the snapshot of the last EVENTS read. The model counts totals from reset; a
  // COUNT_CLEAR that met traffic leaves one offset for each cycle that it may have landed in.
  function automatic void check_counter(logic [11:0] address, logic [31:0] value, int start_cycle, int end_cycle);
    counters_t kept[$];
    counters_t kept_offsets[$];
    counters_t values;
    bit seen [logic [383:0]];
    int which;
    int last;
    which = counter_position(address);
    if (which == COUNT_EVENTS) begin
      last = end_cycle < history_last ? end_cycle : history_last;
      candidates.delete();
      candidate_offsets.delete();
      for (int x = start_cycle; x <= last; x++) begin
        /* verilator unroll_disable */
        foreach (clear_offsets[k]) begin
          /* verilator unroll_disable */
          values = counters_less(history[x % HISTORY], clear_offsets[k]);
          if (counter_of(values, COUNT_EVENTS) == value && !seen.exists({values, clear_offsets[k]})) begin
            seen[{values, clear_offsets[k]}] = 1'b1;
            candidates.push_back(values);
            candidate_offsets.push_back(clear_offsets[k]);
          end
        end
      end
      if (candidates.size() == 0) begin
        fail($sformatf("EVENTS read %0d, but the counter ran from %0d to %0d while the read crossed", value,
                       counter_of(counters_less(history[start_cycle % HISTORY], clear_offsets[0]), COUNT_EVENTS),
                       counter_of(counters_less(history[last % HISTORY], clear_offsets[0]), COUNT_EVENTS)));
        candidates.push_back(counters_less(history[last % HISTORY], clear_offsets[0]));
        candidate_offsets.push_back(clear_offsets[0]);
      end
      narrow_clear_offsets();
      return;
    end
    foreach (candidates[i]) begin
      /* verilator unroll_disable */
      if (counter_of(candidates[i], which) == value) begin
        kept.push_back(candidates[i]);
        kept_offsets.push_back(candidate_offsets[i]);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("%s read %0d, but the snapshot holds %0d", register_name(address), value,
                     counter_of(candidates[0], which)));
      return;
    end
    candidates = kept;
    candidate_offsets = kept_offsets;
    narrow_clear_offsets();
  endfunction

  // The master runs in one process of its own and takes its work from a queue, so that the transfer code is
  // elaborated once rather than at every call site.
  task automatic apb_transfer(apb_command_t command);
    apb_active = 1'b1;
    apb_aborted = 1'b0;
    apb_waits = 0;
    apb_read_data = '0;
    apb_error = 1'b0;
    apb_start_cycle = cycle;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = command.write;
    paddr = command.address;
    pwdata = command.write ? command.data : random32();
    @(negedge pclk);
    #0.001;
    if (apb_abort) begin
      apb_aborted = 1'b1;
    end else begin
      penable = 1'b1;
      forever begin
        #4.999;
        if (apb_abort) begin
          apb_aborted = 1'b1;
          break;
        end
        if (pready) begin
          apb_read_data = prdata;
          apb_error = pslverr;
          break;
        end
        apb_waits = apb_waits + 1;
        if (apb_waits > 100) begin
          fail($sformatf("APB %s of %s never ended", direction(command.write), register_name(command.address)));
          apb_aborted = 1'b1;
          break;
        end
        @(negedge pclk);
        #0.001;
        if (apb_abort) begin
          apb_aborted = 1'b1;
          break;
        end
      end
    end
    apb_end_cycle = cycle;
    apb_abort = 1'b0;
    apb_active = 1'b0;
  endtask

  // One access, checked unless raw; the model follows every write that the design took
  task automatic apb_execute(apb_command_t command);
    int kind;
    int epoch;
    bit error_due;
    logic [31:0] expected;
    string access;
    kind = register_kind(command.address);
    error_due = kind == KIND_UNMAPPED || (command.write && kind == KIND_COUNTER);
    access = $sformatf("APB %s of %s", direction(command.write), register_name(command.address));
    epoch = core_reset_epoch;
    if (command.write && !error_due) begin
      if (kind == KIND_CTRL)
        ctrl_write_busy = 1'b1;
      if (kind == KIND_WINDOW)
        window_write_busy = 1'b1;
      if (kind == KIND_TABLE)
        table_write_busy[command.address[6:2]] = 1'b1;
    end
    expected = register_model(command.address);
    apb_transfer(command);
    if (kind == KIND_CTRL && command.write)
      enable_settle_cycle = cycle + 3;
    ctrl_write_busy = 1'b0;
    window_write_busy = 1'b0;
    table_write_busy = '0;
    if (apb_aborted || command.rule == APB_RAW)
      return;

    // Outcome
    case (command.rule)
      APB_NORMAL: begin
        if (apb_error != error_due)
          fail($sformatf("%s ended with pslverr %0d, expected %0d", access, apb_error, error_due));
        if (apb_error && apb_waits != 0)
          fail($sformatf("%s ended with pslverr after %0d wait states", access, apb_waits));
      end
      APB_RESET_ERROR: begin
        if (!apb_error || apb_waits != 0)
          fail($sformatf("%s in core reset ended with pslverr %0d after %0d wait states", access, apb_error, apb_waits));
      end
      default: begin
        if (error_due && (!apb_error || apb_waits != 0))
          fail($sformatf("%s ended with pslverr %0d after %0d wait states", access, apb_error, apb_waits));
      end
    endcase
    if (apb_error || error_due)
      return;

    // Model update or read check
    if (command.write) begin
      if (epoch != core_reset_epoch)
        return;
      case (kind)
        KIND_CTRL:
          enable_model = command.data[0];
        KIND_WINDOW: begin
          hz_model = int'(command.data[7:0]);
          ht_model = int'(command.data[15:8]);
        end
        KIND_TABLE:
          table_model[command.address[6:2]] = command.data[11:0];
        KIND_COUNT_CLEAR: begin
          clear_offsets.delete();
          for (int x = apb_start_cycle + 1; x <= apb_end_cycle + 1 && x <= history_last; x++) begin
            /* verilator unroll_disable */
            if (clear_offsets.size() == 0 || clear_offsets[clear_offsets.size() - 1] != history[x % HISTORY])
              clear_offsets.push_back(history[x % HISTORY]);
          end
        end
        default: ;
      endcase
    end else if (kind == KIND_COUNTER) begin
      if (epoch == core_reset_epoch)
        check_counter(command.address, apb_read_data, apb_start_cycle, apb_end_cycle);
    end else if (apb_read_data != expected) begin
      fail($sformatf("%s returned %08h, expected %08h", access, apb_read_data, expected));
    end
  endtask

  task automatic run_apb_master();
    apb_command_t command;
    forever begin
      @(negedge pclk);
      #0.001;
      if (apb_commands.size() > 0 && presetn) begin
        command = apb_commands.pop_front();
        apb_execute(command);
        apb_completed = apb_completed + 1;
      end else if (!apb_abort) begin
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'(random32());
      end
    end
  endtask

  // Queue one access and wait for it; a command queued at a falling edge of pclk starts at that edge
  task automatic apb_do(bit write, logic [11:0] address, logic [31:0] data, int rule, output logic [31:0] read_data,
                        output bit error);
    apb_command_t command;
    int ticket;
    command.write = write;
    command.address = address;
    command.data = data;
    command.rule = rule;
    ticket = apb_issued;
    apb_issued = apb_issued + 1;
    apb_commands.push_back(command);
    wait (apb_completed > ticket);
    read_data = apb_read_data;
    error = apb_error;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_do(1'b1, address, data, APB_NORMAL, read_data, error);
  endtask

  task automatic read_register(logic [11:0] address);
    logic [31:0] read_data;
    bit error;
    apb_do(1'b0, address, '0, APB_NORMAL, read_data, error);
  endtask

  // Read EVENTS first, so that the others come from its snapshot
  task automatic read_counters();
    for (int i = 0; i < 6; i++) begin
      /* verilator unroll_disable */
      read_register(ADDRESS_EVENTS + 12'(4 * i));
    end
  endtask

  // Retry while the bridge still sees the core in reset
  task automatic write_after_reset(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    for (int attempt = 0; attempt < 20; attempt++) begin
      /* verilator unroll_disable */
      apb_do(1'b1, address, data, APB_EITHER, read_data, error);
      if (!error)
        return;
    end
    fail($sformatf("APB write of %s still ended with pslverr long after the core reset", register_name(address)));
  endtask

  // Timing tasks

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (shower_queue.size() != 0 || shower_presenting || vertex_queue.size() != 0 || vertex_presenting ||
           !pipeline_empty()) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("the streams did not drain within %0d cycles (%0d shower and %0d vertex beats left, %0d lists waiting)",
                       limit, shower_queue.size(), vertex_queue.size(), lists_unclaimed));
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic hold_vertex_source();
    int waited;
    vertex_pause = 1'b1;
    waited = 0;
    while (vertex_presenting) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 20000) begin
        fail("the vertex source could not pause");
        return;
      end
    end
    @(negedge clk);
  endtask

  // Hold the vertex source only while it can have beats accepted
  task automatic set_window(int hz, int ht);
    bit hold;
    hold = enable_model || ctrl_write_busy;
    if (hold)
      hold_vertex_source();
    write_register(ADDRESS_WINDOW, {16'(random32()), 8'(ht), 8'(hz)});
    vertex_pause = 1'b0;
  endtask

  task automatic set_enable(bit enable);
    write_register(ADDRESS_CTRL, {31'(random32()), enable});
  endtask

  task automatic write_table(int first, int last);
    for (int i = first; i <= last; i++) begin
      /* verilator unroll_disable */
      write_register(ADDRESS_PATH_LENGTH + 12'(4 * i), {20'(random32()), 12'(table_plan[i])});
    end
  endtask

  task automatic configure(int hz, int ht);
    write_table(0, 31);
    set_window(hz, ht);
    set_enable(1'b1);
  endtask

  // Path length over the radius, 1 / (3 mm per 10 ps) times sqrt(1 + s^2), at the middle of each entry
  function automatic void realistic_table();
    real slope;
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      slope = (real'(i) + 0.5) / 2.0;
      table_plan[i] = int'(512.0 * $sqrt(1.0 + slope * slope) / 3.0);
    end
  endfunction

  function automatic void random_table();
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      table_plan[i] = random_range(0, 4095);
    end
  endfunction

  // Core reset of a given length in clk cycles; the sources restart when it ends
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    generated_lists = 0;
    generated_events = 0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    shower_hold_until = cycle + 3;
    vertex_hold_until = cycle + 3;
  endtask

  task automatic apb_reset(int length);
    @(negedge pclk);
    if (apb_active)
      apb_abort = 1'b1;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Stimulus

  function automatic int next_gap(int percent);
    return chance(percent) ? random_range(1, gap_longest) : 0;
  endfunction

  function automatic void push_shower(logic [191:0] data, logic [23:0] keep, logic last);
    shower_beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.gap = next_gap(shower_gap_percent);
    beat.phase = current_phase;
    shower_queue.push_back(beat);
  endfunction

  function automatic void push_vertex(logic [95:0] data, logic [11:0] keep, logic last);
    vertex_beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.gap = next_gap(vertex_gap_percent);
    vertex_queue.push_back(beat);
  endfunction

  // A list of random vertices near the beam spot; hole and partial rates in percent
  function automatic void push_list(int beats, int holes, int partials);
    int id;
    int slot;
    int z;
    int t;
    logic [95:0] data;
    logic [11:0] keep;
    logic [2:0] entry_keep;
    id = generated_lists % GENERATED_RING;
    generated_lists = generated_lists + 1;
    for (int v = 0; v < 32; v++) begin
      /* verilator unroll_disable */
      generated_valid[id][v] = 1'b0;
    end
    for (int b = 0; b < beats; b++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < 4; j++) begin
        /* verilator unroll_disable */
        slot = 4 * b + j;
        z = random_range(-150, 150);
        t = random_range(-80, 80);
        entry_keep = 3'b111;
        if (chance(holes))
          entry_keep = 3'b000;
        else if (chance(partials))
          entry_keep = 3'(random_range(1, 6));
        data[24 * j +: 24] = vertex_entry(z, t);
        keep[3 * j +: 3] = entry_keep;
        if (slot < 32) begin
          generated_z[id][slot] = z;
          generated_t[id][slot] = t;
          generated_valid[id][slot] = entry_keep == 3'b111;
        end
      end
      push_vertex(data, keep, b == beats - 1);
    end
  endfunction

  // A shower pointing back to a vertex of its own list, or to a stray vertex
  function automatic logic [63:0] realistic_shower(int list);
    int count;
    int pick;
    int zv;
    int tv;
    int magnitude;
    int r;
    int z;
    int slope;
    int t;
    count = 0;
    for (int v = 0; v < 32; v++) begin
      /* verilator unroll_disable */
      count = count + int'(generated_valid[list][v]);
    end
    zv = random_range(-200, 200);
    tv = random_range(-100, 100);
    if (count > 0 && !chance(noise_percent)) begin
      pick = random_range(0, count - 1);
      for (int v = 0; v < 32; v++) begin
        /* verilator unroll_disable */
        if (generated_valid[list][v]) begin
          if (pick == 0) begin
            zv = generated_z[list][v];
            tv = generated_t[list][v];
          end
          pick = pick - 1;
        end
      end
    end
    magnitude = random_range(0, index_limit - 1) * 1024 + random_range(40, 980);
    r = random_range(150, 1800);
    z = zv + int'((longint'(magnitude) * r) / 2048);
    while (z > 8191 && r > 20) begin
      r = r / 2;
      z = zv + int'((longint'(magnitude) * r) / 2048);
    end
    if (z > 8191)
      z = 8191;
    if (z < 0)
      z = 0;
    slope = int'((longint'(z - zv) * 2048) / r) + random_range(-2, 2);
    if (slope > 32767)
      slope = 32767;
    if (slope < -32768)
      slope = -32768;
    t = tv + int'((longint'(r) * table_plan[table_index(16'(slope))] + 256) / 512) + random_range(-2, 2);
    if (t > 8191)
      t = 8191;
    if (t < -8192)
      t = -8192;
    return shower_record(z, r, slope, t, random_range(0, 511));
  endfunction

  // An event aimed at the next generated list; absent and partial rates in percent
  function automatic void push_event(int beats, int absent, int partials);
    int id;
    logic [191:0] data;
    logic [23:0] keep;
    id = generated_events % GENERATED_RING;
    if (generated_events >= generated_lists)
      for (int v = 0; v < 32; v++) begin
        /* verilator unroll_disable */
        generated_valid[id][v] = 1'b0;
      end
    generated_events = generated_events + 1;
    for (int b = 0; b < beats; b++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++) begin
        /* verilator unroll_disable */
        data[64 * i +: 64] = realistic_shower(id);
        keep[8 * i +: 8] = 8'hFF;
        if (chance(absent)) begin
          keep[8 * i +: 8] = 8'h00;
          data[64 * i +: 64] = {random32(), random32()};
        end else if (chance(partials)) begin
          keep[8 * i +: 8] = 8'(random_range(1, 254));
        end
      end
      push_shower(data, keep, b == beats - 1);
    end
  endfunction

  // Random list and event pairs of the given length ranges
  function automatic void push_traffic(int pairs, int list_low, int list_high, int event_low, int event_high, int holes,
                                       int absent);
    for (int k = 0; k < pairs; k++) begin
      /* verilator unroll_disable */
      push_list(random_range(list_low, list_high), holes, vertex_partial_percent);
      push_event(random_range(event_low, event_high), absent, shower_partial_percent);
    end
  endfunction

  // A shower whose z0 and t0 are exactly the targets while the table entry in use is zero (r = 2048)
  function automatic logic [63:0] shower_at(int z0, int t0, int cluster);
    int z;
    int slope;
    if (z0 >= 0 && z0 <= 8191) begin
      z = z0;
      slope = 0;
    end else if (z0 < 0) begin
      z = 0;
      slope = -z0;
    end else begin
      z = 8191;
      slope = 8191 - z0;
    end
    return shower_record(z, 2048, slope, t0, cluster);
  endfunction

  function automatic void push_showers_at(int targets_z[$], int targets_t[$], bit close);
    logic [191:0] data;
    logic [23:0] keep;
    int count;
    count = targets_z.size();
    for (int first = 0; first < count; first += 3) begin
      /* verilator unroll_disable */
      data = '0;
      keep = '0;
      for (int i = 0; i < 3; i++) begin
        /* verilator unroll_disable */
        if (first + i < count) begin
          data[64 * i +: 64] = shower_at(targets_z[first + i], targets_t[first + i], random_range(0, 511));
          keep[8 * i +: 8] = 8'hFF;
        end
      end
      push_shower(data, keep, close && first + 3 >= count);
    end
  endfunction

  function automatic void push_vertices(int z[$], int t[$], bit valid[$]);
    logic [95:0] data;
    logic [11:0] keep;
    int count;
    count = z.size();
    for (int first = 0; first < count; first += 4) begin
      /* verilator unroll_disable */
      data = {random32(), random32(), random32()};
      keep = '0;
      for (int j = 0; j < 4; j++) begin
        /* verilator unroll_disable */
        if (first + j < count) begin
          data[24 * j +: 24] = vertex_entry(z[first + j], t[first + j]);
          keep[3 * j +: 3] = valid[first + j] ? 3'b111 : 3'b000;
        end
      end
      push_vertex(data, keep, first + 4 >= count);
    end
    generated_lists = generated_lists + 1;
  endfunction

  // Stimulus is made in one process of its own, for the same reason as the APB master
  typedef struct {
    int kind;
    int count;
    int list_low;
    int list_high;
    int event_low;
    int event_high;
    int holes;
    int absent;
  } request_t;
  request_t requests[$];
  int requests_issued = 0;
  int requests_done = 0;

  task automatic run_generator();
    request_t request;
    forever begin
      wait (requests_issued > requests_done);
      request = requests.pop_front();
      case (request.kind)
        0: push_traffic(request.count, request.list_low, request.list_high, request.event_low, request.event_high,
                        request.holes, request.absent);
        1: push_list(request.list_low, request.holes, vertex_partial_percent);
        default: push_event(request.event_low, request.absent, shower_partial_percent);
      endcase
      requests_done = requests_done + 1;
    end
  endtask

  task automatic queue_request(int kind, int count, int list_low, int list_high, int event_low, int event_high,
                               int holes, int absent);
    request_t request;
    int ticket;
    request.kind = kind;
    request.count = count;
    request.list_low = list_low;
    request.list_high = list_high;
    request.event_low = event_low;
    request.event_high = event_high;
    request.holes = holes;
    request.absent = absent;
    ticket = requests_issued;
    requests.push_back(request);
    requests_issued = requests_issued + 1;
    wait (requests_done > ticket);
  endtask

  task automatic queue_traffic(int pairs, int list_low, int list_high, int event_low, int event_high, int holes,
                               int absent);
    queue_request(0, pairs, list_low, list_high, event_low, event_high, holes, absent);
  endtask

  task automatic queue_list(int beats, int holes, int partials);
    queue_request(1, 1, beats, beats, 0, 0, holes, 0);
  endtask

  task automatic queue_event(int beats, int absent, int partials);
    queue_request(2, 1, 0, 0, beats, beats, 0, absent);
  endtask

  // Run start
  task automatic start_resets(int core_cycles, int apb_cycles);
    fork
      begin
        repeat (apb_cycles) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_pclk(4);
    wait_cycles(4);
  endtask

  // Tests

  task automatic test_workload();
    int cycles;
    real showers_per_cycle;
    idle_garbage = 1'b0;
    realistic_table();
    configure(12, 30);

    // Phase 1: full beats, back-to-back 8-beat lists and events
    $display("workload phase 1: 8-beat lists and events back to back, no backpressure");
    current_phase = 1;
    ready_mode = READY_HIGH;
    shower_gap_percent = 0;
    vertex_gap_percent = 0;
    no_stall_check = 1'b1;
    no_stall_showers = 1'b0;
    queue_traffic(40, 8, 8, 8, 8, 0, 0);
    drain(4000);
    no_stall_check = 1'b0;
    cycles = phase_last_handshake - phase_first_handshake + 1;
    showers_per_cycle = real'(phase_showers) / real'(cycles);
    $display("workload phase 1: %0d showers in %0d cycles, longest latency %0d cycles", phase_showers, cycles,
             phase_latency_longest);
    if (phase_showers != 40 * 8 * 3)
      fail($sformatf("phase 1 accepted %0d showers, expected %0d", phase_showers, 40 * 8 * 3));
    if (phase_latency_longest != 9)
      fail($sformatf("phase 1 latency is %0d cycles, the specification gives 9", phase_latency_longest));
    current_phase = 0;

    // Phase 2: randomized backpressure and source gaps
    $display("workload phase 2: random backpressure, gaps and lengths");
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    ready_longest_run = 8;
    shower_gap_percent = 20;
    vertex_gap_percent = 20;
    gap_longest = 5;
    for (int round = 0; round < 4; round++) begin
      /* verilator unroll_disable */
      queue_traffic(50, 1, 8, 1, 16, 8, 6);
      drain(20000);
      $display("workload phase 2: round %0d done at cycle %0d", round, cycle);
    end
    ready_mode = READY_HIGH;
    read_counters();
    $display("FIGURE showers_per_cycle %0.3f", showers_per_cycle);
    $display("FIGURE latency_cycles %0d", phase_latency_longest);
  endtask

  task automatic test_arith();
    logic [63:0] shower;
    logic [191:0] data;
    logic [23:0] keep;
    longint z0;
    longint t0;
    bit z0_saturated;
    bit t0_saturated;
    int bad;
    int beats;
    $readmemh("tests/cases/arith_table.memh", arith_table);
    $readmemh("tests/cases/arith_vectors.memh", arith_vectors);
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      table_plan[i] = int'(arith_table[i]);
    end
    configure(20, 40);

    // Compare the bench's own arithmetic with the vectors
    $display("arith: checking the bench arithmetic against 256 vectors");
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      table_model[i] = arith_table[i];
    end
    bad = 0;
    for (int k = 0; k < 256; k++) begin
      /* verilator unroll_disable */
      shower = arith_vectors[k][95:32];
      z0 = z0_exact(shower);
      t0 = t0_exact(shower, arith_table[table_index(shower[40:25])]);
      z0_saturated = saturate12(z0) != z0;
      t0_saturated = saturate12(t0) != t0;
      if (arith_vectors[k][7:2] != 6'b0 || 12'(saturate12(z0)) != arith_vectors[k][31:20] ||
          12'(saturate12(t0)) != arith_vectors[k][19:8] || z0_saturated != arith_vectors[k][0] ||
          t0_saturated != arith_vectors[k][1]) begin
        bad = bad + 1;
        fail($sformatf("vector %0d (%s): file gives z0=%0d t0=%0d flags=%b, the specification gives z0=%0d t0=%0d flags=%b",
                       k, shower_text(shower), $signed(arith_vectors[k][31:20]), $signed(arith_vectors[k][19:8]),
                       arith_vectors[k][1:0], saturate12(z0), saturate12(t0), {t0_saturated, z0_saturated}));
      end
    end

    // Stream the vectors, 8-beat events against random lists
    $display("arith: streaming the vectors");
    beats = (256 + 2) / 3;
    for (int k = 0; k < (beats + 7) / 8; k++) begin
      /* verilator unroll_disable */
      queue_list(8, 10, 0);
    end
    for (int b = 0; b < beats; b++) begin
      /* verilator unroll_disable */
      data = '0;
      keep = '0;
      for (int i = 0; i < 3; i++) begin
        /* verilator unroll_disable */
        if (3 * b + i < 256) begin
          data[64 * i +: 64] = arith_vectors[3 * b + i][95:32];
          keep[8 * i +: 8] = 8'hFF;
        end
      end
      push_shower(data, keep, b % 8 == 7 || b == beats - 1);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    drain(20000);

    // Random records over the whole field ranges against a random table
    $display("arith: random records over the full field ranges");
    ready_mode = READY_HIGH;
    random_table();
    write_table(0, 31);
    for (int k = 0; k < 16; k++) begin
      /* verilator unroll_disable */
      queue_list(8, 5, 0);
      for (int b = 0; b < 8; b++) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 3; i++) begin
          /* verilator unroll_disable */
          shower = {random32(), random32()};
          case (random_range(0, 5))
            0: shower[40:25] = 16'h8000;
            1: shower[40:25] = 16'h7FFF;
            2: shower[24:13] = 12'hFFF;
            3: shower[54:41] = chance(50) ? 14'h2000 : 14'h1FFF;
            default: ;
          endcase
          data[64 * i +: 64] = shower;
        end
        push_shower(data, 24'hFFFFFF, b == 7);
      end
    end
    drain(20000);
    read_counters();
  endtask

  task automatic test_bounds();
    int zs[$];
    int ts[$];
    bit valid[$];
    int targets_z[$];
    int targets_t[$];
    int vz;
    int vt;
    int hz;
    int ht;
    int slot;

    // Table zero, so that every shower_at record lands exactly
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      table_plan[i] = 0;
    end
    configure(255, 255);

    // Saturated bounds at both range ends
    $display("bounds: vertices at the range ends with the widest window");
    zs = '{2047, -2048, -2047, 2047, 0, 1792, -1793, 2046};
    ts = '{2047, -2048, 2047, -2048, 0, -1792, 1793, -2047};
    valid = '{1, 1, 1, 1, 1, 1, 1, 1};
    push_vertices(zs, ts, valid);
    targets_z = '{2047, 5000, -2048, -9000, 1792, 1791, -1793, -1792, 2047, -2048, 0, 255, 256, -255, -256};
    targets_t = '{2047, 2047, -2048, -2048, 2047, -2048, 2047, -2048, 6000, -6000, 0, 255, 256, -255, -256};
    push_showers_at(targets_z, targets_t, 1'b1);
    drain(2000);

    // Inclusive edges for random vertices and windows
    $display("bounds: inclusive window edges");
    for (int k = 0; k < 14; k++) begin
      /* verilator unroll_disable */
      hz = k == 0 ? 0 : k == 1 ? 255 : random_range(0, 255);
      ht = k == 0 ? 0 : k == 1 ? 255 : random_range(0, 255);
      vz = k < 4 ? (k % 2 == 0 ? 2047 - random_range(0, 300) : -2048 + random_range(0, 300)) : random_range(-2048, 2047);
      vt = k < 4 ? (k % 2 == 0 ? -2048 + random_range(0, 300) : 2047 - random_range(0, 300)) : random_range(-2048, 2047);
      set_window(hz, ht);
      zs.delete();
      ts.delete();
      valid.delete();
      slot = random_range(0, 31);
      for (int v = 0; v <= slot; v++) begin
        /* verilator unroll_disable */
        zs.push_back(v == slot ? vz : random_range(-2048, 2047));
        ts.push_back(v == slot ? vt : random_range(-2048, 2047));
        valid.push_back(v == slot);
      end
      push_vertices(zs, ts, valid);
      targets_z.delete();
      targets_t.delete();
      for (int step = -1; step <= 1; step++) begin
        /* verilator unroll_disable */
        targets_z.push_back(vz - hz + step);
        targets_t.push_back(vt);
        targets_z.push_back(vz + hz + step);
        targets_t.push_back(vt);
        targets_z.push_back(vz);
        targets_t.push_back(vt - ht + step);
        targets_z.push_back(vz);
        targets_t.push_back(vt + ht + step);
      end
      targets_z.push_back(vz - hz);
      targets_t.push_back(vt - ht);
      targets_z.push_back(vz + hz);
      targets_t.push_back(vt + ht);
      targets_z.push_back(vz - hz - 1);
      targets_t.push_back(vt + ht + 1);
      push_showers_at(targets_z, targets_t, 1'b1);
      drain(2000);
    end

    // Lowest index and counts up to 32
    $display("bounds: lowest index and counts up to 32");
    set_window(40, 40);
    for (int k = 0; k < 10; k++) begin
      /* verilator unroll_disable */
      vz = random_range(-1900, 1900);
      vt = random_range(-1900, 1900);
      zs.delete();
      ts.delete();
      valid.delete();
      for (int v = 0; v < 32; v++) begin
        /* verilator unroll_disable */
        zs.push_back(k < 2 ? vz : vz + random_range(-60, 60));
        ts.push_back(k < 2 ? vt : vt + random_range(-60, 60));
        valid.push_back(k == 0 ? 1'b1 : k == 1 ? v != 0 : chance(80));
      end
      push_vertices(zs, ts, valid);
      targets_z.delete();
      targets_t.delete();
      for (int i = 0; i < 12; i++) begin
        /* verilator unroll_disable */
        targets_z.push_back(vz + random_range(-50, 50));
        targets_t.push_back(vt + random_range(-50, 50));
      end
      targets_z.push_back(vz);
      targets_t.push_back(vt);
      push_showers_at(targets_z, targets_t, 1'b1);
    end
    drain(4000);

    // Window changes between lists that are already queued
    $display("bounds: window changes between queued lists");
    shower_pause = 1'b1;
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      if (k == 3)
        shower_pause = 1'b0;
      set_window(random_range(0, 255), random_range(0, 255));
      zs.delete();
      ts.delete();
      valid.delete();
      for (int v = 0; v < 8; v++) begin
        /* verilator unroll_disable */
        zs.push_back(random_range(-300, 300));
        ts.push_back(random_range(-300, 300));
        valid.push_back(1'b1);
      end
      push_vertices(zs, ts, valid);
      targets_z.delete();
      targets_t.delete();
      for (int i = 0; i < 24; i++) begin
        /* verilator unroll_disable */
        targets_z.push_back(random_range(-400, 400));
        targets_t.push_back(random_range(-400, 400));
      end
      push_showers_at(targets_z, targets_t, 1'b1);
      wait_cycles(12);
    end
    drain(4000);
    read_counters();
  endtask

  // One list of whole entries that keeps its first eight beats, and a one-beat event to claim it
  function automatic void push_long_list(int beats);
    $display("lists: a %0d-beat list and a one-beat event", beats);
    for (int b = 0; b < beats; b++) begin
      /* verilator unroll_disable */
      push_vertex({random32(), random32(), random32()}, 12'hFFF, b == beats - 1);
    end
    generated_lists = generated_lists + 1;
    push_shower({shower_at(0, 0, 1), shower_at(40, -40, 2), shower_at(-40, 40, 3)}, 24'hFFFFFF, 1'b1);
  endfunction

  task automatic test_lists();
    int zs[$];
    int ts[$];
    bit valid[$];
    int targets_z[$];
    int targets_t[$];
    logic [95:0] data;
    logic [11:0] keep;
    logic [191:0] showers;
    logic [23:0] shower_keep;
    int lengths[$];
    int slot;

    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      table_plan[i] = 0;
    end
    configure(255, 255);
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    // Every vertex matches every shower, so count and index show which slots are valid
    $display("lists: full 32-entry lists, then short lists in the same slots");
    for (int k = 0; k < 14; k++) begin
      /* verilator unroll_disable */
      zs.delete();
      ts.delete();
      valid.delete();
      for (int v = 0; v < (k < 4 ? 32 : 4 * random_range(1, 3)); v++) begin
        /* verilator unroll_disable */
        zs.push_back(random_range(-100, 100));
        ts.push_back(random_range(-100, 100));
        valid.push_back(1'b1);
      end
      push_vertices(zs, ts, valid);
      targets_z = '{0, 10, -10, 50, -50, 0};
      targets_t = '{0, -10, 10, -50, 50, 0};
      push_showers_at(targets_z, targets_t, 1'b1);
    end
    drain(4000);

    $display("lists: holes, empty beats and empty lists");
    for (int k = 0; k < 16; k++) begin
      /* verilator unroll_disable */
      if (k % 4 == 3) begin
        push_vertex({random32(), random32(), random32()}, 12'h000, 1'b1);
        generated_lists = generated_lists + 1;
      end else begin
        zs.delete();
        ts.delete();
        valid.delete();
        for (int v = 0; v < 4 * random_range(1, 8); v++) begin
          /* verilator unroll_disable */
          zs.push_back(random_range(-100, 100));
          ts.push_back(random_range(-100, 100));
          valid.push_back(chance(k % 4 == 2 ? 20 : 60));
        end
        push_vertices(zs, ts, valid);
      end
      targets_z = '{0, 20, -20, 0, 100, -100};
      targets_t = '{0, 20, -20, 100, 0, -100};
      push_showers_at(targets_z, targets_t, 1'b1);
    end
    drain(4000);

    // Truncation at 9, 10 and 20 beats, and exactly eight
    $display("lists: truncated lists of 9, 10 and 20 beats, and an 8-beat list");
    lengths = '{10, 20, 8, 9, 10};
    foreach (lengths[k]) begin
      /* verilator unroll_disable */
      for (int b = 0; b < lengths[k]; b++) begin
        /* verilator unroll_disable */
        for (int j = 0; j < 4; j++) begin
          /* verilator unroll_disable */
          data[24 * j +: 24] = vertex_entry(random_range(-100, 100), random_range(-100, 100));
        end
        keep = b == 3 ? 12'h1C7 : b >= 8 && b % 3 == 0 ? 12'hE4F : 12'hFFF;
        push_vertex(data, keep, b == lengths[k] - 1);
      end
      generated_lists = generated_lists + 1;
      targets_z = '{0, 30, -30};
      targets_t = '{0, -30, 30};
      push_showers_at(targets_z, targets_t, 1'b1);
    end
    drain(4000);

    // Partly kept vertex entries and shower records
    $display("lists: partly kept vertex entries and shower records");
    for (int k = 0; k < 8; k++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < 3; b++) begin
        /* verilator unroll_disable */
        for (int j = 0; j < 4; j++) begin
          /* verilator unroll_disable */
          data[24 * j +: 24] = vertex_entry(random_range(-100, 100), random_range(-100, 100));
          keep[3 * j +: 3] = (k * 3 + b + j) % 7 == 0 ? 3'b111 : 3'((k * 3 + b + j) % 7);
        end
        push_vertex(data, keep, b == 2);
      end
      generated_lists = generated_lists + 1;
      for (int b = 0; b < 3; b++) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 3; i++) begin
          /* verilator unroll_disable */
          showers[64 * i +: 64] = shower_at(random_range(-50, 50), random_range(-50, 50), random_range(0, 511));
          // Every single kept bit and every single missing bit in each record position
          if (k * 3 + b < 8)
            shower_keep[8 * i +: 8] = 8'h01 << (k * 3 + b);
          else if (k * 3 + b < 16)
            shower_keep[8 * i +: 8] = ~(8'h01 << (k * 3 + b - 8));
          else
            shower_keep[8 * i +: 8] = chance(30) ? 8'(random_range(1, 254)) : chance(20) ? 8'h00 : 8'hFF;
        end
        push_shower(showers, shower_keep, b == 2);
      end
    end
    drain(4000);

    // Beats with no present record, at the start, middle and end of events
    $display("lists: beats with no present record");
    for (int k = 0; k < 6; k++) begin
      queue_list(random_range(1, 8), 10, 0);
      for (int b = 0; b < 3; b++) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 3; i++) begin
          /* verilator unroll_disable */
          showers[64 * i +: 64] = shower_at(random_range(-50, 50), random_range(-50, 50), random_range(0, 511));
        end
        push_shower(showers, b == k % 3 || k >= 4 ? 24'h000000 : 24'hFFFFFF, b == 2);
      end
    end
    drain(4000);

    // Narrow window: each shower names its slot
    $display("lists: narrow window, each shower aimed at one slot");
    set_window(3, 3);
    for (int k = 0; k < 6; k++) begin
      /* verilator unroll_disable */
      zs.delete();
      ts.delete();
      valid.delete();
      for (int v = 0; v < 32; v++) begin
        /* verilator unroll_disable */
        zs.push_back(20 * v - 300);
        ts.push_back(300 - 20 * v);
        valid.push_back(chance(70));
      end
      push_vertices(zs, ts, valid);
      targets_z.delete();
      targets_t.delete();
      for (int i = 0; i < 24; i++) begin
        /* verilator unroll_disable */
        slot = random_range(0, 31);
        targets_z.push_back(20 * slot - 300 + random_range(-4, 4));
        targets_t.push_back(300 - 20 * slot + random_range(-4, 4));
      end
      push_showers_at(targets_z, targets_t, 1'b1);
    end
    drain(4000);

    // Counters past their low bits, read where bit 9 and then bit 10 are set
    ready_mode = READY_HIGH;
    for (int round = 0; round < 2; round++) begin
      /* verilator unroll_disable */
      $display("lists: a %0d-beat list, 600 partial records and %0d one-beat events", round == 0 ? 700 : 500,
               round == 0 ? 0 : 600);
      for (int b = 0; b < (round == 0 ? 700 : 500); b++) begin
        /* verilator unroll_disable */
        push_vertex({random32(), random32(), random32()}, 12'hFFF, b == (round == 0 ? 699 : 499));
      end
      push_vertex({random32(), random32(), random32()}, 12'hFFF, 1'b1);
      generated_lists = generated_lists + 2;
      targets_z = '{0, 10, -10};
      targets_t = '{0, -10, 10};
      push_showers_at(targets_z, targets_t, 1'b1);
      for (int b = 0; b < 200; b++) begin
        /* verilator unroll_disable */
        push_shower({random32(), random32(), random32(), random32(), random32(), random32()}, 24'h0F_3C_F0, b == 199);
      end
      if (round > 0)
        queue_traffic(600, 1, 1, 1, 1, 0, 0);
      drain(20000);
      read_counters();
    end

    // Take DROPPED_BEATS past 4096
    push_long_list(3000);
    drain(10000);
    $display("lists: DROPPED_BEATS expected at %0d", counter_of(counters, COUNT_DROPPED));
    read_counters();

    // One event whose untagged count passes 65535, while a list of partly kept entries takes PROTOCOL_ERRORS past
    // 65535 on the other stream
    $display("lists: an event of 21846 untagged beats beside a list of 16385 beats of partly kept entries");
    push_vertex({random32(), random32(), random32()}, 12'h000, 1'b1);
    for (int b = 0; b < 16385; b++) begin
      /* verilator unroll_disable */
      push_vertex({random32(), random32(), random32()}, 12'h249, b == 16384);
    end
    generated_lists = generated_lists + 2;
    showers = {shower_at(3000, 2000, 1), shower_at(-3000, -2000, 2), shower_at(0, 0, 3)};
    for (int b = 0; b < 21846; b++) begin
      /* verilator unroll_disable */
      push_shower(showers, 24'hFFFFFF, b == 21845);
    end
    push_shower(showers, 24'hFFFFFF, 1'b1);
    drain(30000);

    // Take DROPPED_BEATS past 65536
    push_long_list(45100);
    drain(100000);
    $display("lists: DROPPED_BEATS expected at %0d", counter_of(counters, COUNT_DROPPED));
    read_counters();

    // Counters with the pipeline frozen
    $display("lists: counters");
    ready_mode = READY_LOW;
    wait_cycles(4);
    read_counters();
    ready_mode = READY_HIGH;
  endtask

  task automatic test_mixed();
    int list_end;
    int event_start;
    idle_garbage = 1'b1;
    realistic_table();
    configure(15, 35);
    ready_mode = READY_HIGH;

    // Events of 12 and 4 beats against 8-beat lists eight cycles apart
    $display("mixed: events of 12 and 4 beats alternating, 8-beat lists back to back");
    no_stall_check = 1'b1;
    no_stall_showers = 1'b0;
    for (int k = 0; k < 16; k++) begin
      /* verilator unroll_disable */
      queue_list(8, 0, 0);
    end
    for (int k = 0; k < 16; k++) begin
      /* verilator unroll_disable */
      queue_event(k % 2 == 0 ? 12 : 4, 0, 0);
    end
    drain(2000);
    no_stall_check = 1'b0;

    // Shortest events that the guarantee allows
    $display("mixed: events of 17, 1 and 6 beats repeated");
    no_stall_check = 1'b1;
    no_stall_showers = 1'b0;
    for (int k = 0; k < 15; k++) begin
      /* verilator unroll_disable */
      queue_list(8, 0, 0);
    end
    for (int k = 0; k < 15; k++) begin
      /* verilator unroll_disable */
      queue_event(k % 3 == 0 ? 17 : k % 3 == 1 ? 1 : 6, 0, 0);
    end
    drain(2000);
    no_stall_check = 1'b0;

    // One-beat events back to back, each against its own list
    $display("mixed: back-to-back one-beat events, each with its own list");
    for (int round = 0; round < 8; round++) begin
      /* verilator unroll_disable */
      shower_pause = 1'b1;
      for (int k = 0; k < 3; k++) begin
        /* verilator unroll_disable */
        queue_list(random_range(1, 2), 10, 0);
      end
      for (int k = 0; k < 3; k++) begin
        /* verilator unroll_disable */
        queue_event(1, 0, 0);
      end
      wait_cycles(12);
      shower_log.delete();
      log_handshakes = 1'b1;
      shower_pause = 1'b0;
      drain(500);
      log_handshakes = 1'b0;
      if (shower_log.size() != 3 || shower_log[2] - shower_log[0] != 2)
        fail($sformatf("three one-beat events with complete lists were not accepted in three cycles in a row (%0d beats, cycles %0d to %0d)",
                       shower_log.size(), shower_log[0], shower_log[shower_log.size() - 1]));
    end
    for (int k = 0; k < 30; k++) begin
      /* verilator unroll_disable */
      queue_list(1, 0, 0);
      queue_event(1, 0, 0);
    end
    drain(1000);

    // A list ending in cycle c is claimed in cycle c + 2
    $display("mixed: claim two cycles after the list ends");
    for (int round = 0; round < 3; round++) begin
      /* verilator unroll_disable */
      queue_event(1, 0, 0);
      wait_cycles(5);
      vertex_gap_percent = 0;
      queue_list(round == 0 ? 1 : 8, 0, 0);
      drain(200);
      list_end = last_list_end;
      if (last_shower_handshake != list_end + 2)
        fail($sformatf("a list ended in cycle %0d and its event started in cycle %0d, expected %0d", list_end,
                       last_shower_handshake, list_end + 2));
      else
        $display("mixed: list ended in cycle %0d, event accepted in cycle %0d", list_end, last_shower_handshake);
    end

    // A slot is free for a new list at E + 6
    $display("mixed: a slot frees six cycles after its event starts");
    for (int round = 0; round < 3; round++) begin
      /* verilator unroll_disable */
      shower_pause = 1'b1;
      for (int k = 0; k < 4; k++) begin
        /* verilator unroll_disable */
        queue_list(1, 0, 0);
      end
      queue_event(1 + 3 * round, 0, 0);
      for (int k = 0; k < 3; k++) begin
        /* verilator unroll_disable */
        queue_event(1, 0, 0);
      end
      wait_cycles(12);
      if (slots_used != 3 || !vertex_presenting)
        fail("the fourth list is not waiting for a slot");
      shower_log.delete();
      vertex_log.delete();
      log_handshakes = 1'b1;
      shower_pause = 1'b0;
      drain(200);
      log_handshakes = 1'b0;
      event_start = shower_log.size() > 0 ? shower_log[0] : 0;
      if (vertex_log.size() != 1 || vertex_log[0] != event_start + 6)
        fail($sformatf("an event started in cycle %0d and the waiting list took its slot in cycle %0d, expected %0d",
                       event_start, vertex_log.size() > 0 ? vertex_log[0] : -1, event_start + 6));
      else
        $display("mixed: event started in cycle %0d, waiting list accepted in cycle %0d", event_start, vertex_log[0]);
    end
    read_counters();
  endtask

  task automatic test_ready();
    logic [2:0] patterns3 [6];
    idle_garbage = 1'b1;
    realistic_table();
    configure(12, 30);
    patterns3 = '{3'b001, 3'b010, 3'b100, 3'b011, 3'b101, 3'b110};

    $display("ready: period-two patterns");
    for (int p = 0; p < 2; p++) begin
      /* verilator unroll_disable */
      ready_mode = READY_PATTERN;
      ready_period = 2;
      ready_pattern = p == 0 ? 8'b01 : 8'b10;
      queue_traffic(8, 4, 8, 4, 10, 5, 5);
      drain(3000);
    end
    $display("ready: period-three patterns");
    foreach (patterns3[p]) begin
      /* verilator unroll_disable */
      ready_mode = READY_PATTERN;
      ready_period = 3;
      ready_pattern = {5'b0, patterns3[p]};
      queue_traffic(6, 4, 8, 4, 10, 5, 5);
      drain(3000);
    end
    $display("ready: random patterns");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    ready_longest_run = 3;
    shower_gap_percent = 10;
    vertex_gap_percent = 10;
    queue_traffic(30, 1, 8, 1, 12, 5, 5);
    drain(8000);
    $display("ready: %0d frozen cycles checked", freeze_cycles);
    ready_mode = READY_HIGH;
    read_counters();
  endtask

  task automatic test_apb();
    int waited;
    logic [11:0] unmapped [12];
    logic [31:0] read_data;
    bit error;
    int order[$];

    // Reset values
    $display("apb: reset values");
    read_register(ADDRESS_CTRL);
    read_register(ADDRESS_WINDOW);
    read_register(ADDRESS_COUNT_CLEAR);
    read_counters();
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      read_register(ADDRESS_PATH_LENGTH + 12'(4 * i));
    end

    // Read and write, unused bits and ignored address bits
    $display("apb: writes and reads of every register");
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF);
    read_register(ADDRESS_CTRL);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFE);
    read_register(ADDRESS_CTRL + 12'd3);
    write_register(ADDRESS_WINDOW, 32'hFFFF_FFFF);
    read_register(ADDRESS_WINDOW);
    write_register(ADDRESS_WINDOW + 12'd2, 32'h1234_5678);
    read_register(ADDRESS_WINDOW + 12'd1);
    write_register(ADDRESS_COUNT_CLEAR, 32'hFFFF_FFFF);
    read_register(ADDRESS_COUNT_CLEAR);
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      table_plan[i] = random_range(0, 4095);
      write_register(ADDRESS_PATH_LENGTH + 12'(4 * i + (i % 4)), {20'(random32()), 12'(table_plan[i])});
      order.push_back(i);
    end
    order.shuffle();
    foreach (order[i]) begin
      /* verilator unroll_disable */
      read_register(ADDRESS_PATH_LENGTH + 12'(4 * order[i]));
    end

    // Unmapped addresses, including aliases of mapped ones, and writes to read-only counters
    $display("apb: unmapped addresses and read-only writes");
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h07C, 12'h100, 12'h104, 12'h184, 12'h204, 12'h404, 12'h804,
                 12'hFFC};
    foreach (unmapped[i]) begin
      /* verilator unroll_disable */
      apb_do(1'b1, unmapped[i], random32(), APB_NORMAL, read_data, error);
      apb_do(1'b0, unmapped[i], '0, APB_NORMAL, read_data, error);
    end
    for (int i = 0; i < 6; i++) begin
      /* verilator unroll_disable */
      write_register(ADDRESS_EVENTS + 12'(4 * i), 32'hFFFF_FFFF);
    end
    read_register(ADDRESS_CTRL);
    read_register(ADDRESS_WINDOW);
    read_register(ADDRESS_PATH_LENGTH + 12'h004);
    read_register(ADDRESS_PATH_LENGTH + 12'h000);
    read_counters();

    // Traffic on entries 0 to 15 while the other entries are written
    $display("apb: accesses against traffic");
    realistic_table();
    write_table(0, 15);
    set_window(12, 30);
    set_enable(1'b1);
    index_limit = 16;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    shower_gap_percent = 10;
    vertex_gap_percent = 10;
    shower_partial_percent = 3;
    vertex_partial_percent = 3;
    queue_traffic(60, 2, 10, 2, 12, 5, 5);
    shower_partial_percent = 0;
    vertex_partial_percent = 0;
    for (int i = 16; i < 32; i++) begin
      /* verilator unroll_disable */
      write_table(i, i);
      read_register(ADDRESS_PATH_LENGTH + 12'(4 * i));
      read_register(ADDRESS_CTRL);
      if (i % 4 == 0)
        read_counters();
      if (i % 5 == 0)
        set_window(random_range(5, 40), random_range(10, 60));
    end

    // Snapshot: other counters keep the values of the last EVENTS read
    $display("apb: counter snapshot against running counters");
    read_register(ADDRESS_EVENTS);
    wait_cycles(300);
    read_register(ADDRESS_SHOWERS);
    read_register(ADDRESS_UNTAGGED);
    wait_cycles(300);
    read_register(ADDRESS_LISTS);
    read_register(ADDRESS_PROTOCOL_ERRORS);

    // Counter reads and clear with the pipeline frozen
    $display("apb: counters while m_tag_ready is low");
    ready_mode = READY_LOW;
    wait_cycles(10);
    read_counters();
    write_register(ADDRESS_COUNT_CLEAR, random32());
    read_counters();
    ready_mode = READY_RANDOM;
    drain(30000);

    // A clear meets an increment in almost every cycle of full-rate traffic
    $display("apb: COUNT_CLEAR against full-rate traffic");
    ready_mode = READY_HIGH;
    shower_gap_percent = 0;
    vertex_gap_percent = 0;
    queue_traffic(24, 8, 8, 8, 8, 0, 10);
    wait_cycles(40);
    write_register(ADDRESS_COUNT_CLEAR, random32());
    read_counters();
    drain(5000);
    read_counters();
    shower_gap_percent = 10;
    vertex_gap_percent = 10;

    // Frozen with a last beat ahead of the output register, a list end or a dropped beat at the vertex input
    $display("apb: counters frozen with a last beat in each stage, a list end, a dropped beat or a partial record held");
    noise_percent = 40;
    shower_partial_percent = 10;
    vertex_partial_percent = 10;
    queue_traffic(40, 1, 10, 1, 3, 10, 10);
    for (int round = 0; round < 12; round++) begin
      /* verilator unroll_disable */
      hold_target = round;
      ready_mode = READY_HOLD;
      waited = 0;
      while (ready_mode == READY_HOLD && waited < 3000) begin
        wait_cycles(1);
        waited = waited + 1;
      end
      if (ready_mode == READY_HOLD)
        fail($sformatf("no hold point of kind %0d came up", hold_target));
      wait_cycles(3);
      read_counters();
      ready_mode = READY_HIGH;
      wait_cycles(random_range(1, 20));
    end
    noise_percent = 15;
    shower_partial_percent = 0;
    vertex_partial_percent = 0;
    ready_mode = READY_RANDOM;
    wait_cycles(200);

    // ENABLE low holds both inputs
    $display("apb: CTRL.ENABLE low in mid-traffic");
    set_enable(1'b0);
    ready_mode = READY_HIGH;
    wait_cycles(300);
    read_register(ADDRESS_CTRL);
    set_enable(1'b1);
    ready_mode = READY_RANDOM;
    drain(30000);

    // The new entries in use
    $display("apb: traffic over all 32 path-length entries");
    index_limit = 32;
    queue_traffic(20, 4, 8, 4, 10, 5, 5);
    drain(10000);
    ready_mode = READY_HIGH;
    read_counters();
  endtask

  task automatic test_core_reset();
    logic [31:0] read_data;
    bit error;
    int waited;
    int events_left;
    int lists_left;

    realistic_table();
    configure(12, 30);
    noise_percent = 35;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    queue_traffic(40, 4, 8, 10, 16, 5, 5);

    // Mid-event on both sides, then ready low
    $display("core_reset: core reset in mid-event with m_tag_ready low");
    waited = 0;
    while (!(in_event && output_in_event) && waited < 5000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    if (!(in_event && output_in_event))
      fail("no mid-event point came up before the core reset");
    ready_mode = READY_LOW;
    wait_cycles(12);
    fork
      begin
        apb_do(1'b1, ADDRESS_WINDOW, 32'h0000_4444, APB_EITHER, read_data, error);
      end
      begin
        wait_pclk(1);
        core_reset(40 * 20 * 1000 / int'(period_ns * 1000.0));
      end
      begin
        wait_pclk(8);
        while (apb_issued > apb_completed)
          wait_pclk(1);
        apb_do(1'b1, ADDRESS_CTRL, 32'h1, APB_RESET_ERROR, read_data, error);
        apb_do(1'b0, ADDRESS_WINDOW, '0, APB_RESET_ERROR, read_data, error);
        apb_do(1'b0, ADDRESS_EVENTS, '0, APB_RESET_ERROR, read_data, error);
        apb_do(1'b1, ADDRESS_PATH_LENGTH, 32'h123, APB_RESET_ERROR, read_data, error);
      end
    join

    // Sources and an APB access in the first cycle after the reset ends
    $display("core_reset: accesses in the first cycle after the reset");
    noise_percent = 15;
    queue_traffic(10, 8, 8, 8, 8, 0, 0);
    wait_cycles(3);
    apb_do(1'b0, ADDRESS_WINDOW, '0, APB_EITHER, read_data, error);
    ready_mode = READY_HIGH;
    apb_do(1'b1, ADDRESS_WINDOW, 32'h0000_2814, APB_EITHER, read_data, error);
    read_register(ADDRESS_WINDOW);
    read_register(ADDRESS_CTRL);
    read_register(ADDRESS_PATH_LENGTH + 12'h010);
    read_counters();

    // Both inputs wait for CTRL.ENABLE; lists then take the new window
    $display("core_reset: configuration after the reset");
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      table_plan[i] = table_plan[i] + random_range(-20, 20);
    end
    write_table(0, 31);
    write_register(ADDRESS_WINDOW, 32'h0000_2814);
    if (lists_started != 0 || in_event)
      fail("a stream beat was accepted before CTRL.ENABLE was set after the core reset");
    set_enable(1'b1);
    drain(10000);
    read_counters();

    // Short reset in mid-event with ready high and a read in flight
    $display("core_reset: minimum-length reset in mid-event with a read in flight");
    noise_percent = 35;
    ready_mode = READY_RANDOM;
    queue_traffic(30, 4, 8, 10, 16, 5, 5);
    waited = 0;
    while (!(in_event && output_in_event) && waited < 5000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    fork
      apb_do(1'b0, ADDRESS_WINDOW, '0, APB_EITHER, read_data, error);
      begin
        wait_pclk(1);
        core_reset(reset_min_cycles);
      end
    join
    queue_traffic(12, 4, 8, 6, 12, 5, 5);
    wait_pclk(6);
    write_after_reset(ADDRESS_WINDOW, 32'h0000_1E0A);
    read_register(ADDRESS_WINDOW);
    write_table(0, 31);
    set_enable(1'b1);
    drain(20000);
    read_counters();

    // Sources that go on after the reset pair by order from it
    $display("core_reset: sources not restarted, so events and lists pair by their order from the reset");
    queue_traffic(30, 4, 8, 6, 12, 5, 5);
    waited = 0;
    while (!(in_event && list_open) && waited < 5000) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    if (!(in_event && list_open))
      fail("no point in mid-event and mid-list came up before the core reset");
    sources_restart = 1'b0;
    core_reset(reset_min_cycles);
    sources_restart = 1'b1;

    // Lists that the reset lost leave events without a list, so send empty lists for them
    events_left = 0;
    lists_left = 0;
    foreach (shower_queue[i]) begin
      /* verilator unroll_disable */
      events_left = events_left + int'(shower_queue[i].last);
    end
    foreach (vertex_queue[i]) begin
      /* verilator unroll_disable */
      lists_left = lists_left + int'(vertex_queue[i].last);
    end
    $display("core_reset: %0d events and %0d lists left in the sources", events_left, lists_left);
    for (int k = lists_left; k < events_left; k++) begin
      /* verilator unroll_disable */
      push_vertex({random32(), random32(), random32()}, 12'h000, 1'b1);
    end
    for (int k = events_left; k < lists_left; k++) begin
      /* verilator unroll_disable */
      push_shower({random32(), random32(), random32(), random32(), random32(), random32()}, 24'hFFFFFF, 1'b1);
    end
    wait_pclk(6);
    write_after_reset(ADDRESS_WINDOW, 32'h0000_1E0A);
    write_table(0, 31);
    set_enable(1'b1);
    drain(20000);
    ready_mode = READY_HIGH;
    read_counters();
  endtask

  task automatic test_apb_reset();
    logic [31:0] read_data;
    bit error;
    int entry;
    logic [31:0] old_value;
    logic [31:0] new_value;

    realistic_table();
    configure(12, 30);
    index_limit = 16;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    shower_gap_percent = 10;
    vertex_gap_percent = 10;
    queue_traffic(120, 2, 8, 2, 12, 5, 5);

    for (int k = 0; k < 12; k++) begin
      /* verilator unroll_disable */
      entry = 16 + k;
      old_value = {20'b0, table_model[entry]};
      new_value = {20'b0, 12'(random32())};
      $display("apb_reset: APB reset %0d pclk cycles into a %s", k % 6, direction(k < 6));
      fork
        apb_do(k < 6, ADDRESS_PATH_LENGTH + 12'(4 * entry), new_value, APB_EITHER, read_data, error);
        begin
          wait_pclk(1 + k % 6);
          apb_reset(k % 2 == 0 ? 3 : 7);
        end
      join

      // Transfer in the first pclk cycle after the reset ends
      wait_pclk(2);
      apb_do(1'b0, ADDRESS_PATH_LENGTH + 12'(4 * entry), '0, APB_RAW, read_data, error);
      if (error)
        fail("the first APB transfer after the APB reset ended with pslverr");
      else if (read_data != old_value && !(k < 6 && read_data == new_value))
        fail($sformatf("PATH_LENGTH[%0d] reads %08h after the APB reset, expected %08h%s", entry, read_data, old_value,
                       k < 6 ? $sformatf(" or %08h", new_value) : ""));
      table_model[entry] = read_data[11:0];
      read_register(ADDRESS_CTRL);
      read_register(ADDRESS_WINDOW);
      write_table(entry, entry);
      read_register(ADDRESS_PATH_LENGTH + 12'(4 * entry));
    end
    read_counters();
    drain(30000);
    index_limit = 32;
    queue_traffic(12, 4, 8, 4, 10, 5, 5);
    drain(10000);
    ready_mode = READY_HIGH;
    read_counters();
  endtask

  task automatic random_configuration();
    random_table();
    if (chance(50))
      realistic_table();
    write_table(0, 31);
    set_window(random_range(0, 255), random_range(0, 255));
    set_enable(1'b1);
  endtask

  task automatic test_reset_min();
    logic [31:0] read_data;
    bit error;

    $display("reset_min: random configuration and traffic after both resets at minimum length");
    random_configuration();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    shower_gap_percent = 15;
    vertex_gap_percent = 15;
    queue_traffic(30, 1, 8, 1, 12, 8, 5);
    wait_cycles(random_range(50, 300));

    // Core reset alone with a WINDOW write in flight
    $display("reset_min: core reset alone");
    hold_vertex_source();
    fork
      apb_do(1'b1, ADDRESS_WINDOW, 32'h0000_7777, APB_EITHER, read_data, error);
      begin
        wait_pclk(random_range(0, 3));
        wait_cycles(random_range(0, 25));
        core_reset(reset_min_cycles);
      end
    join
    vertex_pause = 1'b0;
    wait_pclk(6);
    apb_do(1'b0, ADDRESS_WINDOW, '0, APB_EITHER, read_data, error);
    if (!error && read_data != 0)
      fail($sformatf("WINDOW reads %08h after a core reset, expected 0", read_data));
    read_register(ADDRESS_CTRL);
    read_register(ADDRESS_PATH_LENGTH + 12'(4 * random_range(0, 31)));
    read_counters();
    random_configuration();
    queue_traffic(20, 1, 8, 1, 12, 8, 5);
    wait_cycles(random_range(50, 300));

    // APB reset alone in mid-transfer
    $display("reset_min: APB reset alone");
    fork
      apb_do(1'b0, ADDRESS_WINDOW, '0, APB_EITHER, read_data, error);
      begin
        wait_pclk(random_range(1, 4));
        apb_reset(3);
      end
    join
    wait_pclk(2);
    apb_do(1'b0, ADDRESS_WINDOW, '0, APB_RAW, read_data, error);
    if (error || read_data != register_model(ADDRESS_WINDOW))
      fail($sformatf("WINDOW read right after the APB reset gave %08h with pslverr %0d", read_data, error));
    drain(20000);
    read_counters();

    // Both resets together, then with the core reset later
    for (int round = 0; round < 2; round++) begin
      /* verilator unroll_disable */
      if (round == 0)
        $display("reset_min: both resets together");
      else
        $display("reset_min: both resets, the core reset later");
      queue_traffic(20, 1, 8, 1, 12, 8, 5);
      wait_cycles(random_range(50, 300));
      fork
        apb_do(1'b1, ADDRESS_CTRL, 32'h1, APB_EITHER, read_data, error);
        begin
          wait_pclk(random_range(1, 3));
          fork
            apb_reset(3);
            begin
              if (round > 0)
                wait_cycles(random_range(1, 40));
              core_reset(reset_min_cycles);
            end
          join
        end
      join
      wait_pclk(6);
      read_register(ADDRESS_CTRL);
      read_register(ADDRESS_WINDOW);
      read_counters();
      for (int i = 0; i < 4; i++) begin
        /* verilator unroll_disable */
        read_register(ADDRESS_PATH_LENGTH + 12'(4 * random_range(0, 31)));
      end
      random_configuration();
      queue_traffic(20, 1, 8, 1, 12, 8, 5);
      drain(20000);
      read_counters();
    end
    ready_mode = READY_HIGH;
  endtask

  task automatic test_reset_apb_cycle();
    logic [31:0] read_data;
    logic [31:0] window;
    bit error;
    real offset;
    int read_ends_right;
    int read_ends_error;

    read_ends_right = 0;
    read_ends_error = 0;
    for (int trial = 0; trial < 36; trial++) begin
      /* verilator unroll_disable */
      window = {16'b0, 8'(random_range(1, 255)), 8'(random_range(1, 255))};
      write_after_reset(ADDRESS_WINDOW, window);
      wait_pclk(2);

      // Core reset starting in one third of one pclk cycle of the transfer, which starts at this falling edge
      offset = 7.0 * real'(trial % 18) + real'(random_range(0, 6900)) / 1000.0;
      fork
        apb_do(trial >= 18, ADDRESS_WINDOW, trial >= 18 ? 32'h0000_5A5A : 32'h0, APB_EITHER, read_data, error);
        begin
          #(offset);
          core_reset(reset_min_cycles);
        end
      join
      if (trial < 18) begin
        if (!error && read_data != window)
          fail($sformatf("a read of WINDOW met a core reset %0.1f ns after it started and ended with %08h, not %08h or pslverr",
                         offset, read_data, window));
        if (error)
          read_ends_error = read_ends_error + 1;
        else
          read_ends_right = read_ends_right + 1;
      end
      $display("reset_apb_cycle: core reset %0.1f ns into a %s, which ended with pslverr %0d after %0d wait states",
               offset, direction(trial >= 18), error, apb_waits);

      // The transfer is not carried out again after the reset
      wait_pclk(6);
      for (int attempt = 0; attempt < 20; attempt++) begin
        /* verilator unroll_disable */
        apb_do(1'b0, ADDRESS_WINDOW, '0, APB_EITHER, read_data, error);
        if (!error)
          break;
      end
      if (error || read_data != 0)
        fail($sformatf("WINDOW reads %08h (pslverr %0d) after a minimum-length core reset met a transfer %0.1f ns in",
                       read_data, error, offset));
    end
    $display("reset_apb_cycle: reads ended %0d times with the right data and %0d times with pslverr", read_ends_right,
             read_ends_error);

    // The tagger works after all of them
    realistic_table();
    configure(12, 30);
    queue_traffic(10, 4, 8, 4, 10, 5, 5);
    drain(10000);
    read_counters();
  endtask

  // Run

  task automatic run_core_clock();
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      clk = !clk;
    end
  endtask

  task automatic run_apb_clock();
    real next_edge;
    next_edge = pclk_phase_ns;
    #(pclk_phase_ns);
    forever begin
      next_edge = next_edge + 10.0;
      #(next_edge - $realtime);
      pclk = !pclk;
    end
  endtask

  task automatic run_core_side();
    forever begin
      @(negedge clk);
      core_drive();
      #(period_ns / 4.0);
      core_sample();
    end
  endtask

  // APB reset outputs, and prdata that moves only when a read ends without pslverr
  task automatic run_apb_side();
    logic [31:0] prdata_kept;
    prdata_kept = '0;
    forever begin
      @(negedge pclk);
      #5.0;
      presetn_history = {presetn_history[2:0], presetn};
      if (cycle >= trace_from && cycle <= trace_to)
        $display("trace apb %0d (cycle %0d): presetn %0d sel %0d enable %0d write %0d address %03h ready %0d error %0d read %08h",
                 pcycle, cycle, presetn, psel, penable, pwrite, paddr, pready, pslverr, prdata);
      if (pcycle < 3) begin
        prdata_kept = prdata;
      end else if (!presetn_history[3]) begin
        if (pready || pslverr || prdata != 0)
          fail($sformatf("in APB reset: pready %0d, pslverr %0d, prdata %08h", pready, pslverr, prdata));
        prdata_kept = '0;
      end else if (psel && penable && pready && !pwrite && !pslverr) begin
        prdata_kept = prdata;
      end else if (presetn_history[2:0] != 3'b111) begin
        // A read that the APB reset caught can still end in the bridge before the reset acts
        prdata_kept = prdata;
      end else if (prdata != prdata_kept) begin
        fail($sformatf("prdata changed from %08h to %08h outside a read that ends without pslverr", prdata_kept, prdata));
        prdata_kept = prdata;
      end
    end
  endtask

  task automatic run_watchdog();
    real limit;
    limit = real'(budget_cycles) * period_ns + real'(budget_pclk) * 20.0;
    #(limit);
    $display("ERROR watchdog: test %s did not finish within %0.0f ns", test, limit);
    $display("BENCH FAIL: watchdog");
    $finish;
  endtask

  task automatic run_test();
    int core_cycles;
    case (test)
      "reset_min":
        core_cycles = reset_min_cycles;
      default:
        core_cycles = reset_min_cycles + 40;
    endcase
    start_resets(core_cycles, test == "reset_min" ? 3 : 6);
    $display("test %s: seed %0d, clk period %0.5f ns, pclk phase %0.3f ns, minimum core reset %0d cycles", test, seed,
             period_ns, pclk_phase_ns, reset_min_cycles);
    case (test)
      "workload": test_workload();
      "arith": test_arith();
      "bounds": test_bounds();
      "lists": test_lists();
      "mixed": test_mixed();
      "ready": test_ready();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_min": test_reset_min();
      "reset_apb_cycle": test_reset_apb_cycle();
      default: fail($sformatf("unknown test %s", test));
    endcase
    drain(20000);
    if (beats_checked == 0)
      fail("no output beat was checked");
    $display("test %s: %0d output beats checked, %0d frozen cycles, ended at cycle %0d", test, beats_checked,
             freeze_cycles, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    for (int i = 0; i < test.len(); i++) begin
      /* verilator unroll_disable */
      random_state = (random_state ^ 64'(test.getc(i))) * 64'h0000_0100_0000_01B3;
    end
    void'(random32());
    pclk_phase_ns = real'(random_range(1, 19999)) / 1000.0;
    reset_min_cycles = int'($ceil(60.0 / period_ns - 0.001));
    for (int i = 0; i < 32; i++) begin
      /* verilator unroll_disable */
      table_model[i] = '0;
      table_plan[i] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      /* verilator unroll_disable */
      history[i] = '0;
    end
    clear_offsets.push_back('0);
    candidate_offsets.push_back('0);
    for (int s = 0; s < 9; s++) begin
      /* verilator unroll_disable */
      stage_valid[s] = 1'b0;
    end
    candidates.push_back('0);
    fork
      run_core_clock();
      run_apb_clock();
      run_core_side();
      run_apb_side();
      run_apb_master();
      run_generator();
      run_watchdog();
      run_test();
    join_none
  end

endmodule
