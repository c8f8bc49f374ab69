// FP32 adder

module kvb_fp32_add #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  typedef struct packed {
    logic        sign;
    logic        subtract;
    logic [7:0]  exponent;
    logic [26:0] larger;
    logic [26:0] smaller;
    logic        zero_sign;
    logic        nan;
    logic        inf;
    logic        inf_sign;
  } aligned_t;

  typedef struct packed {
    logic        sign;
    logic [7:0]  exponent;
    logic [27:0] total;
    logic        zero_sign;
    logic        nan;
    logic        inf;
    logic        inf_sign;
  } summed_t;

  localparam int EXTRA = (STAGES > 3) ? STAGES - 3 : 0;

  function automatic logic [4:0] leading_zeros(input logic [26:0] value);
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  endfunction

  // Classify operands
  logic a_max_exp;
  logic b_max_exp;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_max_exp = &a[30:23];
  assign b_max_exp = &b[30:23];
  assign a_nan = a_max_exp & (|a[22:0]);
  assign b_nan = b_max_exp & (|b[22:0]);
  assign a_inf = a_max_exp & ~(|a[22:0]);
  assign b_inf = b_max_exp & ~(|b[22:0]);

  // Order by magnitude
  logic        a_larger;
  logic [31:0] larger_op;
  logic [31:0] smaller_op;
  logic [7:0]  larger_exp;
  logic [7:0]  smaller_exp;
  logic [7:0]  exp_diff;
  logic [4:0]  shift;

  assign a_larger = a[30:0] >= b[30:0];
  assign larger_op = a_larger ? a : b;
  assign smaller_op = a_larger ? b : a;

  // Subnormal operands use exponent 1 and no hidden bit.
  assign larger_exp = (larger_op[30:23] == 8'd0) ? 8'd1 : larger_op[30:23];
  assign smaller_exp = (smaller_op[30:23] == 8'd0) ? 8'd1 : smaller_op[30:23];
  assign exp_diff = larger_exp - smaller_exp;
  assign shift = (exp_diff > 8'd31) ? 5'd31 : exp_diff[4:0];

  // Align smaller operand with sticky bit
  logic [58:0] smaller_wide;
  logic [26:0] smaller_aligned;

  assign smaller_wide = {|smaller_op[30:23], smaller_op[22:0], 3'b000, 32'd0} >> shift;
  assign smaller_aligned = {smaller_wide[58:33], smaller_wide[32] | (|smaller_wide[31:0])};

  aligned_t aligned_d;
  aligned_t aligned_q;

  assign aligned_d.sign = larger_op[31];
  assign aligned_d.subtract = a[31] ^ b[31];
  assign aligned_d.exponent = larger_exp;
  assign aligned_d.larger = {|larger_op[30:23], larger_op[22:0], 3'b000};
  assign aligned_d.smaller = smaller_aligned;
  assign aligned_d.zero_sign = a[31] & b[31];
  assign aligned_d.nan = a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
  assign aligned_d.inf = a_inf | b_inf;
  assign aligned_d.inf_sign = a_inf ? a[31] : b[31];

  if (STAGES >= 3) begin : g_align_reg
    always_ff @(posedge clk) begin
      aligned_q <= aligned_d;
    end
  end else begin : g_align_wire
    assign aligned_q = aligned_d;
  end

  // Add or subtract significands
  summed_t summed_d;
  summed_t summed_q;

  assign summed_d.sign = aligned_q.sign;
  assign summed_d.exponent = aligned_q.exponent;
  assign summed_d.total = aligned_q.subtract ? {1'b0, aligned_q.larger} - {1'b0, aligned_q.smaller}
                                             : {1'b0, aligned_q.larger} + {1'b0, aligned_q.smaller};
  assign summed_d.zero_sign = aligned_q.zero_sign;
  assign summed_d.nan = aligned_q.nan;
  assign summed_d.inf = aligned_q.inf;
  assign summed_d.inf_sign = aligned_q.inf_sign;

  if (STAGES >= 2) begin : g_sum_reg
    always_ff @(posedge clk) begin
      summed_q <= summed_d;
    end
  end else begin : g_sum_wire
    assign summed_q = summed_d;
  end

  // Normalize
  logic [4:0]  norm_shift;
  logic [26:0] normalized;
  logic        carry_sticky;
  logic signed [9:0] norm_exp;

  assign norm_shift = leading_zeros(summed_q.total[26:0]);

  always_comb begin
    if (summed_q.total[27]) begin
      normalized = summed_q.total[27:1];
      carry_sticky = summed_q.total[0];
      norm_exp = $signed({2'b00, summed_q.exponent}) + 10'sd1;
    end else begin
      normalized = summed_q.total[26:0] << norm_shift;
      carry_sticky = 1'b0;
      norm_exp = $signed({2'b00, summed_q.exponent}) - $signed({5'd0, norm_shift});
    end
  end

  // Round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] round_exp;

  assign round_up = normalized[2] & (normalized[3] | normalized[1] | normalized[0] | carry_sticky);
  assign rounded = {1'b0, normalized[26:3]} + 25'(round_up);
  assign round_exp = rounded[24] ? norm_exp + 10'sd1 : norm_exp;

  // Pack with flush and overflow
  logic [31:0] result;

  always_comb begin
    if (summed_q.nan) begin
      result = 32'h7FC0_0000;
    end else if (summed_q.inf) begin
      result = {summed_q.inf_sign, 8'hFF, 23'd0};
    end else if (summed_q.total == 28'd0) begin
      result = {summed_q.zero_sign, 31'd0};
    end else if (round_exp < 10'sd1) begin
      result = {summed_q.sign, 31'd0};
    end else if (round_exp > 10'sd254) begin
      result = {summed_q.sign, 8'hFF, 23'd0};
    end else begin
      result = {summed_q.sign, round_exp[7:0], rounded[22:0]};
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

  assign sum = delay[EXTRA];

endmodule
