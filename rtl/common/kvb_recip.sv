// Reciprocal to BF16

module kvb_recip #(
  parameter int STAGES = 1
) (
  input  logic        clk,
  input  logic [31:0] l,
  output logic [15:0] r
);

  localparam int EXTRA = (STAGES > 1) ? STAGES - 1 : 0;

  // Look up the seed
  logic [15:0] seed;

  kvb_recip_table u_table (
    .index (l[22:15]),
    .value (seed)
  );

  // Reduce the exponent
  logic signed [9:0] field;
  logic [15:0]       result;

  assign field = $signed({2'b00, seed[14:7]}) - $signed({2'b00, l[30:23]}) + 10'sd127;

  // Sums from 2^126 up can leave no normal BF16 result, which gives +0.
  always_comb begin
    if (field < 10'sd1) begin
      result = 16'h0000;
    end else if (field > 10'sd254) begin
      result = 16'h7F80;
    end else begin
      result = {1'b0, field[7:0], seed[6:0]};
    end
  end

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

  assign r = delay[EXTRA];

endmodule
