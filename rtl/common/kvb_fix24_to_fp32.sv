// 24-bit fraction sum to FP32

module kvb_fix24_to_fp32 #(
  parameter int STAGES = 1
) (
  input  logic        clk,
  input  logic [28:0] sum,
  output logic [31:0] y
);

  localparam int EXTRA = (STAGES > 1) ? STAGES - 1 : 0;

  function automatic logic [4:0] leading_zeros(input logic [28:0] value);
    leading_zeros = 5'd29;
    for (int i = 0; i < 29; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(28 - i);
      end
    end
  endfunction

  // Normalize
  logic [4:0]  shift;
  logic [28:0] normalized;

  assign shift = leading_zeros(sum);
  assign normalized = sum << shift;

  // Round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  assign round_up = normalized[4] & (normalized[5] | (|normalized[3:0]));
  assign rounded = {1'b0, normalized[28:5]} + 25'(round_up);

  // The leading bit at 2^28 gives 2^4, so the exponent field is 131 less the shift.
  assign exponent = 8'd131 - 8'(shift) + 8'(rounded[24]);

  logic [31:0] result;

  assign result = (sum == 29'd0) ? 32'd0 : {1'b0, exponent, rounded[22:0]};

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

  assign y = delay[EXTRA];

endmodule
