// BF16 by E4M3 multiplier

module kvb_mul_bf16_e4m3 (
  input  logic [15:0] a,
  input  logic [7:0]  b,
  output logic [31:0] product
);

  // Classify operands
  logic a_zero;
  logic a_special;
  logic a_nan;
  logic b_zero;
  logic b_nan;

  assign a_zero = a[14:7] == 8'd0;
  assign a_special = &a[14:7];
  assign a_nan = a_special & (|a[6:0]);
  assign b_zero = b[6:0] == 7'd0;
  assign b_nan = &b[6:0];

  // Normalize E4M3 subnormals
  logic [3:0]        b_sig;
  logic signed [9:0] b_exp;

  always_comb begin
    if (b[6:3] != 4'd0) begin
      b_sig = {1'b1, b[2:0]};
      b_exp = $signed({6'd0, b[6:3]});
    end else if (b[2]) begin
      b_sig = {1'b1, b[1:0], 1'b0};
      b_exp = 10'sd0;
    end else if (b[1]) begin
      b_sig = {1'b1, b[0], 2'b00};
      b_exp = -10'sd1;
    end else begin
      b_sig = 4'b1000;
      b_exp = -10'sd2;
    end
  end

  // Multiply exactly
  logic [11:0]       sig_product;
  logic signed [9:0] exponent;
  logic [22:0]       mantissa;

  assign sig_product = {1'b1, a[6:0]} * b_sig;
  assign exponent = $signed({2'b00, a[14:7]}) + b_exp - 10'sd7 + 10'(sig_product[11]);
  assign mantissa = sig_product[11] ? {sig_product[10:0], 12'd0} : {sig_product[9:0], 13'd0};

  // Pack with flush and overflow
  logic sign;

  assign sign = a[15] ^ b[7];

  always_comb begin
    if (a_nan | b_nan | (a_special & b_zero)) begin
      product = 32'h7FC0_0000;
    end else if (a_special) begin
      product = {sign, 8'hFF, 23'd0};
    end else if (a_zero | b_zero | (exponent < 10'sd1)) begin
      product = {sign, 31'd0};
    end else if (exponent > 10'sd254) begin
      product = {sign, 8'hFF, 23'd0};
    end else begin
      product = {sign, exponent[7:0], mantissa};
    end
  end

endmodule
