// Exponential to BF16

module kvb_exp #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic [31:0] d,
  output logic [15:0] p
);

  localparam int EXTRA = (STAGES > 3) ? STAGES - 3 : 0;
  localparam logic [17:0] LOG2E = 18'd94548;

  // Convert to fixed point with 16 fraction bits
  logic [7:0]  shift_full;
  logic [4:0]  shift;
  logic [23:0] magnitude;

  assign shift_full = 8'd134 - d[30:23];
  assign shift = (d[30:23] > 8'd134 || shift_full > 8'd31) ? 5'd31 : shift_full[4:0];

  // Positive inputs count as zero and inputs at or below -128 as -128.
  always_comb begin
    if (!d[31]) begin
      magnitude = 24'd0;
    end else if (d[30:23] >= 8'd134) begin
      magnitude = 24'h80_0000;
    end else begin
      magnitude = {1'b1, d[22:0]} >> shift;
    end
  end

  logic [23:0] magnitude_q;

  if (STAGES >= 3) begin : g_fixed_reg
    always_ff @(posedge clk) begin
      magnitude_q <= magnitude;
    end
  end else begin : g_fixed_wire
    assign magnitude_q = magnitude;
  end

  // Scale by log2(e)
  // The input is negative, so floor(-M x C / 2^24) is taken as the complement
  // of (M x C - 1) / 2^24. The decrement joins the product's adder tree, and
  // no negation stands in front of the multiplier.
  logic [41:0] scaled;
  logic [17:0] scaled_top_d;
  logic [17:0] scaled_top_q;

  assign scaled = {18'd0, magnitude_q} * {24'd0, LOG2E} - 42'd1;
  assign scaled_top_d = ~scaled[41:24];

  if (STAGES >= 2) begin : g_scaled_reg
    always_ff @(posedge clk) begin
      scaled_top_q <= scaled_top_d;
    end
  end else begin : g_scaled_wire
    assign scaled_top_q = scaled_top_d;
  end

  // Split into exponent and table index
  logic signed [9:0] power;
  logic [7:0]        index;
  logic signed [9:0] field;
  logic [6:0]        mantissa;

  assign power = $signed(scaled_top_q[17:8]);
  assign index = scaled_top_q[7:0];
  assign field = power + 10'sd127;

  kvb_exp_table u_table (
    .index (index),
    .value (mantissa)
  );

  logic [15:0] result;

  assign result = (field < 10'sd1) ? 16'h0000 : {1'b0, field[7:0], mantissa};

  // Output register and extra delay
  logic [15:0] delay [0:EXTRA];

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

  assign p = delay[EXTRA];

endmodule
