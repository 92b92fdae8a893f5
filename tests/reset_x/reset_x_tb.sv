// Four-state reset test

`timescale 1ns/1ps

module vtx_reset_x_tb;

  real clk_period = 1.0;
  real pclk_period = 20.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [191:0] s_shower_tdata = 'x;
  logic [23:0]  s_shower_tkeep = 'x;
  logic         s_shower_tlast = 1'bx;
  logic         s_shower_tvalid = 1'b0;
  wire          s_shower_tready;
  logic [95:0]  s_vertex_tdata = 'x;
  logic [11:0]  s_vertex_tkeep = 'x;
  logic         s_vertex_tlast = 1'bx;
  logic         s_vertex_tvalid = 1'b0;
  wire          s_vertex_tready;
  wire  [143:0] m_tag_data;
  wire  [2:0]   m_tag_keep;
  wire          m_tag_last;
  wire  [15:0]  m_tag_untagged;
  wire          m_tag_valid;
  logic         m_tag_ready = 1'b0;
  logic [11:0]  paddr = 'x;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'bx;
  logic [31:0]  pwdata = 'x;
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

  // Run both clocks
  initial begin
    void'($value$plusargs("clk_period=%f", clk_period));
    void'($value$plusargs("pclk_period=%f", pclk_period));
    fork
      forever #(clk_period / 2.0) clk = !clk;
      forever #(pclk_period / 2.0) pclk = !pclk;
    join
  end

  // Core outputs, sampled in the middle of each clk cycle
  localparam int CORE_OUTPUTS = 6;
  localparam int APB_OUTPUTS = 2;
  string core_names [CORE_OUTPUTS] = '{"s_shower_tready", "s_vertex_tready", "m_tag_valid",
                                       "m_tag_keep", "m_tag_last", "scan_out"};
  string apb_names [APB_OUTPUTS] = '{"pready", "pslverr"};
  logic [7:0] core_values [CORE_OUTPUTS];
  logic [7:0] apb_values [APB_OUTPUTS];
  int core_bad [CORE_OUTPUTS];
  int apb_bad [APB_OUTPUTS];
  int core_unknown_before;
  int apb_unknown_before;
  int core_samples;
  int apb_samples;
  bit core_acted;
  bit apb_acted;

  always_comb begin
    core_values[0] = 8'(s_shower_tready);
    core_values[1] = 8'(s_vertex_tready);
    core_values[2] = 8'(m_tag_valid);
    core_values[3] = 8'(m_tag_keep);
    core_values[4] = 8'(m_tag_last);
    core_values[5] = scan_out;
    apb_values[0] = 8'(pready);
    apb_values[1] = 8'(pslverr);
  end

  // Report the first few misses of each output in full
  function automatic void note(string name, logic [7:0] value, int count);
    if (count < 3) begin
      $display("%0t ns: %s is %b, expected 0", $realtime, name, value);
    end
  endfunction

  always @(negedge clk) begin
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if (!core_acted) begin
        core_unknown_before += $isunknown(core_values[i]);
      end else if (core_values[i] !== 8'd0) begin
        note(core_names[i], core_values[i], core_bad[i]);
        core_bad[i]++;
      end
    end
    core_samples += core_acted;
  end

  always @(negedge pclk) begin
    for (int i = 0; i < APB_OUTPUTS; i++) begin
      if (!apb_acted) begin
        apb_unknown_before += $isunknown(apb_values[i]);
      end else if (apb_values[i] !== 8'd0) begin
        note(apb_names[i], apb_values[i], apb_bad[i]);
        apb_bad[i]++;
      end
    end
    apb_samples += apb_acted;
  end

  // Assert both resets together for the minimum length and release them
  int core_reset_cycles;
  int apb_reset_cycles = 3;
  int after_cycles = 16;

  initial begin
    $timeformat(-9, 3, "", 0);
    #1;
    core_reset_cycles = $rtoi($ceil(apb_reset_cycles * pclk_period / clk_period));
    $display("clk %0.5f ns, pclk %0.3f ns, m_tag_ready held low", clk_period, pclk_period);

    // Let both clocks run on the unknown state
    repeat (4) @(negedge pclk);
    $display("%0t ns: rst_n and presetn fall (%0d clk and %0d pclk cycles)",
             $realtime, core_reset_cycles, apb_reset_cycles);
    rst_n = 1'b0;
    presetn = 1'b0;

    fork
      begin
        repeat (3) @(posedge clk);
        #(clk_period / 4.0) core_acted = 1'b1;
        $display("%0t ns: core reset has acted, %0d core output samples were unknown before",
                 $realtime, core_unknown_before);
      end
      begin
        #(core_reset_cycles * clk_period);
        @(negedge clk) rst_n = 1'b1;
        $display("%0t ns: rst_n rises", $realtime);
      end
      begin
        repeat (3) @(posedge pclk);
        #(pclk_period / 4.0) apb_acted = 1'b1;
        $display("%0t ns: APB reset has acted, %0d APB output samples were unknown before",
                 $realtime, apb_unknown_before);
      end
      begin
        repeat (apb_reset_cycles) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
        $display("%0t ns: presetn rises", $realtime);
      end
    join

    // Keep checking well past the end of both resets
    repeat (after_cycles) @(negedge pclk);
    $display("%0t ns: end, %0d core and %0d APB samples after the resets acted",
             $realtime, core_samples, apb_samples);

    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      verdict(core_names[i], core_bad[i], core_samples);
    end
    for (int i = 0; i < APB_OUTPUTS; i++) begin
      verdict(apb_names[i], apb_bad[i], apb_samples);
    end
    $finish;
  end

  function automatic void verdict(string name, int bad, int samples);
    if (bad == 0 && samples > 0) begin
      $display("PASS %s known and 0 in %0d samples", name, samples);
    end else begin
      $display("FAIL %s unknown or not 0 in %0d of %0d samples", name, bad, samples);
    end
  endfunction

endmodule
