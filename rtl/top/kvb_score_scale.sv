// Score scale by 1/sqrt(128)

module kvb_score_scale (
  input  logic        clk,
  input  logic [31:0] score,
  output logic [31:0] scaled,
  output logic [31:0] scaled_copy
);

  // C = 0x3DB504F3 is 1.0110101000001001111001 1 x 2^-4
  localparam logic [23:0] C_SIGNIFICAND = 24'hB504F3;

  logic [23:0] significand;
  logic        zero;

  assign significand = {1'b1, score[22:0]};
  assign zero = score[30:23] == 8'd0;

  // Stage 1: two partial products of the constant
  logic [39:0] product_high;
  logic [31:0] product_low;
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    product_high <= significand * C_SIGNIFICAND[23:8];
    product_low <= significand * C_SIGNIFICAND[7:0];
    sign_q <= score[31];
    exponent_q <= score[30:23];
    zero_q <= zero;
  end

  // Stage 2: add, normalize and round to nearest even
  logic [47:0] product;
  logic        carry_bit;
  logic [22:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent;

  assign product = {product_high, 8'd0} + {16'd0, product_low};
  assign carry_bit = product[47];
  assign mantissa = carry_bit ? product[46:24] : product[45:23];
  assign guard = carry_bit ? product[23] : product[22];
  assign sticky = carry_bit ? |product[22:0] : |product[21:0];
  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {23'd0, round_up};
  assign exponent = {2'b00, exponent_q} - 10'd4 + {9'd0, carry_bit} + {9'd0, rounded[23]};

  // Flush a result below the normal range to a zero of its sign
  logic [31:0] result;

  assign result = (zero_q || exponent[9] || exponent == 10'd0) ? {sign_q, 31'd0} : {sign_q, exponent[7:0], rounded[22:0]};

  // Keep a second copy for the compares, away from the score buffer's load
  always_ff @(posedge clk) begin
    scaled <= result;
    scaled_copy <= result;
  end

endmodule
