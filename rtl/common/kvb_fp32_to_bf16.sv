// FP32 to BF16 rounding

module kvb_fp32_to_bf16 (
  input  logic [31:0] a,
  output logic [15:0] y
);

  // Round to nearest even
  logic        round_up;
  logic [15:0] rounded;

  assign round_up = a[15] & (a[16] | (|a[14:0]));
  assign rounded = a[31:16] + 16'(round_up);

  // Flush subnormals and keep NaN quiet
  always_comb begin
    if ((&a[30:23]) & (|a[22:0])) begin
      y = 16'h7FC0;
    end else if (rounded[14:7] == 8'd0) begin
      y = {a[31], 15'd0};
    end else begin
      y = rounded;
    end
  end

endmodule
