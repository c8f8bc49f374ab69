// Reference arithmetic for the slice tests

package kvb_slice_ref_pkg;

  // Widen FP32 to a double, subnormals as zeros
  function automatic real f32_to_real(input logic [31:0] x);
    logic [63:0] bits;
    if (x[30:23] == 8'd0) begin
      bits = {x[31], 63'd0};
    end else if (x[30:23] == 8'hFF) begin
      bits = {x[31], 11'h7FF, x[22:0], 29'd0};
    end else begin
      bits = {x[31], 11'(x[30:23]) + 11'd896, x[22:0], 29'd0};
    end
    return $bitstoreal(bits);
  endfunction

  // Round a double to FP32, nearest even, subnormal results to zero
  function automatic logic [31:0] real_to_f32(input real value);
    logic [63:0] bits;
    logic [24:0] mantissa;
    logic [28:0] rest;
    logic        round_up;
    int          exponent;
    bits = $realtobits(value);
    if (bits[62:52] == 11'd0) begin
      return {bits[63], 31'd0};
    end
    if (bits[62:52] == 11'h7FF) begin
      return {bits[63], 8'hFF, bits[51:29] | 23'(|bits[28:0])};
    end
    mantissa = {2'b01, bits[51:29]};
    rest = bits[28:0];
    round_up = (rest > 29'h1000_0000) || (rest == 29'h1000_0000 && mantissa[0]);
    mantissa = mantissa + 25'(round_up);
    exponent = int'(bits[62:52]) - 896;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {bits[63], 31'd0};
    end
    return {bits[63], 8'(exponent), mantissa[22:0]};
  endfunction

  function automatic real bf16_to_real(input logic [15:0] x);
    return f32_to_real({x, 16'd0});
  endfunction

  function automatic real e4m3_to_real(input logic [7:0] x);
    real magnitude;
    if (x[6:3] == 4'd0) begin
      magnitude = real'(x[2:0]) / 512.0;
    end else begin
      magnitude = 1.0 + real'(x[2:0]) / 8.0;
      for (int i = 7; i < int'(x[6:3]); i++) begin
        magnitude = magnitude * 2.0;
      end
      for (int i = int'(x[6:3]); i < 7; i++) begin
        magnitude = magnitude / 2.0;
      end
    end
    return x[7] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    return real_to_f32(f32_to_real(a) + f32_to_real(b));
  endfunction

  function automatic logic [31:0] fp32_mul(input logic [31:0] a, input logic [15:0] b);
    return real_to_f32(f32_to_real(a) * bf16_to_real(b));
  endfunction

  function automatic logic [31:0] mul_bf16_e4m3(input logic [15:0] a, input logic [7:0] b);
    return real_to_f32(bf16_to_real(a) * e4m3_to_real(b));
  endfunction

  function automatic logic [15:0] fp32_to_bf16(input logic [31:0] a);
    logic [15:0] rounded;
    rounded = a[31:16] + 16'(a[15] & (a[16] | (|a[14:0])));
    if (rounded[14:7] == 8'd0) begin
      return {a[31], 15'd0};
    end
    return rounded;
  endfunction

endpackage
