// FP32 by BF16 multiplier

module kvb_fp32_mul #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  typedef struct packed {
    logic              sign;
    logic signed [9:0] exponent;
    logic [31:0]       significand;
    logic [4:0]        pre_shift;
    logic              zero;
    logic              nan;
    logic              inf;
  } raw_t;

  typedef struct packed {
    logic              sign;
    logic signed [9:0] exponent;
    logic [31:0]       significand;
    logic              zero;
    logic              nan;
    logic              inf;
  } shifted_t;

  localparam int EXTRA = (STAGES > 3) ? STAGES - 3 : 0;

  function automatic logic [4:0] leading_zeros(input logic [23:0] value);
    leading_zeros = 5'd24;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(23 - i);
      end
    end
  endfunction

  // Classify operands
  logic a_max_exp;
  logic b_max_exp;
  logic a_zero;
  logic b_zero;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_max_exp = &a[30:23];
  assign b_max_exp = &b[14:7];
  assign a_zero = a[30:0] == 31'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign a_nan = a_max_exp & (|a[22:0]);
  assign b_nan = b_max_exp & (|b[6:0]);
  assign a_inf = a_max_exp & ~(|a[22:0]);
  assign b_inf = b_max_exp & ~(|b[6:0]);

  // Multiply significands
  logic [23:0] a_sig;
  logic [7:0]  a_exp;

  // Subnormal FP32 inputs use exponent 1 and no hidden bit.
  assign a_sig = {|a[30:23], a[22:0]};
  assign a_exp = (a[30:23] == 8'd0) ? 8'd1 : a[30:23];

  raw_t raw_d;
  raw_t raw_q;

  assign raw_d.sign = a[31] ^ b[15];
  assign raw_d.exponent = $signed({2'b00, a_exp}) + $signed({2'b00, b[14:7]}) - 10'sd126;
  assign raw_d.significand = a_sig * {1'b1, b[6:0]};
  assign raw_d.pre_shift = leading_zeros(a_sig);
  assign raw_d.zero = a_zero | b_zero;
  assign raw_d.nan = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
  assign raw_d.inf = a_inf | b_inf;

  if (STAGES >= 2) begin : g_raw_reg
    always_ff @(posedge clk) begin
      raw_q <= raw_d;
    end
  end else begin : g_raw_wire
    assign raw_q = raw_d;
  end

  // Normalize
  logic [31:0] pre_shifted;

  assign pre_shifted = raw_q.significand << raw_q.pre_shift;

  shifted_t shifted_d;
  shifted_t shifted_q;

  assign shifted_d.sign = raw_q.sign;
  assign shifted_d.significand = pre_shifted[31] ? pre_shifted : {pre_shifted[30:0], 1'b0};
  assign shifted_d.exponent = raw_q.exponent - $signed({5'd0, raw_q.pre_shift}) - 10'(!pre_shifted[31]);
  assign shifted_d.zero = raw_q.zero;
  assign shifted_d.nan = raw_q.nan;
  assign shifted_d.inf = raw_q.inf;

  if (STAGES >= 3) begin : g_shift_reg
    always_ff @(posedge clk) begin
      shifted_q <= shifted_d;
    end
  end else begin : g_shift_wire
    assign shifted_q = shifted_d;
  end

  // Round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] round_exp;
  logic        min_normal;

  assign round_up = shifted_q.significand[7] & (shifted_q.significand[8] | (|shifted_q.significand[6:0]));
  assign rounded = {1'b0, shifted_q.significand[31:8]} + 25'(round_up);
  assign round_exp = rounded[24] ? shifted_q.exponent + 10'sd1 : shifted_q.exponent;

  // A product just below 2^-126 rounds up to it at subnormal precision, so it
  // is kept as the smallest normal rather than flushed.
  assign min_normal = (shifted_q.exponent == 10'sd0) & (&shifted_q.significand[31:8]);

  // Pack with flush and overflow
  logic [31:0] result;

  always_comb begin
    if (shifted_q.nan) begin
      result = 32'h7FC0_0000;
    end else if (shifted_q.inf) begin
      result = {shifted_q.sign, 8'hFF, 23'd0};
    end else if (shifted_q.zero) begin
      result = {shifted_q.sign, 31'd0};
    end else if (min_normal) begin
      result = {shifted_q.sign, 8'd1, 23'd0};
    end else if (round_exp < 10'sd1) begin
      result = {shifted_q.sign, 31'd0};
    end else if (round_exp > 10'sd254) begin
      result = {shifted_q.sign, 8'hFF, 23'd0};
    end else begin
      result = {shifted_q.sign, round_exp[7:0], rounded[22:0]};
    end
  end

  // Output register and extra delay
  logic [31:0] delay [0:EXTRA];

  if (STAGES >= 1) begin : g_out_reg
    always_ff @(posedge clk) begin
      delay[0] <= result;
    end
  end else begin : g_out_wire
    assign delay[0] = result;
  end

  for (genvar i = 0; i < EXTRA; i++) begin : g_delay
    always_ff @(posedge clk) begin
      delay[i + 1] <= delay[i];
    end
  end

  assign product = delay[EXTRA];

endmodule
