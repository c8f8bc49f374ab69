// Eight-term FP32 adder tree

module kvb_fp32_tree8 (
  input  logic            clk,
  input  logic [7:0][31:0] terms,
  output logic [31:0]     sum
);

  logic [3:0][31:0] pairs;
  logic [1:0][31:0] quads;

  // Add neighbours, then halves
  for (genvar i = 0; i < 4; i++) begin : g_pair
    kvb_fp32_add #(.STAGES(2)) u_add (
      .clk (clk),
      .a   (terms[2*i]),
      .b   (terms[2*i+1]),
      .sum (pairs[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    kvb_fp32_add #(.STAGES(2)) u_add (
      .clk (clk),
      .a   (pairs[2*i]),
      .b   (pairs[2*i+1]),
      .sum (quads[i])
    );
  end

  kvb_fp32_add #(.STAGES(2)) u_total (
    .clk (clk),
    .a   (quads[0]),
    .b   (quads[1]),
    .sum (sum)
  );

endmodule
