// Scan shift test

`timescale 1ns/1ps

module vtx_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;

  real   period = 10.0;
  real   pclk_delay = 0.0;
  string chain_file = "chains.txt";
  int    length [CHAINS];
  int    lockups [CHAINS];
  int    held_inversions [CHAINS];

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [191:0] s_shower_tdata = '0;
  logic [23:0]  s_shower_tkeep = '0;
  logic [95:0]  s_vertex_tdata = '0;
  logic [11:0]  s_vertex_tkeep = '0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [7:0]   scan_in = '0;
  wire          s_shower_tready;
  wire          s_vertex_tready;
  wire  [143:0] m_tag_data;
  wire  [2:0]   m_tag_keep;
  wire          m_tag_last;
  wire  [15:0]  m_tag_untagged;
  wire          m_tag_valid;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [7:0]   scan_out;

  vtx_tagger dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pclk            (pclk),
    .presetn         (1'b1),
    .s_shower_tdata  (s_shower_tdata),
    .s_shower_tkeep  (s_shower_tkeep),
    .s_shower_tlast  (1'b0),
    .s_shower_tvalid (1'b0),
    .s_shower_tready (s_shower_tready),
    .s_vertex_tdata  (s_vertex_tdata),
    .s_vertex_tkeep  (s_vertex_tkeep),
    .s_vertex_tlast  (1'b0),
    .s_vertex_tvalid (1'b0),
    .s_vertex_tready (s_vertex_tready),
    .m_tag_data      (m_tag_data),
    .m_tag_keep      (m_tag_keep),
    .m_tag_last      (m_tag_last),
    .m_tag_untagged  (m_tag_untagged),
    .m_tag_valid     (m_tag_valid),
    .m_tag_ready     (1'b0),
    .paddr           (paddr),
    .psel            (1'b0),
    .penable         (1'b0),
    .pwrite          (1'b0),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run both clocks at the shift period, pclk after clk by pclk_delay
  task automatic run_clock(ref logic clock, input real delay);
    #(delay);
    forever begin
      clock = 1'b1;
      #(period / 2.0);
      clock = 1'b0;
      #(period / 2.0);
    end
  endtask

  bit sent [CHAINS][$];
  bit seen [CHAINS][$];
  int longest = 0;

  initial begin
    int file;
    int chain;
    int cycles;
    logic [15:0] lfsr [CHAINS];

    // Read the traced chains
    void'($value$plusargs("period=%f", period));
    void'($value$plusargs("pclk_delay=%f", pclk_delay));
    void'($value$plusargs("chains=%s", chain_file));
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("FAIL cannot read %s", chain_file);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d %d", chain, length[i], lockups[i], held_inversions[i]) != 4 || chain != i) begin
        $display("FAIL %s has no line for chain %0d", chain_file, i);
        $finish;
      end
      longest = length[i] > longest ? length[i] : longest;
    end
    $fclose(file);

    fork
      run_clock(clk, 0.0);
      run_clock(pclk, pclk_delay);
    join_none

    // Shift a pseudo-random pattern of its own into every chain, sampling
    // and driving the scan ports half a period after each clk edge
    cycles = longest + PATTERN;
    $display("shifting %0d cycles at %0.1f ns, pclk %0.1f ns after clk", cycles, period, pclk_delay);
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 16'hace1 ^ 16'(i * 4999);
    end
    #(period / 2.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        seen[i].push_back(scan_out[i]);
        lfsr[i] = {lfsr[i][14:0], lfsr[i][15] ^ lfsr[i][13] ^ lfsr[i][12] ^ lfsr[i][10]};
        scan_in[i] = lfsr[i][0];
        sent[i].push_back(lfsr[i][0]);
      end
      #(period);
    end

    for (int i = 0; i < CHAINS; i++) begin
      judge(i);
    end
    $display("scan shift done");
    $finish;
  end

  function automatic string polarity(bit invert);
    if (invert) begin
      return "inverted";
    end
    return "not inverted";
  endfunction

  // Count the bits that differ from the input delayed by a number of cycles
  function automatic int misses(int chain, int delay, bit invert);
    int count = 0;
    for (int cycle = delay; cycle < seen[chain].size(); cycle++) begin
      count += int'(seen[chain][cycle] != (sent[chain][cycle - delay] ^ invert));
    end
    return count;
  endfunction

  // Compare a chain's output with its input delayed by the chain length and
  // inverted as the traced chain inverts it into its last flop, because
  // scan_out presents that flop's true value. Else report the delay that
  // the output does follow.
  function automatic void judge(int chain);
    bit invert = held_inversions[chain][0];
    int wrong = misses(chain, length[chain], invert);
    int compared = seen[chain].size() - length[chain];
    string note = "";
    if (wrong == 0 && compared >= PATTERN) begin
      $display("PASS chain %0d: %0d bits out after %0d cycles, %s, through %0d lockup latches",
               chain, compared, length[chain], polarity(invert), lockups[chain]);
      return;
    end
    note = "The output follows no delay of the input.";
    for (int delay = 0; delay <= longest + 16; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        if (misses(chain, delay, 1'(flip)) == 0) begin
          note = $sformatf("The output follows the input after %0d cycles, %s.", delay, polarity(1'(flip)));
        end
      end
    end
    $display("FAIL chain %0d: %0d of %0d bits differ from the input after %0d cycles, %s. %s",
             chain, wrong, compared, length[chain], polarity(invert), note);
  endfunction

endmodule
