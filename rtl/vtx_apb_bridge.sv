// APB3 to core bridge

module vtx_apb_bridge (
  input  logic        pclk,
  input  logic        reset,
  // Byte lane bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_reset_async,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_async,
  input  logic [31:0] core_rdata
);

  logic       core_reset_sync;
  logic       ack_sync;
  logic       busy;
  logic       setup;
  logic [9:0] word;
  logic       mapped;
  logic       read_only;
  logic       refuse;
  logic       done;
  logic       abort;

  // Synchronize the core reset and the acknowledge
  vtx_sync2 u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset_async),
    .q   (core_reset_sync)
  );

  vtx_sync2 u_ack_sync (
    .clk (pclk),
    .d   (ack_async),
    .q   (ack_sync)
  );

  // Decode the address in the setup phase
  assign setup = psel & !penable & !busy;
  assign word = paddr[11:2];
  assign read_only = word >= 10'h004 && word <= 10'h009;
  assign mapped = word <= 10'h002 || read_only || word[9:5] == 5'h01;
  assign refuse = !mapped || (pwrite && read_only) || core_reset_sync;

  // End on the acknowledge, else abort on a core reset
  assign done = busy & req & ack_sync;
  assign abort = busy & !done & core_reset_sync;

  // Track the transfer
  always_ff @(posedge pclk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (setup && !refuse) begin
      busy <= 1'b1;
    end else if (done || abort) begin
      busy <= 1'b0;
    end
  end

  // Raise the request once the previous acknowledge has fallen
  always_ff @(posedge pclk) begin
    if (reset) begin
      req <= 1'b0;
    end else if (done || abort) begin
      req <= 1'b0;
    end else if ((setup && !refuse) || busy) begin
      req <= !ack_sync || req;
    end
  end

  // Hold the address and write data from the setup phase to the next one
  always_ff @(posedge pclk) begin
    if (reset) begin
      req_addr <= 10'd0;
      req_write <= 1'b0;
      req_wdata <= 32'd0;
    end else if (setup && !refuse) begin
      req_addr <= word;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // Sample the core read data on the acknowledge
  always_ff @(posedge pclk) begin
    if (reset) begin
      prdata <= 32'd0;
    end else if (done && !req_write) begin
      prdata <= core_rdata;
    end
  end

  // Complete the transfer
  always_ff @(posedge pclk) begin
    if (reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= (setup && refuse) || done || abort;
      pslverr <= (setup && refuse) || abort;
    end
  end

endmodule
