// Query bus stage

module kvb_query_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [2:0]   in_beat,
  input  logic [2:0]   in_branch,
  input  logic         in_set,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [2:0]   out_beat,
  output logic [2:0]   out_branch,
  output logic         out_set,
  output logic [255:0] out_data
);

  logic stage_clk;

  kvb_clock_gate u_gate (
    .clk         (clk),
    .enable      (~run | in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_beat <= in_beat;
    out_branch <= in_branch;
    out_set <= in_set;
  end

  // The data bits have gates of their own, each beside its bits
  kvb_gated_register #(.WIDTH(256)) u_data (
    .clk         (clk),
    .enable      (~run | in_valid),
    .test_enable (scan_en),
    .d           (in_data),
    .q           (out_data)
  );

endmodule
