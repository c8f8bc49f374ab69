// Wide data register behind clock gates, one gate for each group of bits
//
// One gate for a few hundred registers needs a buffer tree of its own
// behind it, and that tree's delay makes those registers late against the
// rest of the clock tree. A gate for each group of GROUP bits stands beside
// its registers and drives them with at most one buffer. All gates share
// one enable, so the register behaves as one with a single gate.

module kvb_gated_register #(
  parameter int WIDTH = 256,
  parameter int GROUP = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (WIDTH % GROUP != 0) begin : g_bad_group
    $error("kvb_gated_register: WIDTH %0d is no multiple of GROUP %0d", WIDTH, GROUP);
  end

  for (genvar g = 0; g < WIDTH / GROUP; g++) begin : g_group
    logic             gated_clk;
    logic [GROUP-1:0] bits;

    kvb_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= d[g*GROUP +: GROUP];
    end

    assign q[g*GROUP +: GROUP] = bits;
  end

endmodule
