// FP32 greater-than compare

module kvb_fp32_greater (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        greater
);

  // Compare magnitudes
  logic a_nan;
  logic b_nan;
  logic both_zero;
  logic a_bigger;
  logic b_bigger;

  assign a_nan = (&a[30:23]) & (|a[22:0]);
  assign b_nan = (&b[30:23]) & (|b[22:0]);
  assign both_zero = (a[30:0] == 31'd0) & (b[30:0] == 31'd0);
  assign a_bigger = a[30:0] > b[30:0];
  assign b_bigger = b[30:0] > a[30:0];

  // Apply signs
  always_comb begin
    if (a_nan | b_nan | both_zero) begin
      greater = 1'b0;
    end else begin
      case ({a[31], b[31]})
        2'b00:   greater = a_bigger;
        2'b01:   greater = 1'b1;
        2'b10:   greater = 1'b0;
        default: greater = b_bigger;
      endcase
    end
  end

endmodule
