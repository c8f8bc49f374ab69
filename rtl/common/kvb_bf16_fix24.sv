// BF16 to 24-bit fraction

module kvb_bf16_fix24 (
  input  logic [15:0] p,
  output logic [24:0] fix
);

  logic [24:0] significand;

  assign significand = {17'd0, 1'b1, p[6:0]};

  // Shift the significand into place
  always_comb begin
    if (p[14:7] > 8'd127) begin
      fix = 25'h1FF_FFFF;
    end else if (p[14:7] >= 8'd110) begin
      fix = significand << (p[14:7] - 8'd110);
    end else if (p[14:7] > 8'd102) begin
      fix = significand >> (8'd110 - p[14:7]);
    end else begin
      fix = 25'd0;
    end
  end

endmodule
