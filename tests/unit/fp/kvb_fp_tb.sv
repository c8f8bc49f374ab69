// Arithmetic unit testbench

module kvb_fp_tb;

  localparam int DEPTH = 65536;
  localparam int MAX_STAGES = 4;
  localparam int SHOWN_FAILURES = 20;

  logic clk = 1'b1;
  int   cycle = 0;
  int   checks = 0;
  int   failures = 0;
  int   unit_checks [string];
  int   unit_failures [string];

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Vector memories, each with its count in word 0
  logic [95:0] add_mem [0:DEPTH-1];
  logic [79:0] mul_mem [0:DEPTH-1];
  logic [55:0] mul8_mem [0:DEPTH-1];
  logic [47:0] to_bf16_mem [0:DEPTH-1];
  logic [67:0] greater_mem [0:DEPTH-1];
  logic [47:0] exp_mem [0:DEPTH-1];
  logic [47:0] recip_mem [0:DEPTH-1];
  logic [43:0] fix24_mem [0:DEPTH-1];
  logic [63:0] to_fp32_mem [0:DEPTH-1];

  int add_count;
  int mul_count;
  int mul8_count;
  int to_bf16_count;
  int greater_count;
  int exp_count;
  int recip_count;
  int fix24_count;
  int to_fp32_count;

  function automatic int pick(input int at, input int count);
    return (at < count) ? at + 1 : count;
  endfunction

  function automatic int load_count(input string name, input logic [31:0] word);
    if (word == 0 || word >= DEPTH || $isunknown(word)) begin
      $fatal(1, "kvb_fp_tb: no vectors for %s", name);
    end
    $display("kvb_fp_tb: %s: %0d vectors", name, word);
    return int'(word);
  endfunction

  task automatic check(input string unit, input int stages, input int index, input logic [63:0] inputs,
                       input logic [31:0] got, input logic [31:0] want);
    string key;
    key = $sformatf("%s stages %0d", unit, stages);
    checks++;
    unit_checks[key]++;
    if (got !== want) begin
      failures++;
      unit_failures[key]++;
      if (failures <= SHOWN_FAILURES) begin
        $display("kvb_fp_tb: FAIL %s vector %0d inputs %h got %h expected %h", key, index, inputs, got, want);
      end
    end
  endtask

  // Load vectors
  string folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/fp/vectors";
    end
    $readmemh({folder, "/add.hex"}, add_mem);
    $readmemh({folder, "/mul.hex"}, mul_mem);
    $readmemh({folder, "/mul_bf16_e4m3.hex"}, mul8_mem);
    $readmemh({folder, "/fp32_to_bf16.hex"}, to_bf16_mem);
    $readmemh({folder, "/greater.hex"}, greater_mem);
    $readmemh({folder, "/exp.hex"}, exp_mem);
    $readmemh({folder, "/recip.hex"}, recip_mem);
    $readmemh({folder, "/bf16_fix24.hex"}, fix24_mem);
    $readmemh({folder, "/fix24_to_fp32.hex"}, to_fp32_mem);
    add_count = load_count("add", add_mem[0][31:0]);
    mul_count = load_count("mul", mul_mem[0][31:0]);
    mul8_count = load_count("mul_bf16_e4m3", mul8_mem[0][31:0]);
    to_bf16_count = load_count("fp32_to_bf16", to_bf16_mem[0][31:0]);
    greater_count = load_count("greater", greater_mem[0][31:0]);
    exp_count = load_count("exp", exp_mem[0][31:0]);
    recip_count = load_count("recip", recip_mem[0][31:0]);
    fix24_count = load_count("bf16_fix24", fix24_mem[0][31:0]);
    to_fp32_count = load_count("fix24_to_fp32", to_fp32_mem[0][31:0]);
  end

  // Apply one vector of every unit each cycle
  logic [95:0] add_in;
  logic [79:0] mul_in;
  logic [55:0] mul8_in;
  logic [47:0] to_bf16_in;
  logic [67:0] greater_in;
  logic [47:0] exp_in;
  logic [47:0] recip_in;
  logic [43:0] fix24_in;
  logic [63:0] to_fp32_in;

  assign add_in = add_mem[pick(cycle, add_count)];
  assign mul_in = mul_mem[pick(cycle, mul_count)];
  assign mul8_in = mul8_mem[pick(cycle, mul8_count)];
  assign to_bf16_in = to_bf16_mem[pick(cycle, to_bf16_count)];
  assign greater_in = greater_mem[pick(cycle, greater_count)];
  assign exp_in = exp_mem[pick(cycle, exp_count)];
  assign recip_in = recip_mem[pick(cycle, recip_count)];
  assign fix24_in = fix24_mem[pick(cycle, fix24_count)];
  assign to_fp32_in = to_fp32_mem[pick(cycle, to_fp32_count)];

  // Pipelined units at every stage count
  for (genvar s = 0; s <= MAX_STAGES; s++) begin : g_add
    logic [31:0] sum;
    logic [95:0] vector;

    kvb_fp32_add #(.STAGES(s)) u_dut (
      .clk (clk),
      .a   (add_in[95:64]),
      .b   (add_in[63:32]),
      .sum (sum)
    );

    assign vector = add_mem[pick(cycle - s, add_count)];

    always @(negedge clk) begin
      if (cycle >= s && cycle - s < add_count) begin
        check("fp32_add", s, cycle - s, 64'(vector[95:32]), sum, vector[31:0]);
      end
    end
  end

  for (genvar s = 0; s <= MAX_STAGES; s++) begin : g_mul
    logic [31:0] product;
    logic [79:0] vector;

    kvb_fp32_mul #(.STAGES(s)) u_dut (
      .clk     (clk),
      .a       (mul_in[79:48]),
      .b       (mul_in[47:32]),
      .product (product)
    );

    assign vector = mul_mem[pick(cycle - s, mul_count)];

    always @(negedge clk) begin
      if (cycle >= s && cycle - s < mul_count) begin
        check("fp32_mul", s, cycle - s, 64'(vector[79:32]), product, vector[31:0]);
      end
    end
  end

  for (genvar s = 0; s <= MAX_STAGES; s++) begin : g_exp
    logic [15:0] p;
    logic [47:0] vector;

    kvb_exp #(.STAGES(s)) u_dut (
      .clk (clk),
      .d   (exp_in[47:16]),
      .p   (p)
    );

    assign vector = exp_mem[pick(cycle - s, exp_count)];

    always @(negedge clk) begin
      if (cycle >= s && cycle - s < exp_count) begin
        check("exp", s, cycle - s, 64'(vector[47:16]), 32'(p), 32'(vector[15:0]));
      end
    end
  end

  for (genvar s = 0; s <= 2; s++) begin : g_recip
    logic [15:0] r;
    logic [47:0] vector;

    kvb_recip #(.STAGES(s)) u_dut (
      .clk (clk),
      .l   (recip_in[47:16]),
      .r   (r)
    );

    assign vector = recip_mem[pick(cycle - s, recip_count)];

    always @(negedge clk) begin
      if (cycle >= s && cycle - s < recip_count) begin
        check("recip", s, cycle - s, 64'(vector[47:16]), 32'(r), 32'(vector[15:0]));
      end
    end
  end

  for (genvar s = 0; s <= 2; s++) begin : g_to_fp32
    logic [31:0] y;
    logic [63:0] vector;

    kvb_fix24_to_fp32 #(.STAGES(s)) u_dut (
      .clk (clk),
      .sum (to_fp32_in[60:32]),
      .y   (y)
    );

    assign vector = to_fp32_mem[pick(cycle - s, to_fp32_count)];

    always @(negedge clk) begin
      if (cycle >= s && cycle - s < to_fp32_count) begin
        check("fix24_to_fp32", s, cycle - s, 64'(vector[63:32]), y, vector[31:0]);
      end
    end
  end

  // Combinational units
  logic [31:0] mul8_product;
  logic [15:0] to_bf16_y;
  logic        greater;
  logic [24:0] fix24;

  kvb_mul_bf16_e4m3 u_mul8 (
    .a       (mul8_in[55:40]),
    .b       (mul8_in[39:32]),
    .product (mul8_product)
  );

  kvb_fp32_to_bf16 u_to_bf16 (
    .a (to_bf16_in[47:16]),
    .y (to_bf16_y)
  );

  kvb_fp32_greater u_greater (
    .a       (greater_in[67:36]),
    .b       (greater_in[35:4]),
    .greater (greater)
  );

  kvb_bf16_fix24 u_fix24 (
    .p   (fix24_in[43:28]),
    .fix (fix24)
  );

  always @(negedge clk) begin
    if (cycle < mul8_count) begin
      check("mul_bf16_e4m3", 0, cycle, 64'(mul8_in[55:32]), mul8_product, mul8_in[31:0]);
    end
    if (cycle < to_bf16_count) begin
      check("fp32_to_bf16", 0, cycle, 64'(to_bf16_in[47:16]), 32'(to_bf16_y), 32'(to_bf16_in[15:0]));
    end
    if (cycle < greater_count) begin
      check("fp32_greater", 0, cycle, greater_in[67:4], 32'(greater), 32'(greater_in[3:0]));
    end
    if (cycle < fix24_count) begin
      check("bf16_fix24", 0, cycle, 64'(fix24_in[43:28]), 32'(fix24), 32'(fix24_in[27:0]));
    end
  end

  // Run all vectors and report
  initial begin
    int lengths [9];
    int longest;
    int expected;
    @(negedge clk);
    lengths = '{add_count, mul_count, mul8_count, to_bf16_count, greater_count, exp_count, recip_count,
                fix24_count, to_fp32_count};
    longest = 0;
    foreach (lengths[i]) begin
      longest = (lengths[i] > longest) ? lengths[i] : longest;
    end
    repeat (longest + MAX_STAGES + 2) begin
      @(negedge clk);
      if (cycle % 10000 == 0) begin
        $display("kvb_fp_tb: cycle %0d, %0d checks, %0d failures", cycle, checks, failures);
      end
    end
    foreach (unit_checks[key]) begin
      $display("kvb_fp_tb: %s: %0d checks, %0d failures", key, unit_checks[key],
               unit_failures.exists(key) ? unit_failures[key] : 0);
    end
    expected = (MAX_STAGES + 1) * (add_count + mul_count + exp_count) + 3 * (recip_count + to_fp32_count)
               + mul8_count + to_bf16_count + greater_count + fix24_count;
    if (checks != expected) begin
      $fatal(1, "kvb_fp_tb: FAIL, %0d checks made where %0d were due", checks, expected);
    end
    if (failures != 0) begin
      $fatal(1, "kvb_fp_tb: FAIL, %0d of %0d checks", failures, checks);
    end
    $display("kvb_fp_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
