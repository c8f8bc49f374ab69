// Multiply lane

module kvb_lane
  import kvb_pkg::*;
(
  input  logic        clk_score,
  input  logic        clk_pv,
  input  logic        score_high,
  input  logic        dual,
  input  logic [15:0] query_low,
  input  logic [15:0] query_high,
  input  logic [7:0]  key_low,
  input  logic [7:0]  key_high,
  input  logic [15:0] prob,
  input  logic        value_high,
  input  logic [7:0]  value_low,
  input  logic [7:0]  value_high_byte,
  input  logic        restart,
  input  logic        add_enable,
  input  logic        tree_mode,
  input  logic [31:0] tree_a,
  input  logic [31:0] tree_b,
  output logic [31:0] score_product,
  output logic [31:0] pv_product,
  output logic [31:0] sum
);

  // Q x K multiplier
  logic [31:0] score_raw;

  kvb_mul_bf16_e4m3 u_score_mul (
    .a       (score_high ? query_high : query_low),
    .b       (score_high ? key_high : key_low),
    .product (score_raw)
  );

  always_ff @(posedge clk_score) begin
    score_product <= score_raw;
  end

  // P x V multiplier
  // In dual issue it takes dim i+8 of the scores, so both halves of a token are multiplied at once.
  logic [15:0] pv_a;
  logic [7:0]  pv_b;
  logic [31:0] pv_raw;

  assign pv_a = dual ? query_high : prob;
  assign pv_b = dual ? key_high : (value_high ? value_high_byte : value_low);

  kvb_mul_bf16_e4m3 u_pv_mul (
    .a       (pv_a),
    .b       (pv_b),
    .product (pv_raw)
  );

  always_ff @(posedge clk_pv) begin
    pv_product <= pv_raw;
  end

  // Block-local sums of dims i and i+8
  // The two sums circulate through the two adder stages in alternate cycles, and adding -0 keeps a sum unchanged.
  // In dual issue P x V is idle, and the accumulators of seven lanes form the tree of dims 8-15.
  logic [31:0] add_a;
  logic [31:0] add_b;

  always_comb begin
    if (tree_mode) begin
      add_a = tree_a;
      add_b = tree_b;
    end else begin
      add_a = restart ? FP32_NEG_ZERO : sum;
      add_b = add_enable ? pv_product : FP32_NEG_ZERO;
    end
  end

  kvb_fp32_add #(.STAGES(2)) u_accumulator (
    .clk (clk_pv),
    .a   (add_a),
    .b   (add_b),
    .sum (sum)
  );

endmodule
