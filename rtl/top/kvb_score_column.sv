// Score column adder

module kvb_score_column #(
  parameter bit CHAIN = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        north_valid,
  input  logic [31:0] north_partial,
  input  logic        south_valid,
  input  logic [31:0] south_partial,
  input  logic        chain_valid,
  input  logic [31:0] chain_sum,
  output logic        sum_valid,
  output logic [31:0] sum
);

  // Add the two slices of the column
  logic [31:0] column_sum;
  logic [1:0]  column_valid;

  kvb_fp32_add #(.STAGES(2)) u_column_add (
    .clk (clk),
    .a   (north_partial),
    .b   (south_partial),
    .sum (column_sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 2'b00;
    end else begin
      column_valid <= {column_valid[0], north_valid & south_valid};
    end
  end

  if (CHAIN) begin : g_chain
    // Add the neighbour column, which has the same latency
    logic [1:0] chain_stage_valid;

    kvb_fp32_add #(.STAGES(2)) u_chain_add (
      .clk (clk),
      .a   (chain_sum),
      .b   (column_sum),
      .sum (sum)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_stage_valid <= 2'b00;
      end else begin
        chain_stage_valid <= {chain_stage_valid[0], column_valid[1] & chain_valid};
      end
    end

    assign sum_valid = chain_stage_valid[1];
  end else begin : g_end
    assign sum_valid = column_valid[1];
    assign sum = column_sum;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) north_valid == south_valid);
  if (CHAIN) begin : g_chain_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) column_valid[1] == chain_valid);
  end

endmodule
