// Configuration registers

module vtx_config (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         req_async,
  input  logic [9:0]   req_addr,
  input  logic         req_write,
  // Upper write data bits belong to no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ack,
  output logic [31:0]  rdata,
  input  logic         inc_events,
  input  logic [1:0]   inc_showers,
  input  logic [1:0]   inc_untagged,
  input  logic         inc_lists,
  input  logic         inc_dropped,
  input  logic [2:0]   inc_protocol,
  output logic         enable,
  output logic [7:0]   hz,
  output logic [7:0]   ht,
  output logic [383:0] path_table
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_WINDOW = 10'h001;
  localparam logic [9:0] ADDR_COUNT_CLEAR = 10'h002;
  localparam logic [9:0] ADDR_EVENTS = 10'h004;
  localparam logic [4:0] PAGE_PATH_LENGTH = 5'h01;
  localparam int SETTLE_CYCLES = 4;

  logic        req_sync;
  logic [2:0]  settle;
  logic        strobe;
  logic        write_strobe;
  logic        read_strobe;
  logic        window_clk;
  logic        rdata_clk;
  logic [31:0] read_value;
  logic [31:0] counter_value;
  logic [2:0]  counter_select;
  logic        counter_read;
  logic        path_read;

  // Synchronize the request
  vtx_sync2 u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req_sync)
  );

  // Ignore the request for four cycles after a core reset. The bridge aborts a
  // waiting access within three pclk cycles of the reset's start, but its
  // falling request takes up to three more clk cycles to cross, so a reset of
  // the minimum length would otherwise carry the aborted access out again.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle <= 3'(SETTLE_CYCLES);
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // Strobe once on each rising request
  assign strobe = req_sync & !ack & !core_reset & (settle == 3'd0);
  assign write_strobe = strobe & req_write;
  assign read_strobe = strobe & !req_write;

  // Acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ack <= 1'b0;
    end else begin
      ack <= strobe | (ack & req_sync);
    end
  end

  // Control register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b0;
    end else if (write_strobe && req_addr == ADDR_CTRL) begin
      enable <= req_wdata[0];
    end
  end

  // Window register
  vtx_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((write_strobe && req_addr == ADDR_WINDOW) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (core_reset) begin
      hz <= 8'd0;
      ht <= 8'd0;
    end else begin
      hz <= req_wdata[7:0];
      ht <= req_wdata[15:8];
    end
  end

  // Path-length table, one gate per entry
  for (genvar i = 0; i < 32; i++) begin : g_path
    logic [11:0] entry;
    logic        entry_clk;
    logic        entry_write;

    assign entry_write = write_strobe && req_addr == {PAGE_PATH_LENGTH, 5'(i)};

    vtx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (core_reset) begin
        entry <= 12'd0;
      end else begin
        entry <= req_wdata[11:0];
      end
    end

    assign path_table[12*i +: 12] = entry;
  end

  // Counters and snapshot
  assign counter_read = req_addr[9:4] == 6'd0 && req_addr[3:0] >= 4'd4 && req_addr[3:0] <= 4'd9;
  assign counter_select = 3'(req_addr[3:0] - 4'd4);

  vtx_counters u_counters (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .advance      (advance),
    .inc_events   (inc_events),
    .inc_showers  (inc_showers),
    .inc_untagged (inc_untagged),
    .inc_lists    (inc_lists),
    .inc_dropped  (inc_dropped),
    .inc_protocol (inc_protocol),
    .clear        (write_strobe && req_addr == ADDR_COUNT_CLEAR),
    .snapshot     (read_strobe && req_addr == ADDR_EVENTS),
    .read_select  (counter_select),
    .read_data    (counter_value)
  );

  // Select the read value
  assign path_read = req_addr[9:5] == PAGE_PATH_LENGTH;

  always_comb begin
    read_value = 32'd0;
    if (req_addr == ADDR_CTRL) begin
      read_value = {31'd0, enable};
    end else if (req_addr == ADDR_WINDOW) begin
      read_value = {16'd0, ht, hz};
    end else if (counter_read) begin
      read_value = counter_value;
    end else if (path_read) begin
      read_value = {20'd0, path_table[12*req_addr[4:0] +: 12]};
    end
  end

  // Load read data only on a read strobe. The register has no reset term, so a
  // core reset that meets a read cannot change the data that the bridge samples.
  vtx_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_value;
  end

endmodule
