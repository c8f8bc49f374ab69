// Partial score datapath

module kvb_score_unit (
  input  logic                 clk,
  input  logic                 query_load_low,
  input  logic                 query_load_high,
  input  logic [127:0]         query_word,
  output logic [7:0][15:0]     query_low,
  output logic [7:0][15:0]     query_high,
  input  logic [7:0][31:0]     score_products,
  input  logic [31:0]          high_sum,
  input  logic                 final_dual,
  input  logic                 take_direct,
  input  logic                 take_delayed,
  output logic [31:0]          ps_data
);

  // Query register
  always_ff @(posedge clk) begin
    if (query_load_low) begin
      query_low <= query_word;
    end
    if (query_load_high) begin
      query_high <= query_word;
    end
  end

  // Dims 0-7, and in normal issue dims 8-15 one cycle later
  logic [31:0] low_sum;
  logic [31:0] low_sum_previous;

  kvb_fp32_tree8 u_tree_low (
    .clk   (clk),
    .terms (score_products),
    .sum   (low_sum)
  );

  always_ff @(posedge clk) begin
    low_sum_previous <= low_sum;
  end

  // Token partial
  logic [31:0] total;
  logic [31:0] total_delayed;

  kvb_fp32_add #(.STAGES(2)) u_total (
    .clk (clk),
    .a   (final_dual ? low_sum : low_sum_previous),
    .b   (final_dual ? high_sum : low_sum),
    .sum (total)
  );

  // Align to the fixed latency
  // A score command that arrives on a read cycle gets its words one cycle early, so its partials wait here.
  always_ff @(posedge clk) begin
    total_delayed <= total;
  end

  always_ff @(posedge clk) begin
    if (take_direct) begin
      ps_data <= total;
    end else if (take_delayed) begin
      ps_data <= total_delayed;
    end
  end

endmodule
