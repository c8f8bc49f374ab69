// Reset from an unknown state

`timescale 1ns/1ps

module kvb_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;

  logic         kv_tready;
  logic         q_tready;
  logic         desc_tready;
  logic         out_tvalid;
  logic [255:0] out_tdata;
  logic         out_tlast;
  logic [18:0]  out_tuser;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [6:0]   scan_out;

  kvb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .kv_tvalid    (1'b0),
    .kv_tready    (kv_tready),
    .kv_tdata     ('0),
    .kv_tlast     (1'b0),
    .kv_tuser     (1'b0),
    .q_tvalid     (1'b0),
    .q_tready     (q_tready),
    .q_tdata      ('0),
    .q_tlast      (1'b0),
    .q_tuser      ('0),
    .desc_tvalid  (1'b0),
    .desc_tready  (desc_tready),
    .desc_tdata   ('0),
    .out_tvalid   (out_tvalid),
    .out_tready   (1'b0),
    .out_tdata    (out_tdata),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  ('0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   ('0),
    .axil_wstrb   ('0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  ('0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Control outputs, one bit each
  localparam int SIGNALS = 13;
  localparam string NAMES [SIGNALS] = '{
    "kv_tready", "q_tready", "desc_tready", "out_tvalid", "out_tlast",
    "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp",
    "axil_arready", "axil_rvalid", "axil_rresp", "scan_out"
  };

  function automatic logic [SIGNALS-1:0] unknown_signals();
    logic [SIGNALS-1:0] unknown;
    unknown[0] = $isunknown(kv_tready);
    unknown[1] = $isunknown(q_tready);
    unknown[2] = $isunknown(desc_tready);
    unknown[3] = $isunknown(out_tvalid);
    unknown[4] = $isunknown(out_tlast);
    unknown[5] = $isunknown(axil_awready);
    unknown[6] = $isunknown(axil_wready);
    unknown[7] = $isunknown(axil_bvalid);
    unknown[8] = $isunknown(axil_bresp);
    unknown[9] = $isunknown(axil_arready);
    unknown[10] = $isunknown(axil_rvalid);
    unknown[11] = $isunknown(axil_rresp);
    unknown[12] = $isunknown(scan_out);
    return unknown;
  endfunction

  // Clocks
  // Both clocks change in the same statement so that every flop samples the
  // values from before the edge, as the synchronous divider outside does.
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #0.555;
      clk = 1'b1;
      reg_clk = !reg_clk;
      #0.556;
      clk = 1'b0;
    end
  end

  int unknown_samples;
  int first_unknown [SIGNALS];

  initial begin
    logic [SIGNALS-1:0] unknown;

    unknown_samples = 0;
    for (int index = 0; index < SIGNALS; index++) first_unknown[index] = -1;

    // Hold both resets
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("RESET-X both resets low for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Sample the control outputs in the middle of every cycle
    $display("RESET-X resets released, checking %0d clk cycles", CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      unknown = unknown_signals();
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknown[index]) begin
          unknown_samples++;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end
      end
    end

    // Report
    for (int index = 0; index < SIGNALS; index++) begin
      if (first_unknown[index] >= 0) begin
        $display("RESET-X %s unknown from cycle %0d after release", NAMES[index], first_unknown[index]);
      end
    end
    $display("RESET-X %0d unknown of %0d samples (%0d signals, %0d cycles)",
             unknown_samples, SIGNALS * CHECK_CYCLES, SIGNALS, CHECK_CYCLES);
    if (unknown_samples != 0) begin
      $error("RESET-X control outputs unknown after reset");
    end
    $finish;
  end

endmodule
