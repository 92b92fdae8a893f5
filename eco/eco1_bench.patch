Testbench change of release 1.1: the bench predicts no vertex for a saturated shower,
and the run +test=saturated covers it. Applied with patch -p1 by make eco1-source.
--- a/tb/vtx_tagger_tb_model.sv
+++ b/tb/vtx_tagger_tb_model.sv
@@ -41,6 +41,15 @@
     return value;
   endfunction
 
+  // Side of the 12-bit range: 0 inside, 1 above, 2 below
+  function automatic int range_side(longint value);
+    if (value > 2047)
+      return 1;
+    if (value < -2048)
+      return 2;
+    return 0;
+  endfunction
+
   function automatic int table_index(logic [15:0] slope);
     longint magnitude;
     magnitude = longint'($signed(slope));
--- a/tb/vtx_tagger_tb.sv
+++ b/tb/vtx_tagger_tb.sv
@@ -257,6 +257,9 @@
   logic [15:0] previous_untagged = '0;
 
   // Section checks and figures
+  int saturated_showers [3][3];
+  int saturated_in_slot [3][3];
+  int event_untagged_totals[$];
   bit no_stall_check = 1'b0;
   bit no_stall_showers = 1'b0;
   int stalls_seen = 0;
@@ -326,6 +329,8 @@
     longint t0;
     int count;
     int index;
+    int z_side;
+    int t_side;
     logic [11:0] g;
     z0_wide = z0_exact(shower);
     z0 = saturate12(z0_wide);
@@ -342,6 +347,17 @@
         index = v;
       end
     end
+
+    // From release 1.1 a saturated shower matches no slot, also where its clipped values lie in one
+    z_side = range_side(z0_wide);
+    t_side = range_side(t0_wide);
+    if (z_side != 0 || t_side != 0) begin
+      saturated_showers[z_side][t_side] = saturated_showers[z_side][t_side] + 1;
+      if (count > 0)
+        saturated_in_slot[z_side][t_side] = saturated_in_slot[z_side][t_side] + 1;
+      count = 0;
+      index = 0;
+    end
     return {list_truncated[list], t0 != t0_wide, z0 != z0_wide, 12'(t0), 12'(z0), count == 0, 6'(count), 5'(index),
             shower[63:55]};
   endfunction
@@ -536,6 +552,25 @@
     fail(text);
   endfunction
 
+  // Record rules that hold apart from the model
+  function automatic void check_tag_rules();
+    logic [47:0] tag;
+    for (int i = 0; i < 3; i++) begin
+      /* verilator unroll_disable */
+      tag = m_tag_data[48 * i +: 48];
+      if (!m_tag_keep[i])
+        continue;
+      if (tag[20] != (tag[19:14] == 6'd0))
+        fail($sformatf("record %0d has the no-vertex flag %0d with count %0d", i, tag[20], tag[19:14]));
+      if ((tag[45] || tag[46]) && (tag[13:9] != 5'd0 || tag[19:14] != 6'd0 || !tag[20]))
+        fail($sformatf("record %0d saturated but tagged with a vertex: %s", i, tag_text(tag)));
+      if (tag[45] && tag[32:21] != 12'h7FF && tag[32:21] != 12'h800)
+        fail($sformatf("record %0d has z0 saturated at %0d, not at a range end", i, $signed(tag[32:21])));
+      if (tag[46] && tag[44:33] != 12'h7FF && tag[44:33] != 12'h800)
+        fail($sformatf("record %0d has t0 saturated at %0d, not at a range end", i, $signed(tag[44:33])));
+    end
+  endfunction
+
   function automatic void accept_shower(output tag_beat_t beat, output int partial);
     bit first;
     logic [7:0] keep_bits;
@@ -783,6 +818,9 @@
     if (m_tag_valid && advance) begin
       beats_checked = beats_checked + 1;
       output_in_event = !m_tag_last;
+      check_tag_rules();
+      if (m_tag_last)
+        event_untagged_totals.push_back(int'(m_tag_untagged));
       if (beats_checked % 1000 == 0)
         $display("cycle %0d: %0d output beats checked", cycle, beats_checked);
     end
@@ -2778,6 +2816,377 @@
     read_counters();
   endtask
 
+  // Saturated extrapolations
+
+  function automatic string side_name(int side);
+    case (side)
+      1: return "above";
+      2: return "below";
+      default: return "inside";
+    endcase
+  endfunction
+
+  // Target inside the window or beyond an end
+  function automatic int target_on_side(int side, int width, int lowest, int highest);
+    case (side)
+      1: return chance(30) ? 2048 : chance(30) ? highest : random_range(2049, highest);
+      2: return chance(30) ? -2049 : chance(30) ? lowest : random_range(lowest, -2050);
+      default: return random_range(-width, width);
+    endcase
+  endfunction
+
+  // Saturated record aimed at the edge slots
+  function automatic logic [63:0] saturated_record();
+    int z_side;
+    int t_side;
+    z_side = random_range(0, 2);
+    t_side = z_side == 0 ? random_range(1, 2) : random_range(0, 2);
+    return shower_at(target_on_side(z_side, hz_model, -32767, 40958), target_on_side(t_side, ht_model, -8192, 8191),
+                     random_range(0, 511));
+  endfunction
+
+  // Records go into the kept positions of each keep pattern in turn. Positions not kept carry a saturated record, so
+  // a leak of its flags into an absent record would show.
+  function automatic void push_records(logic [63:0] records[$], logic [23:0] patterns[$], bit close);
+    logic [191:0] data;
+    logic [23:0] keep;
+    int next;
+    int beat;
+    next = 0;
+    beat = 0;
+    while (next < records.size()) begin
+      /* verilator unroll_disable */
+      keep = patterns[beat % patterns.size()];
+      for (int i = 0; i < 3; i++) begin
+        /* verilator unroll_disable */
+        if (keep[8 * i +: 8] == 8'hFF && next < records.size()) begin
+          data[64 * i +: 64] = records[next];
+          next = next + 1;
+        end else begin
+          if (keep[8 * i +: 8] == 8'hFF)
+            keep[8 * i +: 8] = 8'h00;
+          data[64 * i +: 64] = shower_at(random_range(2048, 9000), random_range(-8192, -2049), random_range(0, 511));
+        end
+      end
+      beat = beat + 1;
+      push_shower(data, keep, close && next >= records.size());
+    end
+  endfunction
+
+  // Edge slots have a bound that saturates at a range end, or sits on it with a zero window. Far slots stop short of
+  // the ends, so no clipped value reaches them. Entry k of the layout goes to slot (k + shift) % 32.
+  function automatic void push_edge_list(int shift, bit edges_valid, int extra_beats);
+    int base_z [16];
+    int base_t [16];
+    int z [32];
+    int t [32];
+    bit valid [32];
+    bit edge_entry [32];
+    int near_z;
+    int near_t;
+    int far_z;
+    int far_t;
+    int entry;
+    logic [95:0] data;
+    logic [11:0] keep;
+    near_z = hz_model / 2;
+    near_t = ht_model / 2;
+    far_z = 2047 - hz_model - 101;
+    far_t = 2047 - ht_model - 101;
+
+    // Far slots, edge slots and one hole
+    base_z = '{0, far_z, -far_z - 1, 0, 0, 2047 - near_z, -2048 + near_z, 0, 0, 2047 - near_z, -2048 + near_z,
+               2047 - near_z, -2048 + near_z, 2047, -2048, 2047};
+    base_t = '{0, 0, 0, far_t, -far_t - 1, 0, 0, 2047 - near_t, -2048 + near_t, 2047 - near_t, -2048 + near_t,
+               -2048 + near_t, 2047 - near_t, 2047, -2048, 0};
+    for (int k = 0; k < 16; k++) begin
+      /* verilator unroll_disable */
+      z[k] = base_z[k];
+      t[k] = base_t[k];
+      edge_entry[k] = k >= 5 && k <= 14;
+      valid[k] = k != 15;
+    end
+
+    // Copies of the edge slots, then holes at the range ends
+    for (int k = 16; k < 32; k++) begin
+      /* verilator unroll_disable */
+      z[k] = k < 26 ? base_z[k - 11] : k % 2 == 0 ? 2047 : -2048;
+      t[k] = k < 26 ? base_t[k - 11] : k % 4 < 2 ? 2047 : -2048;
+      edge_entry[k] = k < 26;
+      valid[k] = k < 26;
+    end
+
+    for (int b = 0; b < 8 + extra_beats; b++) begin
+      /* verilator unroll_disable */
+      data = {random32(), random32(), random32()};
+      keep = '0;
+      for (int j = 0; j < 4; j++) begin
+        /* verilator unroll_disable */
+        entry = (4 * b + j - shift + 64) % 32;
+        if (b < 8) begin
+          data[24 * j +: 24] = vertex_entry(z[entry], t[entry]);
+          keep[3 * j +: 3] = valid[entry] && (edges_valid || !edge_entry[entry]) ? 3'b111 : 3'b000;
+        end else begin
+          keep[3 * j +: 3] = 3'b111;
+        end
+      end
+      push_vertex(data, keep, b == 7 + extra_beats);
+    end
+    generated_lists = generated_lists + 1;
+  endfunction
+
+  task automatic read_counter_expecting(logic [11:0] address, int expected);
+    logic [31:0] read_data;
+    bit error;
+    apb_do(1'b0, address, '0, APB_NORMAL, read_data, error);
+    $display("saturated: %s reads %0d, the case gives %0d", register_name(address), read_data, expected);
+    if (error || read_data != 32'(expected))
+      fail($sformatf("%s reads %0d with pslverr %0d, the case gives %0d", register_name(address), read_data, error,
+                     expected));
+  endtask
+
+  task automatic check_event_untagged(int expected);
+    int seen;
+    seen = event_untagged_totals.size() > 0 ? event_untagged_totals[event_untagged_totals.size() - 1] : -1;
+    $display("saturated: m_tag_untagged on the last beat is %0d, the case gives %0d", seen, expected);
+    if (seen != expected)
+      fail($sformatf("m_tag_untagged on the last beat is %0d, the case gives %0d", seen, expected));
+  endtask
+
+  task automatic test_saturated();
+    int windows[$];
+    int targets_z[$];
+    int targets_t[$];
+    logic [63:0] records[$];
+    logic [23:0] mixed[$];
+    logic [23:0] full[$];
+    logic [23:0] known[$];
+    logic [191:0] showers;
+    int width_z;
+    int width_t;
+    int waited;
+    string ready_text;
+
+    // Table zero, so that every shower_at record lands exactly
+    for (int i = 0; i < 32; i++) begin
+      /* verilator unroll_disable */
+      table_plan[i] = 0;
+    end
+    configure(0, 0);
+    mixed = '{24'hFFFFFF, 24'hFF00FF, 24'h00FFFF, 24'hFFFF00, 24'h0000FF, 24'h00FF00, 24'hFF0000, 24'h000000,
+              24'hFF0FFF, 24'hFFFFF0};
+    full = '{24'hFFFFFF};
+    known = '{24'hFFFFFF, 24'hFF00FF, 24'hFFFF00, 24'h00FFFF, 24'hFFFFFF};
+
+    // Each end and each pair of ends
+    windows = '{0, 0, 255, 255, 100, 100};
+    for (int round = 0; round < 3; round++) begin
+      /* verilator unroll_disable */
+      set_window(windows[2 * round], windows[2 * round + 1]);
+      width_z = windows[2 * round];
+      width_t = windows[2 * round + 1];
+      $display("saturated: window %0d mm and %0d x 10 ps, records beyond each end and both", width_z, width_t);
+      targets_z = '{2048, 3000, 40958, -2049, -3000, -32767,
+                    0, width_z, -width_z, 0, -width_z, width_z,
+                    2048, 3000, -2049, -3000, 3000, -3000, 40958, -32767,
+                    3000, -3000, 1000, -1000,
+                    2047, -2048, 0, 0, 2047, -2048, 2047, -2048};
+      targets_t = '{0, width_t, -width_t, 0, -width_t, width_t,
+                    2048, 3000, 8191, -2049, -3000, -8192,
+                    2048, 3000, -2049, -3000, -3000, 3000, 8191, -8192,
+                    1000, -1000, 3000, -3000,
+                    0, 0, 2047, -2048, 2047, -2048, -2048, 2047};
+      records.delete();
+      foreach (targets_z[k]) begin
+        /* verilator unroll_disable */
+        records.push_back(shower_at(targets_z[k], targets_t[k], random_range(0, 511)));
+      end
+      ready_mode = READY_RANDOM;
+      ready_percent = 75;
+      push_edge_list(5 * round, 1'b1, 0);
+      push_records(records, mixed, 1'b1);
+      push_edge_list(5 * round + 2, 1'b0, 0);
+      push_records(records, mixed, 1'b1);
+      drain(4000);
+    end
+
+    // Rounding onto the range ends, g = 0.5 in entry 31
+    $display("saturated: z0 and t0 that round onto or past the range ends");
+    table_plan[31] = 256;
+    write_table(31, 31);
+    records.delete();
+    records.push_back(shower_record(2048, 1, 1024, 0, 1));
+    records.push_back(shower_record(2048, 1, 1025, 0, 2));
+    records.push_back(shower_record(0, 241, 17408, 0, 3));
+    records.push_back(shower_record(0, 2049, 2048, 0, 4));
+    records.push_back(shower_record(0, 1, -32768, 2048, 5));
+    records.push_back(shower_record(0, 2, -32768, 2048, 6));
+    records.push_back(shower_record(0, 3, -32768, -2047, 7));
+    records.push_back(shower_record(0, 3, -32768, -2048, 8));
+    push_edge_list(9, 1'b1, 0);
+    push_records(records, full, 1'b1);
+    drain(4000);
+    table_plan[31] = 0;
+    write_table(31, 31);
+
+    // Advance held at each stage
+    $display("saturated: m_tag_ready low with a saturated shower in each pipeline stage");
+    ready_mode = READY_HIGH;
+    for (int k = 0; k < 24; k++) begin
+      /* verilator unroll_disable */
+      push_edge_list(random_range(0, 31), 1'b1, 0);
+      records.delete();
+      for (int i = 0; i < 3 * random_range(1, 2); i++) begin
+        /* verilator unroll_disable */
+        records.push_back(saturated_record());
+      end
+      push_records(records, full, 1'b1);
+    end
+    for (int target = 0; target < 9; target++) begin
+      /* verilator unroll_disable */
+      hold_target = target;
+      ready_mode = READY_HOLD;
+      waited = 0;
+      while (ready_mode == READY_HOLD && waited < 3000) begin
+        wait_cycles(1);
+        waited = waited + 1;
+      end
+      if (ready_mode == READY_HOLD)
+        fail($sformatf("no saturated last beat reached stage %0d", target));
+      if (target >= 7) begin
+        read_register(ADDRESS_EVENTS);
+        read_register(ADDRESS_UNTAGGED);
+        read_register(ADDRESS_SHOWERS);
+      end else begin
+        wait_cycles(random_range(1, 6));
+      end
+      ready_mode = READY_HIGH;
+      wait_cycles(random_range(1, 4));
+    end
+    drain(4000);
+
+    // List swaps between saturated events
+    // An unsaturated shower at a corner is tagged with a slot whose index differs from list to list, so it shows
+    // which list each event met.
+    for (int batch = 0; batch < 2; batch++) begin
+      /* verilator unroll_disable */
+      ready_text = batch == 0 ? "m_tag_ready high" : "random m_tag_ready";
+      $display("saturated: list swaps between events of saturated showers, %s", ready_text);
+      ready_mode = batch == 0 ? READY_HIGH : READY_RANDOM;
+      shower_pause = 1'b1;
+      for (int k = 0; k < 4; k++) begin
+        /* verilator unroll_disable */
+        push_edge_list(k % 2 == 0 ? 3 * batch : 19 + 3 * batch, 1'b1, k == 1 ? 2 : 0);
+        records.delete();
+        for (int b = 0; b < random_range(1, 3); b++) begin
+          /* verilator unroll_disable */
+          records.push_back(saturated_record());
+          records.push_back(b % 2 == 0 ? shower_at(2047, 2047, 100 + b) : shower_at(-2048, -2048, 100 + b));
+          records.push_back(saturated_record());
+        end
+        push_records(records, full, 1'b1);
+      end
+      wait_cycles(40);
+      shower_pause = 1'b0;
+      drain(4000);
+    end
+
+    // Counters after a clear
+    $display("saturated: EVENTS, UNTAGGED and SHOWERS after an event of saturated and tagged records");
+    ready_mode = READY_HIGH;
+    write_register(ADDRESS_COUNT_CLEAR, random32());
+    targets_z = '{2048, 0, 3000, -2049, 0, -3000, 3000, 2047, -3000, 0, 2047, -2049};
+    targets_t = '{0, 2048, 3000, 0, -2049, -3000, -3000, 2047, 3000, 0, 0, -2049};
+    records.delete();
+    foreach (targets_z[k]) begin
+      /* verilator unroll_disable */
+      records.push_back(shower_at(targets_z[k], targets_t[k], k));
+    end
+    push_edge_list(0, 1'b1, 0);
+    push_records(records, known, 1'b1);
+    drain(4000);
+    check_event_untagged(9);
+    read_counter_expecting(ADDRESS_EVENTS, 1);
+    read_counter_expecting(ADDRESS_UNTAGGED, 9);
+    read_counter_expecting(ADDRESS_SHOWERS, 12);
+
+    // m_tag_untagged restarts with every event, so only an event of more than 21844 full beats reaches 65535
+    $display("saturated: m_tag_untagged up to its limit in one event of 21847 beats");
+    write_register(ADDRESS_COUNT_CLEAR, random32());
+    push_edge_list(0, 1'b1, 0);
+    push_edge_list(7, 1'b1, 0);
+    showers = {shower_at(3000, 3000, 3), shower_at(0, -3000, 2), shower_at(3000, 0, 1)};
+    for (int b = 0; b < 21844; b++) begin
+      /* verilator unroll_disable */
+      push_shower(showers, 24'hFFFFFF, 1'b0);
+    end
+    push_shower(showers, 24'hFF00FF, 1'b0);
+    push_shower(showers, 24'hFFFFFF, 1'b0);
+    push_shower({showers[191:64], shower_at(2047, 2047, 4)}, 24'hFFFFFF, 1'b1);
+    drain(30000);
+    check_event_untagged(65535);
+    push_shower(showers, 24'hFFFFFF, 1'b1);
+    drain(200);
+    check_event_untagged(3);
+    read_counter_expecting(ADDRESS_EVENTS, 2);
+    read_counter_expecting(ADDRESS_UNTAGGED, 65532 + 2 + 3 + 2 + 3);
+    read_counter_expecting(ADDRESS_SHOWERS, 65532 + 2 + 3 + 3 + 3);
+
+    // Core reset in mid-event
+    $display("saturated: core reset with saturated showers in the pipeline");
+    ready_mode = READY_RANDOM;
+    for (int k = 0; k < 8; k++) begin
+      /* verilator unroll_disable */
+      push_edge_list(random_range(0, 31), 1'b1, 0);
+      records.delete();
+      for (int i = 0; i < 3 * random_range(2, 5); i++) begin
+        /* verilator unroll_disable */
+        records.push_back(saturated_record());
+      end
+      push_records(records, mixed, 1'b1);
+    end
+    waited = 0;
+    while (!(in_event && output_in_event) && waited < 5000) begin
+      wait_cycles(1);
+      waited = waited + 1;
+    end
+    if (!(in_event && output_in_event))
+      fail("no mid-event point came up before the core reset");
+    core_reset(reset_min_cycles);
+    wait_pclk(6);
+    write_after_reset(ADDRESS_WINDOW, 32'h0000_6464);
+    set_enable(1'b1);
+    for (int k = 0; k < 4; k++) begin
+      /* verilator unroll_disable */
+      push_edge_list(random_range(0, 31), 1'b1, 0);
+      records.delete();
+      for (int i = 0; i < 3 * random_range(2, 5); i++) begin
+        /* verilator unroll_disable */
+        records.push_back(saturated_record());
+      end
+      push_records(records, mixed, 1'b1);
+    end
+    drain(4000);
+    ready_mode = READY_HIGH;
+    read_counters();
+
+    // Every pair of sides seen
+    $display("saturated: saturated showers by side, and how many had their clipped values in a slot");
+    for (int z_side = 0; z_side < 3; z_side++) begin
+      /* verilator unroll_disable */
+      for (int t_side = 0; t_side < 3; t_side++) begin
+        /* verilator unroll_disable */
+        if (z_side == 0 && t_side == 0)
+          continue;
+        $display("saturated:   z0 %s, t0 %s: %0d showers, %0d in a slot", side_name(z_side), side_name(t_side),
+                 saturated_showers[z_side][t_side], saturated_in_slot[z_side][t_side]);
+        if (saturated_in_slot[z_side][t_side] == 0)
+          fail($sformatf("no shower with z0 %s and t0 %s had its clipped values in a slot", side_name(z_side),
+                         side_name(t_side)));
+      end
+    end
+  endtask
+
   // Run
 
   task automatic run_core_clock();
@@ -2871,6 +3280,7 @@
       "apb_reset": test_apb_reset();
       "reset_min": test_reset_min();
       "reset_apb_cycle": test_reset_apb_cycle();
+      "saturated": test_saturated();
       default: fail($sformatf("unknown test %s", test));
     endcase
     drain(20000);
@@ -2910,6 +3320,14 @@
       /* verilator unroll_disable */
       history[i] = '0;
     end
+    for (int side = 0; side < 3; side++) begin
+      /* verilator unroll_disable */
+      for (int other = 0; other < 3; other++) begin
+        /* verilator unroll_disable */
+        saturated_showers[side][other] = 0;
+        saturated_in_slot[side][other] = 0;
+      end
+    end
     clear_offsets.push_back('0);
     candidate_offsets.push_back('0);
     for (int s = 0; s < 9; s++) begin
