// kvb top-level testbench
`timescale 1ns/1ps

module kvb_tb;

  localparam int DESC_MAX = 2048;
  localparam int FILL_MAX = 16384;
  localparam int QUERY_MAX = 4096;
  localparam int RESULT_MAX = 512;
  localparam int BRANCHES = 8;
  localparam int BLOCK_BEATS = 64;
  localparam int QUERY_BEATS = 8;
  localparam int RESULT_BEATS = 8;

  // A reset may take two edges to reach the ports (registered at entry).
  // After release every ready stays low for eight clk cycles.
  localparam int RESET_ENTRY = 2;
  localparam int CORE_READY_HOLD = 8;
  localparam int REG_READY_HOLD = 4;

  // Latency bound of a one-block, one-branch request, last input beat to last output beat
  localparam int LATENCY_BOUND = 104;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ERRORS = 8'h0C;
  localparam logic [7:0] ADDR_PAIRS = 8'h10;
  localparam logic [7:0] ADDR_BLOCKS = 8'h14;
  localparam logic [7:0] ADDR_RESULTS = 8'h18;
  localparam logic [7:0] ADDR_SCRATCH = 8'h1C;

  localparam logic [31:0] ID_VALUE = 32'h4B56_0108;
  localparam logic [31:0] KV_FRAME = 32'h08;
  localparam logic [31:0] Q_FRAME = 32'h10;

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  real period_ns = 1.111;
  longint cycle = 0;

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;

    // Toggle reg_clk just before each clk rise, so that it rises on every other clk edge.
    forever begin
      #((period_ps - high_ps) / 1000.0);
      reg_clk = ~reg_clk;
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // resets and the design
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic kv_tvalid;
  logic kv_tready;
  logic [511:0] kv_tdata;
  logic kv_tlast;
  logic kv_tuser;
  logic q_tvalid;
  logic q_tready;
  logic [255:0] q_tdata;
  logic q_tlast;
  logic [4:0] q_tuser;
  logic desc_tvalid;
  logic desc_tready;
  logic [63:0] desc_tdata;
  logic out_tvalid;
  logic out_tready;
  logic [255:0] out_tdata;
  logic out_tlast;
  logic [18:0] out_tuser;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [7:0] axil_awaddr = 8'h00;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = 32'h0;
  logic [3:0] axil_wstrb = 4'h0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [7:0] axil_araddr = 8'h00;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic [6:0] scan_out;

  kvb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .kv_tvalid(kv_tvalid),
    .kv_tready(kv_tready),
    .kv_tdata(kv_tdata),
    .kv_tlast(kv_tlast),
    .kv_tuser(kv_tuser),
    .q_tvalid(q_tvalid),
    .q_tready(q_tready),
    .q_tdata(q_tdata),
    .q_tlast(q_tlast),
    .q_tuser(q_tuser),
    .desc_tvalid(desc_tvalid),
    .desc_tready(desc_tready),
    .desc_tdata(desc_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tdata(out_tdata),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(1'b0),
    .scan_in(7'b0000000),
    .scan_out(scan_out)
  );

  // verdict
  string test_name = "workload";
  longint run_limit = 300000;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    $fatal(1, "%s", reason);
  endtask

  always @(posedge clk)
    if (cycle > run_limit)
      fail($sformatf("watchdog, the run did not end within %0d cycles; %s", run_limit, progress()));

  // random numbers, the same in every simulator
  int unsigned seed = 1;

  function automatic int unsigned shuffle(input int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // stream memories
  logic [63:0] desc_mem [DESC_MAX];
  logic [511:0] fill_mem [FILL_MAX];
  logic fill_first [FILL_MAX];
  logic fill_last [FILL_MAX];
  logic [263:0] query_mem [QUERY_MAX];
  logic query_last [QUERY_MAX];
  logic [279:0] result_mem [RESULT_MAX * RESULT_BEATS];
  logic [31:0] case_counts [4];

  int desc_total = 0;
  int fill_total = 0;
  int query_total = 0;
  int result_total = 0;

  // Clear the memories, so that an idle stream shows known values.
  initial begin
    for (int i = 0; i < DESC_MAX; i++)
      desc_mem[i] = '0;
    for (int i = 0; i < FILL_MAX; i++) begin
      fill_mem[i] = '0;
      fill_first[i] = 1'b0;
      fill_last[i] = 1'b0;
    end
    for (int i = 0; i < QUERY_MAX; i++) begin
      query_mem[i] = '0;
      query_last[i] = 1'b0;
    end
  end

  // sources
  logic mute = 1'b1;
  bit random_holds = 1'b0;
  logic desc_hold = 1'b0;
  logic kv_hold = 1'b0;
  logic q_hold = 1'b0;
  int desc_next = 0;
  int desc_limit = 0;
  int kv_next = 0;
  int kv_limit = 0;
  int q_next = 0;
  int q_limit = 0;
  longint desc_seen [DESC_MAX];
  bit desc_on_rise [DESC_MAX];
  longint kv_seen [FILL_MAX];
  longint q_seen [QUERY_MAX];
  int blocks_sent = 0;
  int pairs_sent = 0;

  // Offer fill beats only in every kv_stride-th cycle from the edge that records kv_stride_start.
  int kv_stride = 1;
  longint kv_stride_start = 0;
  logic kv_gap;

  assign kv_gap = kv_stride > 1 && (cycle - kv_stride_start) % kv_stride != 0;

  assign desc_tvalid = !mute && !desc_hold && desc_next < desc_limit;
  assign desc_tdata = desc_mem[desc_next];
  assign kv_tvalid = !mute && !kv_hold && !kv_gap && kv_next < kv_limit;
  assign kv_tdata = fill_mem[kv_next];
  assign kv_tuser = fill_first[kv_next];
  assign kv_tlast = fill_last[kv_next];
  assign q_tvalid = !mute && !q_hold && q_next < q_limit;
  assign q_tdata = query_mem[q_next][255:0];
  assign q_tuser = query_mem[q_next][260:256];
  assign q_tlast = query_last[q_next];

  always @(posedge clk) begin
    if (desc_tvalid && desc_tready === 1'b1) begin
      desc_seen[desc_next] <= cycle;
      desc_on_rise[desc_next] <= reg_clk;
      desc_next <= desc_next + 1;
      blocks_sent <= blocks_sent + 1;
      pairs_sent <= pairs_sent + pairs_of(desc_mem[desc_next]);
    end
    if (kv_tvalid && kv_tready === 1'b1) begin
      kv_seen[kv_next] <= cycle;
      kv_next <= kv_next + 1;
    end
    if (q_tvalid && q_tready === 1'b1) begin
      q_seen[q_next] <= cycle;
      q_next <= q_next + 1;
    end
  end

  // Hold each stream in about one cycle of eight when random holds are on.
  int unsigned hold_state = 32'h1234_5678;

  always @(posedge clk) begin
    hold_state <= shuffle(hold_state);
    desc_hold <= random_holds && hold_state[2:0] == 3'd0;
    kv_hold <= random_holds && hold_state[6:4] == 3'd0;
    q_hold <= random_holds && hold_state[10:8] == 3'd0;
  end

  // descriptor fields
  function automatic logic [2:0] faults_of(input logic [63:0] descriptor);
    logic [7:0] branches;
    logic [7:0] ends;
    logic [4:0] count;
    branches = descriptor[11:4];
    ends = descriptor[19:12] | descriptor[27:20];
    count = descriptor[32:28];
    faults_of[0] = branches == 8'h00;
    faults_of[1] = (ends & ~branches) != 8'h00;
    faults_of[2] = count == 5'd0 || count > 5'd16;
  endfunction

  function automatic int pairs_of(input logic [63:0] descriptor);
    if (faults_of(descriptor) != 3'b000)
      return 0;
    return $countones(descriptor[11:4]);
  endfunction

  // expected results, matched per branch
  int expect_list [BRANCHES][RESULT_MAX];
  int expect_head [BRANCHES];
  int expect_tail [BRANCHES];

  initial begin
    for (int b = 0; b < BRANCHES; b++) begin
      expect_head[b] = 0;
      expect_tail[b] = 0;
    end
  end

  task automatic expect_results(input int first, input int count);
    for (int r = first; r < first + count; r++) begin
      int branch;
      branch = int'(result_mem[r * RESULT_BEATS][258:256]);
      if (expect_tail[branch] >= RESULT_MAX)
        fail("too many expected results");
      expect_list[branch][expect_tail[branch]] = r;
      expect_tail[branch] = expect_tail[branch] + 1;
    end
  endtask

  function automatic int results_pending();
    int pending;
    pending = 0;
    for (int b = 0; b < BRANCHES; b++)
      pending += expect_tail[b] - expect_head[b];
    return pending;
  endfunction

  // case files
  int case_descs;
  int case_beats;
  int case_queries;
  int case_results;
  int case_pairs;
  int case_result_base;

  task automatic load_case(input string name);
    string folder;
    int fill_expected;
    folder = {"tests/cases/", name, "/"};

    // Read the counts first, so that a missing case stops the run.
    for (int i = 0; i < 4; i++)
      case_counts[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "counts.hex"}, case_counts);
    for (int i = 0; i < 4; i++)
      if (case_counts[i] === 32'hFFFF_FFFF || $isunknown(case_counts[i]))
        fail({"case ", name, " has no readable counts.hex"});
    case_descs = int'(case_counts[0]);
    case_beats = int'(case_counts[1]);
    case_queries = int'(case_counts[2]);
    case_results = int'(case_counts[3]) / RESULT_BEATS;
    if (case_beats % BLOCK_BEATS != 0 || case_queries % QUERY_BEATS != 0 || case_counts[3] % RESULT_BEATS != 0)
      fail({"case ", name, ": counts are not whole blocks, queries and results"});
    if (desc_total + case_descs > DESC_MAX || fill_total + case_beats > FILL_MAX
        || query_total + case_queries > QUERY_MAX || result_total + case_results > RESULT_MAX)
      fail({"case ", name, " does not fit the bench memories"});

    // Load each stream behind what is already there.
    case_result_base = result_total;
    if (case_descs > 0)
      $readmemh({folder, "desc.hex"}, desc_mem, desc_total);
    if (case_beats > 0)
      $readmemh({folder, "fill.hex"}, fill_mem, fill_total);
    if (case_queries > 0)
      $readmemh({folder, "query.hex"}, query_mem, query_total);
    if (case_results > 0)
      $readmemh({folder, "expect.hex"}, result_mem, result_total * RESULT_BEATS);

    // Check the case against its own counts.
    fill_expected = 0;
    case_pairs = 0;
    for (int i = desc_total; i < desc_total + case_descs; i++) begin
      if ($isunknown(desc_mem[i]))
        fail({"case ", name, ": desc.hex is shorter than its count"});
      if (!desc_mem[i][33])
        fill_expected += BLOCK_BEATS;
      case_pairs += pairs_of(desc_mem[i]);
    end
    if (fill_expected != case_beats)
      fail({"case ", name, ": fill beats do not match the non-resident descriptors"});
    for (int i = fill_total; i < fill_total + case_beats; i++) begin
      fill_first[i] = (i - fill_total) % BLOCK_BEATS == 0;
      fill_last[i] = (i - fill_total) % BLOCK_BEATS == BLOCK_BEATS - 1;
    end
    if (case_beats > 0 && $isunknown(fill_mem[fill_total + case_beats - 1]))
      fail({"case ", name, ": fill.hex is shorter than its count"});
    for (int i = query_total; i < query_total + case_queries; i++) begin
      query_last[i] = (i - query_total) % QUERY_BEATS == QUERY_BEATS - 1;
      if ($isunknown(query_mem[i]))
        fail({"case ", name, ": query.hex is shorter than its count"});
    end
    for (int i = result_total * RESULT_BEATS; i < (result_total + case_results) * RESULT_BEATS; i++)
      if ($isunknown(result_mem[i]))
        fail({"case ", name, ": expect.hex is shorter than its count"});

    desc_total += case_descs;
    fill_total += case_beats;
    query_total += case_queries;
    result_total += case_results;
    $display("case %s: %0d descriptors, %0d fill beats, %0d query beats, %0d results, %0d pairs",
             name, case_descs, case_beats, case_queries, case_results, case_pairs);
  endtask

  // Copy entries inside the stream memories to build a sequence.
  task automatic copy_descs(input int from, input int to, input int count);
    for (int i = 0; i < count; i++)
      desc_mem[to + i] = desc_mem[from + i];
  endtask

  task automatic copy_fill(input int from, input int to, input int count);
    for (int i = 0; i < count; i++) begin
      fill_mem[to + i] = fill_mem[from + i];
      fill_first[to + i] = fill_first[from + i];
      fill_last[to + i] = fill_last[from + i];
    end
  endtask

  task automatic copy_queries(input int from, input int to, input int count);
    for (int i = 0; i < count; i++) begin
      query_mem[to + i] = query_mem[from + i];
      query_last[to + i] = query_last[from + i];
    end
  endtask

  // Append one descriptor, optionally moved to another slot, and one fill block or query.
  task automatic append_desc(input int from, input int slot);
    if (desc_total >= DESC_MAX)
      fail("too many descriptors for the bench memory");
    desc_mem[desc_total] = desc_mem[from];
    if (slot >= 0)
      desc_mem[desc_total][3:0] = 4'(slot);
    desc_total++;
  endtask

  task automatic append_block(input int from);
    if (fill_total + BLOCK_BEATS > FILL_MAX)
      fail("too many fill beats for the bench memory");
    copy_fill(from, fill_total, BLOCK_BEATS);
    fill_total += BLOCK_BEATS;
  endtask

  task automatic append_query(input int from);
    if (query_total + QUERY_BEATS > QUERY_MAX)
      fail("too many query beats for the bench memory");
    copy_queries(from, query_total, QUERY_BEATS);
    query_total += QUERY_BEATS;
  endtask

  // Append a copy of expected result from, so that each request of a sweep has its own.
  task automatic append_result(input int from);
    if (result_total >= RESULT_MAX)
      fail("too many results for the bench memory");
    for (int j = 0; j < RESULT_BEATS; j++)
      result_mem[result_total * RESULT_BEATS + j] = result_mem[from * RESULT_BEATS + j];
    result_total++;
  endtask

  // result checker
  logic out_ready_q = 1'b1;
  int ready_mode = 0;
  int out_beat = 0;
  int out_index = 0;
  logic [18:0] out_user_q = '0;
  int results_seen = 0;
  longint result_end [RESULT_MAX * 4];
  longint branch_end [BRANCHES];
  int unsigned ready_state = 32'h9E37_79B9;

  assign out_tready = out_ready_q;

  // Drive out_tready: 0 high, 1 low, 2 random.
  always @(posedge clk) begin
    ready_state <= shuffle(ready_state);
    case (ready_mode)
      0: out_ready_q <= 1'b1;
      1: out_ready_q <= 1'b0;
      default: out_ready_q <= ready_state[3];
    endcase
  end

  function automatic string first_difference(input logic [255:0] got, input logic [255:0] want);
    for (int d = 0; d < 16; d++)
      if (got[16 * d +: 16] !== want[16 * d +: 16])
        return $sformatf("dim %0d is %h, expected %h", d, got[16 * d +: 16], want[16 * d +: 16]);
    return "no difference";
  endfunction

  // Name dims 0-7 and 8-15 of a slice that came out exchanged, or a NaN of V that moved between them.
  function automatic string exchanged_dims(input logic [255:0] got, input logic [255:0] want, input int beat);
    if (got === {want[127:0], want[255:128]})
      return $sformatf("dims %0d to %0d and %0d to %0d are exchanged", 16 * beat, 16 * beat + 7, 16 * beat + 8, 16 * beat + 15);
    for (int d = 0; d < 16; d++)
      if (want[16 * d +: 16] === 16'h7FC0 && got[16 * d +: 16] !== 16'h7FC0 && got[16 * (d ^ 8) +: 16] === 16'h7FC0)
        return $sformatf("the NaN of V in dim %0d appears in dim %0d", 16 * beat + d, 16 * beat + (d ^ 8));
    return "";
  endfunction

  // wrong results in a timing sweep
  // A sweep counts its wrong results and names the first, instead of stopping at it.
  bit count_wrong = 1'b0;
  int wrong_results = 0;
  int wrong_first = -1;
  string wrong_message = "";
  string result_label [RESULT_MAX];
  bit result_wrong = 1'b0;
  bit result_exchanged = 1'b0;
  int wrong_exchanged = 0;

  task automatic wrong_result(input int index, input string reason);
    if (!count_wrong)
      fail(reason);
    if (result_wrong)
      return;
    result_wrong = 1'b1;
    wrong_results++;
    $display("wrong result %0d (%s): %s", index, result_label[index], reason);
    if (wrong_first < 0) begin
      wrong_first = index;
      wrong_message = reason;
    end
  endtask

  always @(posedge clk) begin : result_check
    int branch;
    int index;
    logic [279:0] want;
    string difference;
    if (!rst_n) begin
      out_beat <= 0;
    end else if (out_tvalid === 1'b1 && out_tready) begin
      if ($isunknown(out_tuser))
        fail("out_tuser is unknown on a transfer");
      branch = int'(out_tuser[2:0]);
      if (out_beat == 0) begin
        if (expect_head[branch] >= expect_tail[branch])
          fail($sformatf("unexpected result on branch %0d with tag %h", branch, out_tuser[18:3]));
        index = expect_list[branch][expect_head[branch]];
        result_wrong = 1'b0;
        result_exchanged = 1'b0;
        expect_head[branch] <= expect_head[branch] + 1;
        out_index <= index;
        out_user_q <= out_tuser;
      end else begin
        index = out_index;
        if (out_tuser !== out_user_q)
          fail($sformatf("out_tuser changed from %h to %h inside a result", out_user_q, out_tuser));
      end
      want = result_mem[index * RESULT_BEATS + out_beat];
      if (out_tuser !== want[274:256])
        fail($sformatf("result %0d of branch %0d: out_tuser %h, expected %h (tag %h)",
                       expect_head[branch] - (out_beat == 0 ? 0 : 1), branch, out_tuser, want[274:256], want[274:259]));
      if (out_tdata !== want[255:0]) begin
        difference = exchanged_dims(out_tdata, want[255:0], out_beat);
        if (difference == "")
          difference = first_difference(out_tdata, want[255:0]);
        else
          result_exchanged = 1'b1;
        wrong_result(index, $sformatf("result of branch %0d, tag %h, beat %0d: %s; got %h expected %h",
                                      branch, want[274:259], out_beat, difference, out_tdata, want[255:0]));
      end
      if (out_tlast !== (out_beat == RESULT_BEATS - 1))
        fail($sformatf("out_tlast is %b on beat %0d of a result", out_tlast, out_beat));
      if (out_beat == RESULT_BEATS - 1) begin
        if (result_exchanged)
          wrong_exchanged++;
        result_end[results_seen] <= cycle;
        branch_end[branch] <= cycle;
        results_seen <= results_seen + 1;
        out_beat <= 0;
      end else begin
        out_beat <= out_beat + 1;
      end
    end
  end

  // egress stability while stalled
  logic out_stalled = 1'b0;
  logic [275:0] out_word_q = '0;

  always @(posedge clk) begin
    if (rst_n && out_stalled) begin
      if (out_tvalid !== 1'b1)
        fail("out_tvalid fell before its transfer");
      if ({out_tdata, out_tlast, out_tuser} !== out_word_q)
        fail("out_tdata, out_tlast or out_tuser changed while out_tready was low");
    end
    out_stalled <= rst_n && out_tvalid === 1'b1 && out_tready !== 1'b1;
    out_word_q <= {out_tdata, out_tlast, out_tuser};
  end

  // core reset rules
  int core_low = 0;
  int core_high = 0;
  bit core_started = 1'b0;
  longint release_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low <= core_low + 1;
      core_high <= 0;
      if (core_low >= RESET_ENTRY) begin
        core_started <= 1'b1;
        if (kv_tready !== 1'b0 || q_tready !== 1'b0 || desc_tready !== 1'b0)
          fail($sformatf("a ready is not low during the core reset (kv %b, q %b, desc %b)", kv_tready, q_tready, desc_tready));
        if (out_tvalid !== 1'b0)
          fail($sformatf("out_tvalid is %b during the core reset", out_tvalid));
      end
    end else begin
      core_low <= 0;
      if (core_high == 0)
        release_cycle <= cycle;
      if (core_high < 1000000)
        core_high <= core_high + 1;
      if (core_started && core_high < CORE_READY_HOLD
          && (kv_tready === 1'b1 || q_tready === 1'b1 || desc_tready === 1'b1))
        fail($sformatf("a ready is high %0d cycles after the core reset ended", core_high + 1));
    end
    if (core_started && rst_n && $isunknown({kv_tready, q_tready, desc_tready, out_tvalid, out_tlast}))
      fail($sformatf("unknown core control output (kv_tready %b, q_tready %b, desc_tready %b, out_tvalid %b, out_tlast %b)",
                     kv_tready, q_tready, desc_tready, out_tvalid, out_tlast));
  end

  // register port reset rules
  int reg_low = 0;
  int reg_high = 0;
  bit reg_started = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low <= reg_low + 1;
      reg_high <= 0;
      if (reg_low >= RESET_ENTRY) begin
        reg_started <= 1'b1;
        if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b00000)
          fail($sformatf("an AXI4-Lite ready or valid is not low during the register reset (aw %b w %b ar %b b %b r %b)",
                         axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
      end
    end else begin
      reg_low <= 0;
      if (reg_high < 1000000)
        reg_high <= reg_high + 1;
      if (reg_started && reg_high < REG_READY_HOLD
          && (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1))
        fail($sformatf("an AXI4-Lite ready is high %0d clk cycles after the register reset ended", 2 * (reg_high + 1)));
    end
    if (reg_started && reg_rst_n && $isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}))
      fail($sformatf("unknown AXI4-Lite control output (aw %b w %b ar %b b %b r %b)",
                     axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
  end

  // AXI4-Lite response rules
  int reads_open = 0;
  int writes_open = 0;
  logic read_stalled = 1'b0;
  logic write_stalled = 1'b0;
  logic [33:0] read_word_q = '0;
  logic [1:0] write_word_q = '0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reads_open <= 0;
      writes_open <= 0;
      read_stalled <= 1'b0;
      write_stalled <= 1'b0;
    end else begin
      if (read_stalled && (axil_rvalid !== 1'b1 || {axil_rdata, axil_rresp} !== read_word_q))
        fail("the read response changed or fell before axil_rready");
      if (write_stalled && (axil_bvalid !== 1'b1 || axil_bresp !== write_word_q))
        fail("the write response changed or fell before axil_bready");
      if (axil_rvalid === 1'b1 && reads_open == 0)
        fail("axil_rvalid with no read outstanding");
      if (axil_bvalid === 1'b1 && writes_open == 0)
        fail("axil_bvalid with no write outstanding");
      if (axil_rvalid === 1'b1 && axil_rresp !== 2'b00)
        fail($sformatf("read response %b, not OKAY", axil_rresp));
      if (axil_bvalid === 1'b1 && axil_bresp !== 2'b00)
        fail($sformatf("write response %b, not OKAY", axil_bresp));
      reads_open <= reads_open + (axil_arvalid && axil_arready === 1'b1 ? 1 : 0)
                    - (axil_rvalid === 1'b1 && axil_rready ? 1 : 0);
      writes_open <= writes_open + (axil_awvalid && axil_awready === 1'b1 ? 1 : 0)
                     - (axil_bvalid === 1'b1 && axil_bready ? 1 : 0);
      read_stalled <= axil_rvalid === 1'b1 && !axil_rready;
      write_stalled <= axil_bvalid === 1'b1 && !axil_bready;
      read_word_q <= {axil_rdata, axil_rresp};
      write_word_q <= axil_bresp;
    end
  end

  // AXI4-Lite master
  // Test steps run on the clk falling edge: values read there are the ones the next
  // rising edge samples, and writes made there reach the design at that edge.
  bit axil_slow = 1'b0;
  longint read_cycle = 0;

  // Step to the falling clk edge just ahead of the next reg_clk rise.
  task automatic reg_edge();
    do
      @(negedge clk);
    while (reg_clk !== 1'b0);
  endtask

  // handshakes as the design saw them
  int aw_taken = 0;
  int w_taken = 0;
  int b_taken = 0;
  int ar_taken = 0;
  int r_taken = 0;
  longint ar_edge = 0;
  logic [31:0] r_data = '0;

  longint aw_edge = 0;
  longint b_edge = 0;

  always @(posedge reg_clk) begin
    if (axil_awvalid && axil_awready === 1'b1) begin
      aw_taken <= aw_taken + 1;
      aw_edge <= cycle;
    end
    if (axil_wvalid && axil_wready === 1'b1)
      w_taken <= w_taken + 1;
    if (axil_bvalid === 1'b1 && axil_bready) begin
      b_taken <= b_taken + 1;
      b_edge <= cycle;
    end
    if (axil_arvalid && axil_arready === 1'b1) begin
      ar_taken <= ar_taken + 1;
      ar_edge <= cycle;
    end
    if (axil_rvalid === 1'b1 && axil_rready) begin
      r_taken <= r_taken + 1;
      r_data <= axil_rdata;
    end
  end

  // Start a write at the current reg_clk step; with cut, a register reset follows its acceptance.
  task automatic reg_write_here(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input bit cut);
    int address_mark;
    int data_mark;
    int response_mark;
    int waited;
    address_mark = aw_taken;
    data_mark = w_taken;
    response_mark = b_taken;
    waited = 0;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_bready = !axil_slow;
    forever begin
      reg_edge();
      if (aw_taken != address_mark)
        axil_awvalid = 1'b0;
      if (w_taken != data_mark)
        axil_wvalid = 1'b0;
      if (b_taken != response_mark) begin
        axil_bready = 1'b0;
        break;
      end
      if (cut && !axil_awvalid && !axil_wvalid) begin
        reg_rst_n = 1'b0;
        axil_bready = 1'b0;
        break;
      end
      if (axil_bvalid === 1'b1)
        axil_bready = 1'b1;
      waited++;
      if (waited > 64)
        fail($sformatf("AXI4-Lite write to 0x%02h got no response", address));
    end
  endtask

  // Start a read at the current reg_clk step; with cut, a register reset follows its acceptance.
  task automatic reg_read_here(input logic [7:0] address, output logic [31:0] data, input bit cut);
    int address_mark;
    int response_mark;
    int waited;
    address_mark = ar_taken;
    response_mark = r_taken;
    waited = 0;
    data = 'x;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = !axil_slow;
    forever begin
      reg_edge();
      if (ar_taken != address_mark && axil_arvalid) begin
        axil_arvalid = 1'b0;
        read_cycle = ar_edge;
      end
      if (r_taken != response_mark) begin
        data = r_data;
        axil_rready = 1'b0;
        break;
      end
      if (cut && !axil_arvalid) begin
        reg_rst_n = 1'b0;
        axil_rready = 1'b0;
        break;
      end
      if (axil_rvalid === 1'b1)
        axil_rready = 1'b1;
      waited++;
      if (waited > 64)
        fail($sformatf("AXI4-Lite read of 0x%02h got no response", address));
    end
  endtask

  // Write COMMAND and give it the four clk cycles in which it acts.
  task automatic command(input logic [31:0] value, input logic [3:0] strobe);
    reg_edge();
    reg_write_here(ADDR_COMMAND, value, strobe, 1'b0);
    wait_cycles(4);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    reg_edge();
    reg_write_here(address, data, strobe, 1'b0);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_edge();
    reg_read_here(address, data, 1'b0);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: 0x%02h reads %h, expected %h under mask %h", what, address, data, want, mask));
  endtask

  task automatic expect_counters(input int blocks, input int pairs, input int results, input string what);
    reg_expect(ADDR_BLOCKS, blocks, 32'hFFFF_FFFF, {what, ", BLOCKS"});
    reg_expect(ADDR_PAIRS, pairs, 32'hFFFF_FFFF, {what, ", PAIRS"});
    reg_expect(ADDR_RESULTS, results, 32'hFFFF_FFFF, {what, ", RESULTS"});
  endtask

  // sequencing
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_to(input int descs, input int beats, input int queries);
    @(negedge clk);
    desc_limit = descs;
    kv_limit = beats;
    q_limit = queries;
  endtask

  task automatic send_all();
    send_to(desc_total, fill_total, query_total);
  endtask

  function automatic string progress();
    return $sformatf("descriptors %0d of %0d, fill beats %0d of %0d, query beats %0d of %0d, results %0d, %0d still expected; ready desc %b kv %b q %b, out_tvalid %b",
                     desc_next, desc_limit, kv_next, kv_limit, q_next, q_limit, results_seen, results_pending(),
                     desc_tready, kv_tready, q_tready, out_tvalid);
  endfunction

  task automatic wait_results(input int count, input int timeout, input string what);
    int waited;
    waited = 0;
    while (results_seen < count) begin
      @(negedge clk);
      waited++;
      if (waited > timeout)
        fail($sformatf("%s: time-out waiting for result %0d; %s", what, count, progress()));
    end
  endtask

  // Wait until every stream has been taken and every expected result has left.
  task automatic wait_done(input int timeout, input string what);
    int waited;
    waited = 0;
    while (desc_next < desc_limit || kv_next < kv_limit || q_next < q_limit || results_pending() > 0 || out_beat != 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout)
        fail($sformatf("%s: time-out; %s", what, progress()));
    end
    wait_cycles(64);
    $display("%s: done at cycle %0d, %0d results checked", what, cycle, results_seen);
  endtask

  // Wait until a stream (0 descriptors, 1 fill, 2 queries) has sent up to value.
  function automatic int sent(input int stream);
    return stream == 0 ? desc_next : stream == 1 ? kv_next : q_next;
  endfunction

  task automatic wait_index(input int stream, input int value, input int timeout, input string what);
    int waited;
    waited = 0;
    while (sent(stream) < value) begin
      @(negedge clk);
      waited++;
      if (waited > timeout)
        fail($sformatf("%s: time-out; %s", what, progress()));
    end
  endtask

  // resets
  task automatic core_reset_now();
    rst_n = 1'b0;
    mute = 1'b1;
  endtask

  task automatic core_release_now();
    rst_n = 1'b1;
    mute = 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    core_reset_now();
    wait_cycles(cycles);
    core_release_now();
  endtask

  // Keep assertions off until the release, because the reset pipelines power
  // up at random values and a unit's checks would otherwise run before its reset.
  task automatic power_up();
    $assertoff;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    mute = 1'b1;
    wait_cycles(16);
    reg_edge();
    $asserton;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    mute = 1'b0;
    wait_cycles(CORE_READY_HOLD + 4);
  endtask

  // window measurement from the PAIRS register
  real window_pair_cycles;
  real window_fill_cycles;

  task automatic measure_window(input int start_beat, input int length, input string what);
    logic [31:0] first_pairs;
    logic [31:0] last_pairs;
    longint first_cycle;
    longint last_cycle;
    int beats;
    longint issued;
    wait_index(1, start_beat, 100000, {what, " window start"});
    reg_edge();
    issued = cycle;
    reg_read_here(ADDR_PAIRS, first_pairs, 1'b0);
    first_cycle = read_cycle;

    // Issue the second read exactly length cycles after the first, so that both see the same latency.
    while (cycle < issued + length)
      @(negedge clk);
    reg_read_here(ADDR_PAIRS, last_pairs, 1'b0);
    last_cycle = read_cycle;
    beats = 0;
    for (int i = 0; i < kv_next; i++)
      if (kv_seen[i] > first_cycle && kv_seen[i] <= last_cycle)
        beats++;
    if (last_pairs == first_pairs || beats == 0)
      fail($sformatf("%s: no pairs or no fill in the window of %0d cycles", what, last_cycle - first_cycle));
    window_pair_cycles = real'(last_cycle - first_cycle) / real'(last_pairs - first_pairs);
    window_fill_cycles = real'(last_cycle - first_cycle) * BLOCK_BEATS / real'(beats);
    $display("%s: window of %0d cycles from cycle %0d, %0d pairs, %0d fill beats",
             what, last_cycle - first_cycle, first_cycle, last_pairs - first_pairs, beats);
  endtask

  // scenarios on the blocks of case latency, loaded at index 0
  // Requests A, B and C are descriptors 0 to 2, queries 0 to 2 and results 0 to 2, and A and C fill blocks 0 and 1.

  // Release C's K fill at each offset around B's last query beat, so that some K beats meet a dual-issue grant.
  task automatic dual_issue_k_fill();
    for (int offset = -16; offset <= 16; offset++) begin
      int fill_base;
      int results_before;
      longint start;
      string what;
      what = $sformatf("dual_issue_k_fill at offset %0d", offset);
      fill_base = fill_total;
      results_before = results_seen;
      append_desc(1, -1);
      append_desc(2, -1);
      append_block(BLOCK_BEATS);
      append_query(2 * QUERY_BEATS);
      append_query(QUERY_BEATS);
      expect_results(1, 1);
      expect_results(2, 1);

      // Queue both descriptors and C's query, and stop B's query before its last beat
      send_to(desc_total, fill_base, query_total - 1);
      wait_index(0, desc_total, 5000, what);
      wait_index(2, query_total - 1, 5000, what);
      wait_cycles(40);

      // Release the last query beat and the fill in either order
      if (offset < 0) begin
        kv_limit = fill_total;
        wait_cycles(-offset);
      end
      if (q_tready !== 1'b1)
        fail($sformatf("%s: q_tready is low in the middle of a query", what));
      start = cycle;
      q_limit = query_total;
      if (offset >= 0) begin
        wait_cycles(offset);
        kv_limit = fill_total;
      end
      wait_done(5000, what);
      $display("%s: latency of B %0d cycles", what, result_end[results_before] - start);
    end
  endtask

  // Offer B's descriptor last and release C's K fill at each offset from its transfer, with C on
  // another branch so that its descriptor can wait in the fill order ahead of B's.
  task automatic dual_issue_desc_last();
    int desc_base;
    int fill_base;
    int query_base;
    int result_base;
    load_case("dualfill");
    if (case_descs != 3 || case_beats != 2 * BLOCK_BEATS || case_queries != 3 * QUERY_BEATS || case_results != 3)
      fail("case dualfill must hold requests A, B and C");
    desc_base = desc_total - case_descs;
    fill_base = fill_total - case_beats;
    query_base = query_total - case_queries;
    result_base = case_result_base;

    // Put C ahead of B in the descriptor and query streams
    begin
      logic [63:0] descriptor;
      descriptor = desc_mem[desc_base + 1];
      desc_mem[desc_base + 1] = desc_mem[desc_base + 2];
      desc_mem[desc_base + 2] = descriptor;
      for (int i = 0; i < QUERY_BEATS; i++) begin
        logic [263:0] beat;
        beat = query_mem[query_base + QUERY_BEATS + i];
        query_mem[query_base + QUERY_BEATS + i] = query_mem[query_base + 2 * QUERY_BEATS + i];
        query_mem[query_base + 2 * QUERY_BEATS + i] = beat;
      end
    end

    // Fill slot 5 with A
    expect_results(result_base, 1);
    send_to(desc_base + 1, fill_base + BLOCK_BEATS, query_base + QUERY_BEATS);
    wait_done(5000, "dual_issue_desc_last, request A");

    for (int offset = -8; offset <= 16; offset++) begin
      string what;
      what = $sformatf("dual_issue_desc_last at offset %0d", offset);
      if (offset > -8) begin
        append_desc(desc_base + 1, -1);
        append_desc(desc_base + 2, -1);
        append_block(fill_base + BLOCK_BEATS);
        append_query(query_base + QUERY_BEATS);
        append_query(query_base + 2 * QUERY_BEATS);
      end
      expect_results(result_base + 1, 2);

      // Queue C's descriptor and both queries, then offer B's descriptor
      send_to(desc_total - 1, fill_total - BLOCK_BEATS, query_total);
      wait_index(0, desc_total - 1, 5000, what);
      wait_index(2, query_total, 5000, what);
      wait_cycles(40);
      if (offset < 0) begin
        kv_limit = fill_total;
        wait_cycles(-offset);
      end
      desc_limit = desc_total;
      wait_index(0, desc_total, 1000, what);
      if (offset >= 0) begin
        wait_cycles(offset);
        kv_limit = fill_total;
      end
      wait_done(5000, what);
      $display("%s: latency of B %0d cycles", what, branch_end[2] - desc_seen[desc_total - 1]);
    end
  endtask

  // Pause A's fill after its first V beat, with C's block waiting for the same slot.
  task automatic slot_reuse_v_pause();
    int fill_base;
    string what;
    what = "slot_reuse_v_pause";
    fill_base = fill_total;
    append_desc(0, -1);
    append_desc(2, 5);
    append_block(0);
    append_block(BLOCK_BEATS);
    append_query(0);
    append_query(2 * QUERY_BEATS);
    expect_results(0, 1);
    expect_results(2, 1);

    // Send A up to its first V beat, then offer C and hold the fill for 60 cycles
    send_to(desc_total - 1, fill_base + BLOCK_BEATS / 2 + 1, query_total);
    wait_index(1, fill_base + BLOCK_BEATS / 2 + 1, 5000, what);
    desc_limit = desc_total;
    wait_cycles(60);
    if (desc_next == desc_total)
      fail($sformatf("%s: the descriptor for slot 5 was taken while A's pair waits for V", what));
    kv_limit = fill_total;
    wait_index(0, desc_total, 5000, what);
    if (desc_seen[desc_total - 1] <= kv_seen[fill_base + BLOCK_BEATS - 1])
      fail($sformatf("%s: the descriptor for slot 5 was taken at cycle %0d, before A's last V beat at cycle %0d",
                     what, desc_seen[desc_total - 1], kv_seen[fill_base + BLOCK_BEATS - 1]));
    wait_done(10000, what);
  endtask

  // Offer C for A's slot 1 to 6 cycles after A's transfer. The slot is busy until A's pair has
  // read its V, so C must wait with desc_tready low at least until A's last V beat is taken.
  task automatic same_slot_offer();
    for (int offset = 1; offset <= 6; offset++) begin
      int fill_base;
      longint offered;
      string what;
      what = $sformatf("same_slot_offer at offset %0d", offset);
      fill_base = fill_total;
      append_desc(0, -1);
      append_desc(2, 5);
      append_block(0);
      append_block(BLOCK_BEATS);
      append_query(0);
      append_query(2 * QUERY_BEATS);
      expect_results(0, 1);
      expect_results(2, 1);

      // Send A with both fill blocks and queries, then raise C's desc_tvalid
      send_to(desc_total - 1, fill_total, query_total);
      wait_index(0, desc_total - 1, 5000, what);
      wait_cycles(offset - 1);
      offered = cycle;
      desc_limit = desc_total;
      if (offered - desc_seen[desc_total - 2] != offset)
        fail($sformatf("%s: C was offered %0d cycles after A's transfer", what, offered - desc_seen[desc_total - 2]));

      // Check the acceptance against A's last V beat, then the results
      wait_index(0, desc_total, 5000, what);
      if (kv_next < fill_base + BLOCK_BEATS)
        fail($sformatf("%s: the descriptor for slot 5 was taken at cycle %0d, before A's last V beat", what,
                       desc_seen[desc_total - 1]));
      if (desc_seen[desc_total - 1] <= kv_seen[fill_base + BLOCK_BEATS - 1])
        fail($sformatf("%s: the descriptor for slot 5 was taken at cycle %0d, before A's last V beat at cycle %0d",
                       what, desc_seen[desc_total - 1], kv_seen[fill_base + BLOCK_BEATS - 1]));
      wait_done(10000, what);
      $display("%s: C taken %0d cycles after the offer, %0d after A's last V beat", what,
               desc_seen[desc_total - 1] - offered, desc_seen[desc_total - 1] - kv_seen[fill_base + BLOCK_BEATS - 1]);
    end
  endtask

  // Send A and C on one query entry at once, so that C's query waits while A's pair scores.
  task automatic query_reload_same_set();
    int fill_base;
    int query_base;
    string what;
    what = "query_reload_same_set";
    fill_base = fill_total;
    query_base = query_total;
    append_desc(0, -1);
    append_desc(2, -1);
    append_block(0);
    append_block(BLOCK_BEATS);
    append_query(0);
    append_query(2 * QUERY_BEATS);
    expect_results(0, 1);
    expect_results(2, 1);
    send_all();
    wait_done(10000, what);
    if (q_seen[query_base + QUERY_BEATS] <= kv_seen[fill_base + BLOCK_BEATS / 2 - 1])
      fail($sformatf("%s: C's query was taken at cycle %0d, before A's K half was complete at cycle %0d",
                     what, q_seen[query_base + QUERY_BEATS], kv_seen[fill_base + BLOCK_BEATS / 2 - 1]));
  endtask

  // Cut a fill at beat 20 with a core reset, finish the cut block, send a malformed
  // non-resident descriptor with its fill, then request A.
  task automatic reset_mid_fill();
    int fill_base;
    string what;
    what = "reset_mid_fill";
    fill_base = fill_total;
    append_desc(0, -1);
    append_block(0);
    send_to(desc_total, fill_base + 20, query_total);
    wait_index(1, fill_base + 20, 5000, what);
    core_reset(12);

    desc_mem[desc_total] = {16'h0DD2, 13'd0, 1'b0, 1'b0, 5'd17, 8'h04, 8'h04, 8'h04, 4'd5};
    desc_total++;
    append_block(BLOCK_BEATS);
    append_desc(0, -1);
    append_block(0);
    append_query(0);
    expect_results(0, 1);
    send_all();
    wait_done(10000, what);
    reg_expect(ADDR_ERRORS, 32'h4, 32'h1F, {what, ", ERRORS"});
    expect_counters(2, 1, 1, what);
  endtask

  task automatic run_more(input string name);
    load_case(name);
    expect_results(case_result_base, case_results);
    send_all();
    wait_done(100000, name);
  endtask

  // Pause the V half of slot 0 after its first beat while two pairs on resident blocks queue behind it.
  task automatic v_pause_three_pairs();
    int desc_base;
    int fill_base;
    int query_base;
    int results_before;
    logic [31:0] pairs_before;
    logic [31:0] pairs_after;
    string what;
    what = "v_pause_three_pairs";
    load_case("vpause");
    if (case_descs != 5 || case_beats != 3 * BLOCK_BEATS || case_queries != 5 * QUERY_BEATS || case_results != 5)
      fail("case vpause must hold two filling requests and three one-block pairs");
    desc_base = desc_total - case_descs;
    fill_base = fill_total - case_beats;
    query_base = query_total - case_queries;

    // Fill slots 1 and 2
    expect_results(case_result_base, 2);
    send_to(desc_base + 2, fill_base + 2 * BLOCK_BEATS, query_base + 2 * QUERY_BEATS);
    wait_done(10000, {what, ", slots 1 and 2"});
    expect_results(case_result_base + 2, 3);

    // Slot 0 up to its first V beat, then the resident pairs during a pause of 100 cycles
    reg_read(ADDR_PAIRS, pairs_before);
    results_before = results_seen;
    send_to(desc_base + 3, fill_base + 2 * BLOCK_BEATS + BLOCK_BEATS / 2 + 1, query_base + 3 * QUERY_BEATS);
    wait_index(1, fill_base + 2 * BLOCK_BEATS + BLOCK_BEATS / 2 + 1, 5000, what);
    desc_limit = desc_total;
    q_limit = query_total;
    wait_cycles(100);
    reg_read(ADDR_PAIRS, pairs_after);
    if (pairs_after - pairs_before < 2)
      fail($sformatf("%s: only %0d pairs granted during the pause", what, pairs_after - pairs_before));
    if (results_seen != results_before)
      fail($sformatf("%s: a result left ahead of the pair that waits for V", what));
    kv_limit = fill_total;
    wait_done(10000, what);
    $display("%s: %0d pairs granted during the pause", what, pairs_after - pairs_before);
  endtask

  // In every slot, pause the V half after its first token while four branches wait on it, and offer
  // the next block for the same slot during the pause. That block may only land once all four pairs
  // have read V. Each slot counts its readers on its own, so the sequence runs in all 16.
  task automatic v_pause_four_pairs();
    int desc_base;
    int fill_base;
    int query_base;
    int first_desc;
    int first_fill;
    logic [31:0] pairs_before;
    logic [31:0] pairs_after;
    string what;
    load_case("fourpairs");
    if (case_descs != 2 || case_beats != 2 * BLOCK_BEATS || case_queries != 8 * QUERY_BEATS || case_results != 8)
      fail("case fourpairs must hold two blocks for one slot and eight one-block requests");
    desc_base = desc_total - case_descs;
    fill_base = fill_total - case_beats;
    query_base = query_total - case_queries;

    for (int slot = 0; slot < 16; slot++) begin
      what = $sformatf("v_pause_four_pairs in slot %0d", slot);
      if (slot == 0) begin
        desc_mem[desc_base][3:0] = 4'd0;
        desc_mem[desc_base + 1][3:0] = 4'd0;
      end else begin
        append_desc(desc_base, slot);
        append_desc(desc_base + 1, slot);
        append_block(fill_base);
        append_block(fill_base + BLOCK_BEATS);
        for (int query = 0; query < 8; query++)
          append_query(query_base + query * QUERY_BEATS);
      end
      first_desc = desc_total - 2;
      first_fill = fill_total - 2 * BLOCK_BEATS;
      expect_results(case_result_base, case_results);

      // The first block up to its first V token with every query, then the second block's descriptor during a pause
      reg_read(ADDR_PAIRS, pairs_before);
      send_to(first_desc + 1, first_fill + BLOCK_BEATS / 2 + 2, query_total);
      wait_index(1, first_fill + BLOCK_BEATS / 2 + 2, 5000, what);
      desc_limit = desc_total;
      wait_cycles(200);
      reg_read(ADDR_PAIRS, pairs_after);
      if (desc_next == desc_total)
        fail($sformatf("%s: the second descriptor was taken while the pairs of the first wait for V", what));

      kv_limit = fill_total;
      wait_index(0, desc_total, 5000, what);
      if (desc_seen[desc_total - 1] <= kv_seen[first_fill + BLOCK_BEATS - 1])
        fail($sformatf("%s: the second descriptor was taken at cycle %0d, before the first block's last V beat at cycle %0d",
                       what, desc_seen[desc_total - 1], kv_seen[first_fill + BLOCK_BEATS - 1]));
      wait_done(10000, $sformatf("%s, %0d pairs granted during the pause", what, pairs_after - pairs_before));
    end
  endtask

  // Wait until PAIRS reads at least count.
  task automatic wait_pairs(input logic [31:0] count, input string what);
    logic [31:0] pairs;
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(ADDR_PAIRS, pairs);
      if (pairs >= count)
        return;
    end
    fail($sformatf("%s: PAIRS stays at %0d, short of %0d; %s", what, pairs, count, progress()));
  endtask

  // Stall branch 0's pair on V, then grant a pair on branch 1 and the last blocks of branches 2 and 3.
  // Those two wait for a probability buffer, so their rescale reads a running max kept since their scores.
  task automatic v_pause_rescale();
    int desc_base;
    int fill_base;
    int query_base;
    logic [31:0] pairs_before;
    logic [31:0] pairs_after;
    string what;
    what = "v_pause_rescale";
    load_case("rescalewait");
    if (case_descs != 5 || case_beats != 3 * BLOCK_BEATS || case_queries != 5 * QUERY_BEATS || case_results != 5)
      fail("case rescalewait must hold three filled blocks, two resident ones and five requests");
    desc_base = desc_total - case_descs;
    fill_base = fill_total - case_beats;
    query_base = query_total - case_queries;
    expect_results(case_result_base, case_results);

    // First blocks of branches 2 and 3, and branch 4's request
    send_to(desc_base + 2, fill_base + 2 * BLOCK_BEATS, query_base + 3 * QUERY_BEATS);
    wait_results(results_seen + 1, 5000, {what, ", branch 4"});
    wait_cycles(64);

    // Branch 0 up to its first V token, then branch 1, then branches 2 and 3, one grant after another
    reg_read(ADDR_PAIRS, pairs_before);
    send_to(desc_base + 3, fill_base + 2 * BLOCK_BEATS + BLOCK_BEATS / 2 + 2, query_base + 4 * QUERY_BEATS);
    wait_pairs(pairs_before + 1, {what, ", branch 0"});
    desc_limit = desc_base + 4;
    q_limit = query_total;
    wait_pairs(pairs_before + 2, {what, ", branch 1"});
    desc_limit = desc_total;
    wait_cycles(250);
    reg_read(ADDR_PAIRS, pairs_after);
    $display("%s: %0d pairs granted while branch 0 waits for V", what, pairs_after - pairs_before);
    kv_limit = fill_total;
    wait_done(10000, what);
  endtask

  // Run the branch 0 requests of case samebranch on resident blocks, queries first.
  task automatic same_branch_back_to_back();
    int desc_base;
    int query_base;
    string what;
    what = "same_branch_back_to_back";
    load_case("samebranch");
    if (case_descs != 6 || case_beats != 2 * BLOCK_BEATS || case_queries != 4 * QUERY_BEATS || case_results != 4)
      fail("case samebranch must hold a filling request and three requests on resident blocks");
    desc_base = desc_total - case_descs;
    query_base = query_total - case_queries;

    expect_results(case_result_base, 1);
    send_to(desc_base + 2, fill_total, query_base + QUERY_BEATS);
    wait_done(10000, {what, ", slots 0 and 1"});
    expect_results(case_result_base + 1, 3);
    send_to(desc_base + 2, fill_total, query_total);
    wait_index(2, query_base + 3 * QUERY_BEATS, 5000, what);
    wait_cycles(16);
    desc_limit = desc_total;
    wait_done(10000, what);
    $display("%s: back_to_back_branch and the two-block request on resident blocks checked", what);
  endtask

  // Hold out_tready low while two blocks each end eight one-block requests.
  task automatic credits_backpressure();
    logic [31:0] pairs_before;
    string what;
    what = "credits_backpressure";
    reg_read(ADDR_PAIRS, pairs_before);
    ready_mode = 1;
    load_case("eightway");
    expect_results(case_result_base, case_results);
    send_all();
    wait_index(1, fill_total, 5000, what);
    wait_cycles(200);
    reg_expect(ADDR_PAIRS, pairs_before + 4, 32'hFFFF_FFFF, {what, ", PAIRS with out_tready low"});
    reg_expect(ADDR_STATUS, 32'h0, 32'h0007_0000, {what, ", free output credits with out_tready low"});
    ready_mode = 0;
    wait_done(10000, what);
    reg_expect(ADDR_PAIRS, pairs_before + 16, 32'hFFFF_FFFF, {what, ", PAIRS at the end"});
  endtask

  // Let branch 4's request wait for an output credit behind four held results, once with nothing else
  // pending and once with a descriptor waiting for its fill. Only the first may score at a token a cycle,
  // so the second result comes 16 cycles later after the credit returns.
  task automatic credit_wait_dual_issue();
    int desc_base;
    int fill_base;
    int query_base;
    int results_before;
    logic [31:0] pairs_before;
    longint alone;
    longint behind_fill;
    string what;
    what = "credit_wait_dual_issue";
    load_case("creditwait");
    if (case_descs != 5 || case_beats != 3 * BLOCK_BEATS || case_queries != 11 * QUERY_BEATS || case_results != 11)
      fail("case creditwait must hold two rounds of five requests and one on branch 5");
    desc_base = desc_total - case_descs;
    fill_base = fill_total - case_beats;
    query_base = query_total - case_queries;
    expect_results(case_result_base, case_results);

    // Nothing pending when the credit returns
    ready_mode = 1;
    reg_read(ADDR_PAIRS, pairs_before);
    send_to(desc_base + 2, fill_base + 2 * BLOCK_BEATS, query_base + 5 * QUERY_BEATS);
    wait_index(2, query_base + 5 * QUERY_BEATS, 5000, what);
    wait_index(1, fill_base + 2 * BLOCK_BEATS, 5000, what);
    wait_cycles(300);
    reg_expect(ADDR_PAIRS, pairs_before + 4, 32'hFFFF_FFFF, {what, ", PAIRS with every credit taken"});
    results_before = results_seen;
    ready_mode = 0;
    wait_results(results_before + 5, 5000, what);
    alone = branch_end[4] - result_end[results_before];

    // Branch 5's descriptor waits for its fill when the credit returns
    ready_mode = 1;
    reg_read(ADDR_PAIRS, pairs_before);
    send_to(desc_total, fill_base + 2 * BLOCK_BEATS, query_total);
    wait_index(0, desc_total, 5000, what);
    wait_index(2, query_total, 5000, what);
    wait_cycles(300);
    reg_expect(ADDR_PAIRS, pairs_before + 4, 32'hFFFF_FFFF, {what, ", PAIRS with every credit taken and a fill pending"});
    results_before = results_seen;
    ready_mode = 0;
    wait_results(results_before + 5, 5000, what);
    behind_fill = branch_end[4] - result_end[results_before];
    kv_limit = fill_total;
    wait_done(10000, what);

    $display("%s: branch 4 ends %0d cycles after the credit returns with nothing pending, %0d with a fill pending",
             what, alone, behind_fill);
    if (behind_fill - alone != 16)
      fail($sformatf("%s: a fill pending moved branch 4's result by %0d cycles, not 16", what, behind_fill - alone));
  endtask

  // runs
  task automatic run_workload();
    logic [31:0] id;
    int window;
    load_case("workload");
    expect_results(0, result_total);
    send_all();

    // Measure the middle half of the fill, in whole blocks.
    window = (fill_total / 2) / BLOCK_BEATS * BLOCK_BEATS;
    measure_window(fill_total / 4, window, "workload");
    wait_done(200000, "workload");

    reg_read(ADDR_ID, id);
    $display("FIGURE pair_cycles %0.2f", window_pair_cycles);
    $display("FIGURE lanes %0d", id[7:0]);
    $display("FIGURE block_fill_cycles %0.2f", window_fill_cycles);
  endtask

  task automatic run_latency(input int order);
    longint start;
    longint latency;
    int measured;
    load_case("latency");
    if (case_descs != 3 || case_beats != 2 * BLOCK_BEATS || case_queries != 3 * QUERY_BEATS || case_results != 3)
      fail("case latency must hold requests A, B and C");
    expect_results(0, 3);

    // Run request A to completion.
    send_to(1, BLOCK_BEATS, QUERY_BEATS);
    wait_results(1, 5000, "request A");
    wait_cycles(32);
    start = 0;
    measured = 0;

    case (order)
      0: begin
        // B with its query last, then C's fill while B reads K
        send_to(2, BLOCK_BEATS, QUERY_BEATS);
        wait_index(0, 2, 5000, "descriptor B");
        wait_cycles(32);
        send_to(2, BLOCK_BEATS, 2 * QUERY_BEATS);
        wait_index(2, 2 * QUERY_BEATS - 1, 5000, "query B");
        while (!(q_tvalid && q_tready === 1'b1)) begin
          @(negedge clk);
          if (cycle > run_limit - 100)
            fail($sformatf("last beat of query B not taken; %s", progress()));
        end
        start = cycle;
        @(negedge clk);
        desc_limit = 3;
        kv_limit = 2 * BLOCK_BEATS;
        q_limit = 3 * QUERY_BEATS;
        measured = 2;
      end
      1: begin
        // B with its descriptor last
        send_to(1, BLOCK_BEATS, 2 * QUERY_BEATS);
        wait_index(2, 2 * QUERY_BEATS, 5000, "query B");
        wait_cycles(32);
        send_to(2, BLOCK_BEATS, 2 * QUERY_BEATS);
        wait_index(0, 2, 5000, "descriptor B");
        start = desc_seen[1];
        measured = 2;
      end
      default: begin
        // C with its fill last, paused for 60 cycles after beat 40
        send_to(2, BLOCK_BEATS, 2 * QUERY_BEATS);
        wait_results(2, 5000, "request B");
        send_to(3, BLOCK_BEATS, 3 * QUERY_BEATS);
        wait_index(0, 3, 5000, "descriptor C");
        wait_index(2, 3 * QUERY_BEATS, 5000, "query C");
        wait_cycles(32);
        send_to(3, BLOCK_BEATS + 41, 3 * QUERY_BEATS);
        wait_index(1, BLOCK_BEATS + 41, 5000, "fill C to beat 40");
        wait_cycles(59);
        send_to(3, 2 * BLOCK_BEATS, 3 * QUERY_BEATS);
        wait_index(1, 2 * BLOCK_BEATS, 5000, "fill C");
        start = kv_seen[2 * BLOCK_BEATS - 1];
        measured = 3;
      end
    endcase

    wait_results(measured, 5000, "measured request");
    latency = result_end[measured - 1] - start;
    if (latency > LATENCY_BOUND)
      fail($sformatf("latency of %0d cycles, over the bound of %0d", latency, LATENCY_BOUND));
    send_all();
    wait_done(10000, "latency");

    case (order)
      0: dual_issue_k_fill();
      1: begin
        slot_reuse_v_pause();
        same_slot_offer();
        dual_issue_desc_last();
      end
      default: query_reload_same_set();
    endcase
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    expect_results(0, result_total);
    send_all();
    wait_done(100000, name);
  endtask

  task automatic run_backtoback();
    int waits;
    load_case("backtoback");
    expect_results(0, result_total);
    send_all();

    // Count the cycles in which a query waited for its entry.
    waits = 0;
    while (q_next < q_limit) begin
      @(negedge clk);
      if (q_tvalid && q_tready === 1'b0 && q_next % QUERY_BEATS == 0 && q_next > 0)
        waits++;
    end
    wait_done(100000, "backtoback");
    $display("backtoback: queries waited %0d cycles at the ingress", waits);
    same_branch_back_to_back();
  endtask

  // Spoil the framing of one fill block and one query of the current copy.
  task automatic spoil_framing(input int kind, input int block_beat, input int query_beat);
    case (kind)
      0: begin
        fill_first[block_beat] = 1'b0;
        query_mem[query_beat][260] = 1'b0;
      end
      1: begin
        fill_last[block_beat + BLOCK_BEATS - 2] = 1'b1;
        fill_last[block_beat + BLOCK_BEATS - 1] = 1'b0;
        query_last[query_beat + QUERY_BEATS - 2] = 1'b1;
        query_last[query_beat + QUERY_BEATS - 1] = 1'b0;
      end
      default: begin
        fill_last[block_beat + BLOCK_BEATS - 1] = 1'b0;
        if (block_beat + BLOCK_BEATS < fill_total)
          fill_last[block_beat + BLOCK_BEATS] = 1'b1;
        query_last[query_beat + QUERY_BEATS - 1] = 1'b0;
        if (query_beat + QUERY_BEATS < query_total)
          query_last[query_beat + QUERY_BEATS] = 1'b1;
      end
    endcase
  endtask

  task automatic run_malformed();
    logic [2:0] faults;
    int dropped;
    int block;
    int spoiled_block;
    string kinds [3];
    kinds[0] = "missing first-beat flag";
    kinds[1] = "early tlast";
    kinds[2] = "late tlast";

    load_case("malformed");
    expect_results(0, result_total);

    // Expected error bits, and the first fill block of a valid descriptor.
    faults = 3'b000;
    dropped = 0;
    block = 0;
    spoiled_block = -1;
    for (int i = 0; i < case_descs; i++) begin
      faults |= faults_of(desc_mem[i]);
      if (faults_of(desc_mem[i]) != 3'b000)
        dropped++;
      if (!desc_mem[i][33]) begin
        if (spoiled_block < 0 && faults_of(desc_mem[i]) == 3'b000)
          spoiled_block = block;
        block++;
      end
    end
    if (dropped == 0 || spoiled_block < 0)
      fail("case malformed needs malformed descriptors and a valid non-resident one");

    send_all();
    wait_done(100000, "malformed descriptors");
    reg_expect(ADDR_ERRORS, {29'd0, faults}, 32'h1F, "malformed descriptors, ERRORS");
    expect_counters(case_descs, case_pairs, case_results, "malformed descriptors");
    $display("malformed: %0d dropped descriptors, ERRORS bits %b", dropped, faults);

    // Send the case again with each kind of framing fault on kv_ and q_.
    for (int kind = 0; kind < 3; kind++) begin
      int fill_base;
      int query_base;
      command(32'h2, 4'hF);
      reg_expect(ADDR_ERRORS, 32'h0, 32'h1F, "ERRORS after the clear");
      fill_base = fill_total;
      query_base = query_total;
      load_case("malformed");
      spoil_framing(kind, fill_base + spoiled_block * BLOCK_BEATS, query_base);
      expect_results(case_result_base, case_results);
      send_all();
      wait_done(100000, kinds[kind]);
      reg_expect(ADDR_ERRORS, KV_FRAME | Q_FRAME | faults, 32'h1F, {kinds[kind], ", ERRORS"});
    end
  endtask

  // Send one malformed descriptor, offset cycles after a reg_clk step, and tell on which phase it was taken.
  task automatic malformed_at(input int offset, output bit on_rise);
    int index;
    index = desc_total;
    desc_mem[index] = {16'h0DD0, 13'd0, 1'b0, 1'b1, 5'd17, 8'h01, 8'h01, 8'h01, 4'd0};
    desc_total++;
    reg_edge();
    wait_cycles(offset);
    desc_limit = desc_total;
    wait_index(0, desc_total, 1000, "malformed descriptor");
    on_rise = desc_on_rise[index];
  endtask

  task automatic run_registers();
    logic [31:0] data;
    int blocks;
    logic [1:0] covered;
    axil_slow = 1'b1;

    // identity and idle state
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(ADDR_STATUS, 32'h0014_0000, 32'h0017_FFFF, "STATUS after reset");
    reg_expect(ADDR_ERRORS, 32'h0, 32'h1F, "ERRORS after reset");
    expect_counters(0, 0, 0, "after reset");
    reg_expect(ADDR_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND");
    reg_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after reset");

    // SCRATCH byte strobes
    reg_write(ADDR_SCRATCH, 32'h1122_3344, 4'hF);
    reg_expect(ADDR_SCRATCH, 32'h1122_3344, 32'hFFFF_FFFF, "SCRATCH");
    reg_write(ADDR_SCRATCH, 32'hAABB_CCDD, 4'b0101);
    reg_expect(ADDR_SCRATCH, 32'h11BB_33DD, 32'hFFFF_FFFF, "SCRATCH bytes 0 and 2");
    reg_write(ADDR_SCRATCH, 32'h5566_7788, 4'b1010);
    reg_expect(ADDR_SCRATCH, 32'h55BB_77DD, 32'hFFFF_FFFF, "SCRATCH bytes 1 and 3");
    reg_write(ADDR_SCRATCH, 32'h0000_0000, 4'b0000);
    reg_expect(ADDR_SCRATCH, 32'h55BB_77DD, 32'hFFFF_FFFF, "SCRATCH without strobes");

    // unlisted addresses and read-only registers
    for (int address = 8'h20; address < 9'h100; address += 4) begin
      reg_write(address[7:0], 32'hFFFF_FFFF, 4'hF);
      reg_expect(address[7:0], 32'h0, 32'hFFFF_FFFF, $sformatf("unlisted address 0x%02h", address));
    end
    for (int address = 0; address < 8'h1C; address += 4)
      if (address != ADDR_COMMAND)
        reg_write(address[7:0], 32'hFFFF_FFFF, 4'hF);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
    reg_expect(ADDR_STATUS, 32'h0014_0000, 32'h0017_FFFF, "STATUS after writes");
    expect_counters(0, 0, 0, "after writes to the read-only registers");
    reg_expect(ADDR_SCRATCH, 32'h55BB_77DD, 32'hFFFF_FFFF, "SCRATCH after the other writes");
    $display("registers: identity, scratch and unlisted addresses checked");

    // counters against the traffic
    load_case("trie");
    expect_results(0, result_total);
    send_all();
    wait_index(0, 1, 5000, "first descriptor");
    wait_cycles(8);
    reg_read(ADDR_STATUS, data);
    if (data[20] !== 1'b0 || data[15:0] === 16'h0)
      fail($sformatf("STATUS %h shows no busy slot after a descriptor was taken", data));
    wait_done(100000, "trie");
    expect_counters(blocks_sent, pairs_sent, results_seen, "after case trie");
    reg_expect(ADDR_STATUS, 32'h0014_0000, 32'h0017_FFFF, "STATUS after traffic");

    // one malformed descriptor of each kind
    desc_mem[desc_total] = {16'h0E01, 13'd0, 1'b0, 1'b1, 5'd16, 8'h00, 8'h00, 8'h00, 4'd1};
    desc_mem[desc_total + 1] = {16'h0E02, 13'd0, 1'b0, 1'b1, 5'd16, 8'h00, 8'h02, 8'h01, 4'd2};
    desc_mem[desc_total + 2] = {16'h0E03, 13'd0, 1'b0, 1'b1, 5'd0, 8'h01, 8'h01, 8'h01, 4'd3};
    desc_total += 3;
    send_all();
    wait_index(0, desc_total, 1000, "malformed descriptors");
    wait_cycles(8);
    reg_expect(ADDR_ERRORS, 32'h7, 32'h1F, "ERRORS after three malformed descriptors");
    expect_counters(blocks_sent, pairs_sent, results_seen, "after three malformed descriptors");

    // commands: without strobe 0, then each clear alone
    command(32'h3, 4'b1110);
    reg_expect(ADDR_ERRORS, 32'h7, 32'h1F, "ERRORS after a COMMAND without wstrb[0]");
    expect_counters(blocks_sent, pairs_sent, results_seen, "after a COMMAND without wstrb[0]");
    command(32'h1, 4'hF);
    expect_counters(0, 0, 0, "after clearing the counters");
    reg_expect(ADDR_ERRORS, 32'h7, 32'h1F, "ERRORS after clearing the counters");
    blocks = blocks_sent;
    desc_mem[desc_total] = {16'h0E04, 13'd0, 1'b0, 1'b1, 5'd16, 8'h00, 8'h00, 8'h00, 4'd4};
    desc_total++;
    send_all();
    wait_index(0, desc_total, 1000, "empty descriptor");
    command(32'h2, 4'hF);
    reg_expect(ADDR_ERRORS, 32'h0, 32'h1F, "ERRORS after clearing the errors");
    reg_expect(ADDR_BLOCKS, blocks_sent - blocks, 32'hFFFF_FFFF, "BLOCKS after clearing the errors");
    $display("registers: counters and commands checked");

    // an error event on each clk phase against reg_clk
    covered = 2'b00;
    for (int attempt = 0; attempt < 6 && covered != 2'b11; attempt++) begin
      bit on_rise;
      reg_read(ADDR_BLOCKS, data);
      malformed_at(attempt % 2, on_rise);
      wait_cycles(8);
      reg_expect(ADDR_ERRORS, 32'h4, 32'h1F, $sformatf("ERRORS after an event on reg_clk phase %0d", on_rise));
      reg_expect(ADDR_BLOCKS, data + 1, 32'hFFFF_FFFF, $sformatf("BLOCKS after an event on reg_clk phase %0d", on_rise));
      command(32'h2, 4'hF);
      reg_expect(ADDR_ERRORS, 32'h0, 32'h1F, "ERRORS after the clear");
      covered[on_rise] = 1'b1;
    end
    if (covered != 2'b11)
      fail("could not place an error event on both clk phases against reg_clk");
    $display("registers: error events on both phases checked");
    reg_expect(ADDR_STATUS, 32'h0014_0000, 32'h0017_FFFF, "STATUS at the end");
  endtask

  task automatic run_core_reset();
    int trie_descs;
    int trie_results;
    int trie_pairs;

    // Request A of case latency, twice in the query stream.
    load_case("latency");
    copy_queries(0, QUERY_BEATS, QUERY_BEATS);
    desc_total = 1;
    fill_total = BLOCK_BEATS;
    query_total = 2 * QUERY_BEATS;
    result_total = 1;
    expect_results(0, 1);

    // Cut a query after three beats; its tail must be dropped.
    send_to(0, 0, 3);
    wait_index(2, 3, 1000, "query beats before the cut");
    core_reset(12);
    send_to(1, BLOCK_BEATS, 2 * QUERY_BEATS);
    wait_results(1, 5000, "request A after a cut query");
    wait_cycles(32);
    $display("core_reset: query cut after 3 beats, request A after it checked");

    // Cut a fill after 20 beats, just after a COMMAND, then send case trie from release.
    copy_descs(0, 1, 1);
    copy_fill(0, BLOCK_BEATS, BLOCK_BEATS);
    desc_total = 2;
    fill_total = 2 * BLOCK_BEATS;
    load_case("trie");
    trie_descs = case_descs;
    trie_results = case_results;
    trie_pairs = case_pairs;
    expect_results(case_result_base, case_results);
    send_to(2, BLOCK_BEATS + 20, 2 * QUERY_BEATS);
    wait_index(1, BLOCK_BEATS + 20, 1000, "fill beats before the cut");
    wait_index(0, 2, 1000, "descriptor before the cut");
    reg_edge();
    reg_write_here(ADDR_COMMAND, 32'h3, 4'hF, 1'b0);
    core_reset_now();

    // The register port keeps working while the core is in reset.
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during the core reset");
    reg_write(ADDR_SCRATCH, 32'h600D_F00D, 4'hF);
    reg_expect(ADDR_SCRATCH, 32'h600D_F00D, 32'hFFFF_FFFF, "SCRATCH during the core reset");
    reg_expect(ADDR_ERRORS, 32'h0, 32'h1F, "ERRORS during the core reset");
    expect_counters(0, 0, 0, "during the core reset");
    command(32'h3, 4'hF);
    wait_cycles(8);
    @(negedge clk);
    core_release_now();
    desc_limit = desc_total;
    kv_limit = fill_total;
    q_limit = query_total;
    wait_done(100000, "case trie after a cut fill");
    expect_counters(trie_descs, trie_pairs, trie_results, "after the core reset");
    $display("core_reset: fill cut after 20 beats, case trie after it checked");

    // Reset between transfers, then request A at once.
    copy_descs(0, desc_total, 1);
    copy_fill(0, fill_total, BLOCK_BEATS);
    copy_queries(0, query_total, QUERY_BEATS);
    desc_total += 1;
    fill_total += BLOCK_BEATS;
    query_total += QUERY_BEATS;
    expect_results(0, 1);
    @(negedge clk);
    core_reset_now();
    wait_cycles(10);
    @(negedge clk);
    core_release_now();
    desc_limit = desc_total;
    kv_limit = fill_total;
    q_limit = query_total;
    wait_done(5000, "request A after a reset between transfers");
    expect_counters(1, 1, 1, "after a reset between transfers");
    reset_mid_fill();
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    int blocks;
    int pairs;
    int results;
    bit executed;

    load_case("backtoback");
    expect_results(0, result_total);
    send_all();

    // Cut a read in mid-traffic, and read SCRATCH in the first cycle after the reset.
    reg_write(ADDR_SCRATCH, 32'hCAFE_1234, 4'hF);
    wait_index(1, BLOCK_BEATS + 16, 20000, "traffic before the register reset");
    reg_edge();
    reg_read_here(ADDR_ID, data, 1'b1);
    repeat (6) reg_edge();
    reg_rst_n = 1'b1;
    reg_read_here(ADDR_SCRATCH, data, 1'b0);
    if (data !== 32'h0)
      fail($sformatf("SCRATCH reads %h after the register reset", data));
    reg_write(ADDR_SCRATCH, 32'h0BAD_BEEF, 4'hF);
    reg_expect(ADDR_SCRATCH, 32'h0BAD_BEEF, 32'hFFFF_FFFF, "SCRATCH after the register reset");
    wait_done(100000, "backtoback across a register reset");
    expect_counters(blocks_sent, pairs_sent, results_seen, "after the register reset");
    $display("register reset in mid-traffic checked");

    // A command written just before a register reset acts once or not at all.
    load_case("trie");
    expect_results(case_result_base, case_results);
    reg_edge();
    reg_write_here(ADDR_COMMAND, 32'h1, 4'hF, 1'b1);
    repeat (6) reg_edge();
    reg_rst_n = 1'b1;
    reg_read_here(ADDR_BLOCKS, data, 1'b0);
    if (data == 0)
      executed = 1'b1;
    else if (data == blocks_sent)
      executed = 1'b0;
    else
      fail($sformatf("BLOCKS reads %0d after a clear cut by the register reset, neither 0 nor %0d", data, blocks_sent));

    // Send more traffic at once, so that a second clear would show in the counters.
    blocks = executed ? blocks_sent : 0;
    pairs = executed ? pairs_sent : 0;
    results = executed ? results_seen : 0;
    send_all();
    wait_done(100000, "trie after the register reset");
    expect_counters(blocks_sent - blocks, pairs_sent - pairs, results_seen - results,
                    "after a command cut by the register reset");
    $display("register reset after a COMMAND checked (command %s)", executed ? "executed once" : "not executed");
  endtask

  task automatic run_backpressure();
    load_case("oneblock");
    expect_results(0, result_total);
    send_all();
    measure_window(fill_total / 4, (fill_total / 2) / BLOCK_BEATS * BLOCK_BEATS, "oneblock");
    $display("oneblock: %0.2f cycles per pair in the steady window", window_pair_cycles);
    if (window_pair_cycles > 32.0)
      fail($sformatf("oneblock: %0.2f cycles per pair, over 32", window_pair_cycles));
    wait_done(50000, "oneblock");

    // Stall the egress in 100-cycle stretches and random patterns.
    load_case("stress");
    expect_results(case_result_base, case_results);
    random_holds = 1'b1;
    send_all();
    while (results_pending() > 0 || desc_next < desc_limit || kv_next < kv_limit || q_next < q_limit) begin
      ready_mode = 1;
      wait_cycles(100);
      ready_mode = 2;
      wait_cycles(200);
      ready_mode = 0;
      wait_cycles(50);
      if (cycle > run_limit - 1000)
        fail($sformatf("stress: time-out; %s", progress()));
    end
    random_holds = 1'b0;
    wait_done(10000, "stress");
    credits_backpressure();
    credit_wait_dual_issue();
  endtask

  // blocks with scores of -inf
  // Query dims 0, 2 and 3 carry 2^120. A key of -448 on dim 0 overflows its product to -inf, and keys of
  // -240 on dims 2 and 3 give finite products whose sum in the slice tree overflows to -inf.
  localparam int INF_PRODUCT_DIM = 0;
  localparam int INF_SUM_DIM = 2;
  localparam int SCORE_DIM = 16;
  localparam int LEAST_DIM = 32;
  localparam int NEGATIVE_ZERO_DIM = 100;
  localparam int POSITIVE_ZERO_DIM = 101;
  localparam logic [7:0] E4M3_NAN = 8'h7F;
  localparam logic [7:0] E4M3_HALF = 8'h30;
  localparam logic [7:0] E4M3_ONE = 8'h38;
  localparam logic [7:0] E4M3_MINUS_ONE = 8'hB8;
  localparam logic [7:0] E4M3_MINUS_240 = 8'hF7;
  localparam logic [7:0] E4M3_MINUS_448 = 8'hFE;
  localparam logic [7:0] E4M3_MINUS_ZERO = 8'h80;
  localparam logic [15:0] BF16_2_POW_120 = 16'h7B80;
  localparam logic [15:0] BF16_SIXTEEN = 16'h4180;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  typedef enum int {
    TOKEN_TOP,
    TOKEN_LOW,
    TOKEN_PRODUCT_INF,
    TOKEN_SUM_INF,
    TOKEN_LEAST
  } token_kind_t;

  logic [7:0] block_keys [16][128];
  logic [7:0] block_values [16][128];
  logic [7:0] kept_values [128];
  logic [15:0] query_dims [128];
  logic [15:0] result_dims [128];
  int unsigned value_state = 32'h2545_F491;
  int tag_next = 16'hF100;

  function automatic logic [15:0] e4m3_to_bf16(input logic [7:0] code);
    logic [3:0] exponent;
    logic [2:0] mantissa;
    exponent = code[6:3];
    mantissa = code[2:0];
    if (exponent != 4'd0)
      return {code[7], 8'(exponent + 8'd120), mantissa, 4'd0};
    if (mantissa[2])
      return {code[7], 8'd120, mantissa[1:0], 5'd0};
    if (mantissa[1])
      return {code[7], 8'd119, mantissa[0], 6'd0};
    if (mantissa[0])
      return {code[7], 8'd118, 7'd0};
    return {code[7], 15'd0};
  endfunction

  // Draw a finite, nonzero E4M3 code of either sign.
  function automatic logic [7:0] random_value();
    value_state = shuffle(value_state);
    return {value_state[7], 7'(value_state[22:16] % 7'd126 + 7'd1)};
  endfunction

  function automatic logic [7:0] negative_value();
    return random_value() | 8'h80;
  endfunction

  // Start a block with zero keys and random values.
  task automatic new_block();
    for (int t = 0; t < 16; t++)
      for (int d = 0; d < 128; d++) begin
        block_keys[t][d] = 8'h00;
        block_values[t][d] = random_value();
      end
  endtask

  task automatic set_token(input int token, input token_kind_t kind);
    case (kind)
      TOKEN_TOP: block_keys[token][SCORE_DIM] = E4M3_HALF;
      TOKEN_LOW: block_keys[token][SCORE_DIM] = E4M3_MINUS_448;
      TOKEN_PRODUCT_INF: block_keys[token][INF_PRODUCT_DIM] = E4M3_MINUS_448;
      TOKEN_SUM_INF: begin
        block_keys[token][INF_SUM_DIM] = E4M3_MINUS_240;
        block_keys[token][INF_SUM_DIM + 1] = E4M3_MINUS_240;
      end
      default: ;
    endcase

    // Give the least score its keys, and every -inf token the same keys, so that only the overflow makes it -inf.
    if (kind != TOKEN_TOP && kind != TOKEN_LOW)
      for (int d = LEAST_DIM; d < LEAST_DIM + 3; d++)
        block_keys[token][d] = E4M3_MINUS_ONE;
  endtask

  // Fill tokens from first to last with -inf scores of both kinds.
  task automatic set_infinite(input int first, input int last);
    for (int t = first; t <= last; t++)
      set_token(t, t % 2 == 0 ? TOKEN_PRODUCT_INF : TOKEN_SUM_INF);
  endtask

  task automatic pad_block(input int count);
    for (int t = count; t < 16; t++)
      for (int d = 0; d < 128; d++) begin
        block_keys[t][d] = E4M3_NAN;
        block_values[t][d] = E4M3_NAN;
      end
  endtask

  // Make the two zero-sign dims negative on every token. A positive value on one token of an all -inf
  // block then turns an accumulator of -0 into +0, which a padding token would not do.
  task automatic negative_zero_dims(input int positive_token);
    for (int t = 0; t < 16; t++) begin
      block_values[t][NEGATIVE_ZERO_DIM] = negative_value();
      block_values[t][POSITIVE_ZERO_DIM] = negative_value();
    end
    if (positive_token >= 0)
      block_values[positive_token][POSITIVE_ZERO_DIM] = E4M3_ONE;
  endtask

  // Take one token's values as the result, with -0 on both zero-sign dims.
  task automatic keep_values(input int token);
    block_values[token][NEGATIVE_ZERO_DIM] = E4M3_MINUS_ZERO;
    block_values[token][POSITIVE_ZERO_DIM] = E4M3_MINUS_ZERO;
    for (int d = 0; d < 128; d++) begin
      kept_values[d] = block_values[token][d];
      result_dims[d] = e4m3_to_bf16(block_values[token][d]);
    end
  endtask

  task automatic use_kept_values(input int token);
    for (int d = 0; d < 128; d++)
      block_values[token][d] = kept_values[d];
  endtask

  // Send the keys in beats 0 to 31 and the values in beats 32 to 63, two beats a token.
  // Copy them without a conditional operator, because line coverage gives each of its arms in this
  // unrolled loop a lambda, and over 32768 of them in one function are more than the C++ compiler can name.
  task automatic push_block();
    if (fill_total + BLOCK_BEATS > FILL_MAX)
      fail("too many fill beats for the bench memory");
    for (int t = 0; t < 16; t++)
      for (int d = 0; d < 128; d++) begin
        fill_mem[fill_total + 2 * t + d / 64][8 * (d % 64) +: 8] = block_keys[t][d];
        fill_mem[fill_total + 32 + 2 * t + d / 64][8 * (d % 64) +: 8] = block_values[t][d];
      end
    for (int b = 0; b < BLOCK_BEATS; b++) begin
      fill_first[fill_total + b] = b == 0;
      fill_last[fill_total + b] = b == BLOCK_BEATS - 1;
    end
    fill_total += BLOCK_BEATS;
  endtask

  task automatic push_descriptor(input int slot, input logic [7:0] branches, input logic [7:0] first,
                                 input logic [7:0] last, input int count, input bit query_set, output logic [15:0] tag);
    if (desc_total >= DESC_MAX)
      fail("too many descriptors for the bench memory");
    tag = 16'(tag_next);
    tag_next++;
    desc_mem[desc_total] = {tag, 13'd0, query_set, 1'b0, 5'(count), last, first, branches, 4'(slot)};
    desc_total++;
  endtask

  // Set the query dims: 0 plain, 1 with the overflow dims, 2 with the overflow dims and the least score.
  // The least score is -(2^128 - 2^104), the most negative FP32 value, from three exact products
  // whose slice tree adds up without rounding.
  task automatic set_query(input int kind);
    for (int d = 0; d < 128; d++)
      query_dims[d] = 16'h0000;
    if (kind > 0) begin
      query_dims[INF_PRODUCT_DIM] = BF16_2_POW_120;
      query_dims[INF_SUM_DIM] = BF16_2_POW_120;
      query_dims[INF_SUM_DIM + 1] = BF16_2_POW_120;
    end
    if (kind < 2) begin
      query_dims[SCORE_DIM] = BF16_SIXTEEN;
    end else begin
      query_dims[LEAST_DIM] = 16'h7F7F;
      query_dims[LEAST_DIM + 1] = 16'h7B7F;
      query_dims[LEAST_DIM + 2] = 16'h777F;
    end
  endtask

  task automatic push_query(input int branch, input bit query_set);
    if (query_total + QUERY_BEATS > QUERY_MAX)
      fail("too many query beats for the bench memory");
    for (int j = 0; j < QUERY_BEATS; j++) begin
      query_mem[query_total + j] = '0;
      query_mem[query_total + j][260:256] = {j == 0, query_set, 3'(branch)};
      for (int i = 0; i < 16; i++)
        query_mem[query_total + j][16 * i +: 16] = query_dims[16 * j + i];
      query_last[query_total + j] = j == QUERY_BEATS - 1;
    end
    query_total += QUERY_BEATS;
  endtask

  task automatic push_result(input int branch, input logic [15:0] tag);
    if (result_total >= RESULT_MAX)
      fail("too many results for the bench memory");
    for (int j = 0; j < RESULT_BEATS; j++) begin
      result_mem[result_total * RESULT_BEATS + j] = '0;
      result_mem[result_total * RESULT_BEATS + j][274:256] = {tag, 3'(branch)};
      for (int i = 0; i < 16; i++)
        result_mem[result_total * RESULT_BEATS + j][16 * i +: 16] = result_dims[16 * j + i];
    end
    result_total++;
  endtask

  // Four requests on branches 6 and 1, each with an all -inf block after a block with a finite max.
  // Every request has a single token of probability 1 per finite block, so each output dim is the
  // E4M3 value of that token, also where the last block matches the max again (l = 2, r = 0.5).
  task automatic build_infinite_scores();
    logic [15:0] tag;
    logic [15:0] branch_3_dims [128];

    set_query(1);
    push_query(6, 1'b0);
    set_query(0);
    push_query(3, 1'b0);
    set_query(1);
    push_query(1, 1'b0);
    set_query(2);
    push_query(6, 1'b1);
    push_query(1, 1'b1);

    // Branch 6, first block: token 0 overflows in a sum, token 9 in a product, token 5 is the max
    new_block();
    for (int t = 0; t < 16; t++)
      set_token(t, TOKEN_LOW);
    set_token(0, TOKEN_SUM_INF);
    set_token(5, TOKEN_TOP);
    set_token(9, TOKEN_PRODUCT_INF);
    negative_zero_dims(-1);
    block_values[9][88] = 8'hFF;
    keep_values(5);
    push_block();
    push_descriptor(0, 8'h40, 8'h40, 8'h00, 16, 1'b0, tag);

    // Every score of branch 6 is -inf. Branch 3 scores the same block finite, with token 4 as its max.
    new_block();
    set_infinite(0, 15);
    for (int t = 0; t < 16; t++)
      block_keys[t][SCORE_DIM] = t == 4 ? E4M3_HALF : E4M3_MINUS_448;
    negative_zero_dims(6);
    block_values[3][77] = E4M3_NAN;
    for (int d = 0; d < 128; d++)
      branch_3_dims[d] = e4m3_to_bf16(block_values[4][d]);
    branch_3_dims[77] = BF16_NAN;
    push_block();
    push_descriptor(1, 8'h48, 8'h08, 8'h08, 16, 1'b0, tag);
    result_dims = branch_3_dims;
    push_result(3, tag);

    // Branch 6, last block: token 12 meets the running max again
    new_block();
    for (int t = 0; t < 16; t++)
      set_token(t, TOKEN_LOW);
    set_token(2, TOKEN_PRODUCT_INF);
    set_token(12, TOKEN_TOP);
    negative_zero_dims(-1);
    use_kept_values(12);
    pad_block(14);
    push_block();
    push_descriptor(2, 8'h40, 8'h00, 8'h40, 14, 1'b0, tag);
    for (int d = 0; d < 128; d++)
      result_dims[d] = e4m3_to_bf16(kept_values[d]);
    result_dims[77] = BF16_NAN;
    result_dims[88] = BF16_NAN;
    result_dims[POSITIVE_ZERO_DIM] = 16'h0000;
    push_result(6, tag);

    // Branch 1: a finite first block, then a last block whose nine valid scores are all -inf
    new_block();
    for (int t = 0; t < 16; t++)
      set_token(t, TOKEN_LOW);
    set_token(15, TOKEN_TOP);
    negative_zero_dims(-1);
    keep_values(15);
    push_block();
    push_descriptor(3, 8'h02, 8'h02, 8'h00, 16, 1'b0, tag);
    new_block();
    set_infinite(0, 8);
    negative_zero_dims(8);
    block_values[2][50] = E4M3_NAN;
    pad_block(9);
    push_block();
    push_descriptor(4, 8'h02, 8'h00, 8'h02, 9, 1'b0, tag);
    result_dims[50] = BF16_NAN;
    result_dims[POSITIVE_ZERO_DIM] = 16'h0000;
    push_result(1, tag);

    // Branch 6 again: the only finite score of the first block is the least one, after a -inf token 0
    new_block();
    set_infinite(0, 12);
    set_token(6, TOKEN_LEAST);
    block_keys[6][INF_PRODUCT_DIM] = 8'h00;
    negative_zero_dims(-1);
    keep_values(6);
    pad_block(13);
    push_block();
    push_descriptor(5, 8'h40, 8'h40, 8'h00, 13, 1'b1, tag);
    new_block();
    set_infinite(0, 15);
    negative_zero_dims(11);
    block_values[10][60] = E4M3_NAN;
    push_block();
    push_descriptor(6, 8'h40, 8'h00, 8'h40, 16, 1'b1, tag);
    result_dims[60] = BF16_NAN;
    result_dims[POSITIVE_ZERO_DIM] = 16'h0000;
    push_result(6, tag);

    // Branch 1 again: the least score, an all -inf block, then the least score once more
    new_block();
    set_infinite(0, 15);
    block_keys[3][INF_SUM_DIM] = 8'h00;
    block_keys[3][INF_SUM_DIM + 1] = 8'h00;
    negative_zero_dims(-1);
    keep_values(3);
    push_block();
    push_descriptor(7, 8'h02, 8'h02, 8'h00, 16, 1'b1, tag);
    new_block();
    set_infinite(0, 15);
    negative_zero_dims(0);
    block_values[15][30] = 8'hFF;
    push_block();
    push_descriptor(8, 8'h02, 8'h00, 8'h00, 16, 1'b1, tag);
    new_block();
    set_infinite(0, 15);
    block_keys[9][INF_SUM_DIM] = 8'h00;
    block_keys[9][INF_SUM_DIM + 1] = 8'h00;
    negative_zero_dims(-1);
    use_kept_values(9);
    push_block();
    push_descriptor(9, 8'h02, 8'h00, 8'h02, 16, 1'b1, tag);
    for (int d = 0; d < 128; d++)
      result_dims[d] = e4m3_to_bf16(kept_values[d]);
    result_dims[30] = BF16_NAN;
    result_dims[POSITIVE_ZERO_DIM] = 16'h0000;
    push_result(1, tag);
  endtask

  task automatic run_infinite_scores();
    int pairs;
    pairs = 0;

    // Send the requests once at full rate, then again with random holds and egress stalls.
    for (int pass = 0; pass < 2; pass++) begin
      int desc_base;
      desc_base = desc_total;
      build_infinite_scores();
      for (int i = desc_base; i < desc_total; i++)
        pairs += pairs_of(desc_mem[i]);
      expect_results(result_total - 5, 5);
      random_holds = pass == 1;
      ready_mode = pass == 1 ? 2 : 0;
      send_all();
      wait_done(20000, $sformatf("infinite_scores pass %0d", pass));
      random_holds = 1'b0;
      ready_mode = 0;
    end
    expect_counters(desc_total, pairs, result_total, "infinite_scores");
    $display("infinite_scores: all -inf blocks between and after finite blocks, mixed blocks and the least score checked");
  endtask

  // interface edges
  localparam int EDGE_SLOT = 9;
  localparam int EDGE_TOKENS = 4;
  localparam int EDGE_RESET_CYCLES = 40;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0014_0000;
  localparam logic [31:0] DESC_COUNT = 32'h04;

  int edge_block = -1;
  int blocks_cleared = 0;
  int pairs_cleared = 0;
  int results_cleared = 0;

  function automatic string register_name(input logic [7:0] address);
    case (address)
      ADDR_STATUS: return "STATUS";
      ADDR_ERRORS: return "ERRORS";
      ADDR_PAIRS: return "PAIRS";
      ADDR_BLOCKS: return "BLOCKS";
      ADDR_RESULTS: return "RESULTS";
      default: return $sformatf("0x%02h", address);
    endcase
  endfunction

  // expected reading since the last clear
  function automatic logic [31:0] counted(input logic [7:0] address);
    case (address)
      ADDR_BLOCKS: return 32'(blocks_sent - blocks_cleared);
      ADDR_PAIRS: return 32'(pairs_sent - pairs_cleared);
      ADDR_RESULTS: return 32'(results_seen - results_cleared);
      default: return DESC_COUNT;
    endcase
  endfunction

  // Step to the edge that records cycle target.
  task automatic wait_for_cycle(input longint target);
    while (cycle < target)
      @(negedge clk);
    if (cycle != target)
      fail($sformatf("step for cycle %0d missed", target));
  endtask

  // padded block, token 2 on top
  // The padding holds NaN keys and values, so a pair that used a padding token would spoil its result.
  task automatic build_padded_block();
    new_block();
    for (int t = 0; t < 16; t++)
      set_token(t, TOKEN_LOW);
    set_token(2, TOKEN_TOP);
    negative_zero_dims(-1);
    keep_values(2);
    pad_block(EDGE_TOKENS);
    edge_block = fill_total;
    push_block();
  endtask

  // one-block request per branch
  task automatic push_request(input int slot, input logic [7:0] branches, input bit resident, input bit checked);
    logic [15:0] tag;
    int count;
    count = $countones(branches);
    for (int b = 0; b < BRANCHES; b++)
      if (branches[b])
        push_query(b, 1'b0);
    push_descriptor(slot, branches, branches, branches, EDGE_TOKENS, 1'b0, tag);
    if (resident)
      desc_mem[desc_total - 1][33] = 1'b1;
    else if (edge_block < 0)
      build_padded_block();
    else
      append_block(edge_block);
    if (checked) begin
      for (int b = 0; b < BRANCHES; b++)
        if (branches[b])
          push_result(b, tag);
      expect_results(result_total - count, count);
    end
  endtask

  // malformed descriptor, token count 17
  task automatic push_malformed();
    if (desc_total >= DESC_MAX)
      fail("too many descriptors for the bench memory");
    desc_mem[desc_total] = {16'(tag_next), 13'd0, 1'b0, 1'b1, 5'd17, 8'h01, 8'h01, 8'h01, 4'd0};
    tag_next++;
    desc_total++;
  endtask

  // Hold the fill of a padded block before beat pause_beat, with a second descriptor for its slot
  // on offer. The pair reads the padding too, so the slot stays busy until the block's last beat.
  task automatic padded_slot_pause(input int pause_beat);
    int fill_base;
    logic [31:0] pairs_before;
    logic [31:0] pairs_after;
    string what;
    what = $sformatf("padded block held before beat %0d", pause_beat);
    fill_base = fill_total;
    push_request(EDGE_SLOT, 8'h01, 1'b0, 1'b1);
    push_request(EDGE_SLOT, 8'h02, 1'b1, 1'b1);

    // Send the first descriptor and fill up to the pause
    reg_read(ADDR_PAIRS, pairs_before);
    send_to(desc_total - 1, fill_base + pause_beat, query_total);
    wait_index(1, fill_base + pause_beat, 5000, what);

    // Offer the second descriptor while the fill is held
    desc_limit = desc_total;
    wait_cycles(100);
    reg_read(ADDR_PAIRS, pairs_after);
    if (desc_next == desc_total)
      fail($sformatf("%s: the second descriptor for slot %0d was taken at cycle %0d, before the last beat of the block",
                     what, EDGE_SLOT, desc_seen[desc_total - 1]));

    // Release the fill and check the acceptance against the last beat
    kv_limit = fill_total;
    wait_index(0, desc_total, 5000, what);
    if (desc_seen[desc_total - 1] <= kv_seen[fill_base + BLOCK_BEATS - 1])
      fail($sformatf("%s: the second descriptor for slot %0d was taken at cycle %0d, the last beat at cycle %0d",
                     what, EDGE_SLOT, desc_seen[desc_total - 1], kv_seen[fill_base + BLOCK_BEATS - 1]));
    wait_done(5000, what);
    $display("%s: %0d pair granted during the hold, second descriptor taken %0d cycles after the last beat",
             what, pairs_after - pairs_before, desc_seen[desc_total - 1] - kv_seen[fill_base + BLOCK_BEATS - 1]);
  endtask

  // Clear counters and errors, and read one register delay reg_clk edges after the COMMAND write.
  task automatic clear_read(input int delay, input logic [7:0] address);
    logic [31:0] data;
    logic [31:0] want;
    string what;
    what = $sformatf("read of %s %0d reg_clk edges after a clear", register_name(address), delay);

    // Make a descriptor, a pair, a result and an error to clear
    push_request(EDGE_SLOT, 8'h04, 1'b1, 1'b1);
    push_malformed();
    send_all();
    wait_done(5000, what);
    want = delay < 2 ? counted(address) : 32'h0;

    // Offer the write and, delay edges later, the read
    reg_edge();
    fork
      reg_write_here(ADDR_COMMAND, 32'h3, 4'hF, 1'b0);
      begin
        repeat (delay) reg_edge();
        reg_read_here(address, data, 1'b0);
      end
    join
    if (read_cycle != aw_edge + 2 * delay)
      fail($sformatf("%s: read taken at cycle %0d, the write at cycle %0d", what, read_cycle, aw_edge));
    if (delay >= 2 && b_edge >= read_cycle)
      fail($sformatf("%s: the write response was taken at cycle %0d, not before the read at cycle %0d",
                     what, b_edge, read_cycle));
    if (data !== want)
      fail($sformatf("%s: 0x%02h reads %h, expected %h", what, address, data, want));
    blocks_cleared = blocks_sent;
    pairs_cleared = pairs_sent;
    results_cleared = results_seen;
    $display("%s: %0d, as expected", what, data);
  endtask

  // Reset the core with a transfer on the descriptor, fill and query streams at its first edge, read
  // the counters, ERRORS and STATUS from the fourth cycle on, and write COMMAND at command_cycle.
  task automatic core_reset_edges(input int episode, input int command_cycle);
    logic [7:0] order [5];
    logic [31:0] pairs_before;
    logic [3:0] outputs;
    longint first_edge;
    int waited;
    logic [15:0] tag;
    string what;
    what = $sformatf("core reset %0d", episode);
    order[0] = ADDR_STATUS;
    order[1] = ADDR_BLOCKS;
    order[2] = ADDR_PAIRS;
    order[3] = ADDR_RESULTS;
    order[4] = ADDR_ERRORS;

    // Count a result and an error, and fill the slot again
    ready_mode = 0;
    push_malformed();
    push_request(EDGE_SLOT, 8'h20, 1'b0, 1'b1);
    send_all();
    wait_done(5000, {what, ", first request"});

    // Hold the egress so that four results take every credit, and leave slot 12 waiting for its fill
    ready_mode = 1;
    reg_read(ADDR_PAIRS, pairs_before);
    push_request(EDGE_SLOT, 8'h1F, 1'b1, 1'b0);
    push_descriptor(12, 8'h80, 8'h80, 8'h80, EDGE_TOKENS, 1'b0, tag);
    send_all();
    wait_pairs(pairs_before + 4, what);
    wait_cycles(64);
    reg_expect(ADDR_PAIRS, pairs_before + 4, 32'hFFFF_FFFF, {what, ", PAIRS with every credit taken"});
    reg_expect(ADDR_STATUS, 32'h0000_1200, 32'h0017_FFFF, {what, ", STATUS with every credit taken"});

    // Queue a descriptor for slot 3, the fill for slot 12 and a query in set 1
    push_descriptor(3, 8'h40, 8'h40, 8'h40, EDGE_TOKENS, 1'b1, tag);
    append_block(edge_block);
    push_query(6, 1'b1);

    // Offer the three streams ahead of a reg_clk edge, and wait for the edge at which all three transfer
    reg_edge();
    desc_limit = desc_total;
    kv_limit = fill_total;
    q_limit = query_total;
    waited = 0;
    while (!(desc_tvalid && desc_tready === 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited > 100)
        fail($sformatf("%s: the descriptor for slot 3 is not taken; %s", what, progress()));
    end
    if (!(kv_tvalid && kv_tready === 1'b1 && q_tvalid && q_tready === 1'b1 && reg_clk === 1'b0))
      fail($sformatf("%s: the descriptor transfer does not meet fill and query transfers on a reg_clk edge; %s",
                     what, progress()));

    // Assert the reset for that edge, which must leave every output as it was
    outputs = {kv_tready, q_tready, desc_tready, out_tvalid};
    first_edge = cycle;
    rst_n = 1'b0;
    #0.01;
    if ({kv_tready, q_tready, desc_tready, out_tvalid} !== outputs)
      fail($sformatf("%s: kv_tready, q_tready, desc_tready, out_tvalid went from %b to %b with rst_n",
                     what, outputs, {kv_tready, q_tready, desc_tready, out_tvalid}));
    @(negedge clk);
    mute = 1'b1;
    if (desc_next != desc_total || desc_seen[desc_next - 1] != first_edge)
      fail($sformatf("%s: no descriptor transfer at the first edge of the reset", what));
    if (kv_seen[kv_next - 1] != first_edge)
      fail($sformatf("%s: no fill transfer at the first edge of the reset", what));
    if (q_seen[q_next - 1] != first_edge)
      fail($sformatf("%s: no query transfer at the first edge of the reset", what));
    $display("%s: descriptor, fill beat %0d and query beat %0d taken at the first edge of the reset, cycle %0d",
             what, kv_next - 1 - (fill_total - BLOCK_BEATS), q_next - 1 - (query_total - QUERY_BEATS), first_edge);

    // Queue a malformed descriptor for the release, so that a command carried over would clear it
    push_malformed();

    fork
      begin
        // Read each register from the fourth cycle of the reset, starting with a different one each time
        wait_for_cycle(first_edge + 2);
        for (int i = 0; i < 5; i++) begin
          logic [7:0] address;
          logic [31:0] data;
          logic [31:0] want;
          address = order[(episode + i) % 5];
          want = address == ADDR_STATUS ? STATUS_AFTER_RESET : 32'h0;
          reg_read_here(address, data, 1'b0);
          if (i == 0 && read_cycle != first_edge + 4)
            fail($sformatf("%s: first read taken %0d cycles after the first edge, not 4", what, read_cycle - first_edge));
          if (data !== want)
            fail($sformatf("%s: %s reads %h %0d cycles after the first edge of the reset, expected %h",
                           what, register_name(address), data, read_cycle - first_edge, want));
        end

        // Write the clear for command_cycle
        wait_for_cycle(first_edge + command_cycle - 2);
        reg_write_here(ADDR_COMMAND, 32'h3, 4'hF, 1'b0);
        if (aw_edge != first_edge + command_cycle)
          fail($sformatf("%s: COMMAND taken %0d cycles after the first edge, not %0d",
                         what, aw_edge - first_edge, command_cycle));
      end
      begin
        wait_for_cycle(first_edge + EDGE_RESET_CYCLES);
        core_release_now();
        desc_limit = desc_total;
      end
    join
    $display("%s: registers read as after reset from cycle 4, COMMAND taken at cycle %0d, release at cycle %0d",
             what, command_cycle, EDGE_RESET_CYCLES);

    // Check that the command did not act after the release
    wait_index(0, desc_total, 1000, what);
    wait_cycles(4);
    expect_counters(1, 0, 0, {what, ", after the release"});
    reg_expect(ADDR_ERRORS, DESC_COUNT, 32'hFFFF_FFFF, {what, ", ERRORS after the release"});

    // Clear once the core runs
    command(32'h3, 4'hF);
    expect_counters(0, 0, 0, {what, ", after a clear past the release"});
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFF_FFFF, {what, ", ERRORS after a clear past the release"});

    // Hold the egress again, so that four pairs take the credits the reset freed
    push_request(EDGE_SLOT, 8'h1F, 1'b0, 1'b1);
    send_all();
    wait_index(1, fill_total, 5000, what);
    wait_pairs(4, what);
    wait_cycles(64);
    reg_expect(ADDR_PAIRS, 4, 32'hFFFF_FFFF, {what, ", PAIRS with the egress held after the reset"});
    reg_expect(ADDR_STATUS, 32'h0000_0000, 32'h0017_0000, {what, ", STATUS with the egress held after the reset"});
    ready_mode = 0;
    wait_done(5000, what);
    expect_counters(1, 5, 5, {what, ", after the request"});
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFF_FFFF, {what, ", ERRORS after the request"});
    reg_expect(ADDR_STATUS, STATUS_AFTER_RESET, 32'hFFFF_FFFF, {what, ", STATUS after the request"});
  endtask

  task automatic run_interface_edges();
    int command_cycles [3];
    logic [7:0] addresses [4];
    command_cycles[0] = 34;
    command_cycles[1] = EDGE_RESET_CYCLES - 2;
    command_cycles[2] = EDGE_RESET_CYCLES;
    addresses[0] = ADDR_BLOCKS;
    addresses[1] = ADDR_PAIRS;
    addresses[2] = ADDR_RESULTS;
    addresses[3] = ADDR_ERRORS;
    set_query(0);

    // slot of a padded block
    padded_slot_pause(BLOCK_BEATS / 2 + 2 * EDGE_TOKENS);
    padded_slot_pause(BLOCK_BEATS - 1);

    // reads around a clear
    for (int delay = 0; delay < 3; delay++)
      for (int i = 0; i < 4; i++)
        clear_read(delay, addresses[i]);

    // core resets
    for (int episode = 0; episode < 5; episode++)
      core_reset_edges(episode, command_cycles[episode % 3]);
  endtask

  // running max of a branch across two close pairs
  // Case stalemax fills slots 12 and 13 under branch 6, then holds two variants of one sequence on branch 3:
  // a one-block request on slot 12 in query set 0, then D1 (slot 14, first block, filled) and D2 (slot 13,
  // last block, resident) in query set 1. In variant 0 the max of D2's token 0 lies between the earlier
  // request's max and D1's max, in variant 1 between D1's max and the earlier request's higher max.
  localparam int STALE_HOLD_STEP = 6;
  localparam int STALE_DELAY_STEP = 2;

  task automatic run_stale_max();
    int desc_base;
    int fill_base;
    int query_base;
    int result_base;
    int requests;
    load_case("stalemax");
    if (case_descs != 8 || case_beats != 4 * BLOCK_BEATS || case_queries != 5 * QUERY_BEATS || case_results != 5)
      fail("case stalemax must hold a filling request and two variants of three descriptors");
    desc_base = desc_total - case_descs;
    fill_base = fill_total - case_beats;
    query_base = query_total - case_queries;
    result_base = case_result_base;

    // Fill slots 12 and 13
    expect_results(result_base, 1);
    send_to(desc_base + 2, fill_base + 2 * BLOCK_BEATS, query_base + QUERY_BEATS);
    wait_done(10000, "stale_max, slots 12 and 13");

    // The first two repetitions send the variants in place, and later ones send copies.
    count_wrong = 1'b1;
    requests = 0;
    for (int hold = 0; hold <= 60; hold += STALE_HOLD_STEP)
      for (int delay = 32; delay <= 68; delay += STALE_DELAY_STEP) begin
        int repetition;
        int variant;
        int first_desc;
        int first_fill;
        int first_query;
        int first_result;
        int results_before;
        string what;
        repetition = requests / 2;
        variant = repetition % 2;
        what = $sformatf("variant %0d, V held %0d cycles, D2 offered %0d cycles after D1", variant, hold, delay);
        first_desc = desc_base + 2 + 3 * variant;
        first_fill = fill_base + (2 + variant) * BLOCK_BEATS;
        first_query = query_base + (1 + 2 * variant) * QUERY_BEATS;
        first_result = result_base + 1 + 2 * variant;
        if (repetition >= 2) begin
          int template_desc;
          template_desc = first_desc;
          first_desc = desc_total;
          for (int i = 0; i < 3; i++)
            append_desc(template_desc + i, -1);
          append_block(first_fill);
          first_fill = fill_total - BLOCK_BEATS;
          append_query(first_query);
          append_query(first_query + QUERY_BEATS);
          first_query = query_total - 2 * QUERY_BEATS;
          append_result(first_result);
          append_result(first_result + 1);
          first_result = result_total - 2;
        end
        result_label[first_result] = {what, ", one-block request"};
        result_label[first_result + 1] = {what, ", two-block request"};
        expect_results(first_result, 2);
        results_before = results_seen;

        // Run the one-block request to its result, then load the next query
        send_to(first_desc + 1, first_fill, first_query + QUERY_BEATS);
        wait_results(results_before + 1, 5000, what);
        q_limit = first_query + 2 * QUERY_BEATS;
        wait_index(2, q_limit, 5000, what);
        wait_cycles(16);

        // Send D1 and its K half at full rate, then D2 and the V half at their offsets
        desc_limit = first_desc + 2;
        kv_limit = first_fill + BLOCK_BEATS / 2;
        wait_index(0, first_desc + 2, 5000, what);
        fork
          begin
            wait_for_cycle(desc_seen[first_desc + 1] + delay);
            desc_limit = first_desc + 3;
          end
          begin
            wait_index(1, first_fill + BLOCK_BEATS / 2, 5000, what);
            wait_cycles(hold);
            kv_limit = first_fill + BLOCK_BEATS;
          end
        join
        wait_done(5000, what);
        requests += 2;
      end
    count_wrong = 1'b0;

    $display("stale_max: %0d requests, %0d wrong", requests, wrong_results);
    if (wrong_results > 0)
      fail($sformatf("%0d of %0d requests wrong, the first with %s: %s",
                     wrong_results, requests, result_label[wrong_first], wrong_message));
  endtask

  // P x V behind resident pairs while a slow fill writes V
  // Case slowfill fills every slot, then holds four one-block requests in query set 0: slot 15 on branch 4,
  // filled with a NaN of V in one dim of every slice, and slots 0, 1 and 2 on branches 0, 1 and 2, resident.
  localparam int SLOW_FILL_STRIDE = 4;

  task automatic run_pv_clock_stop();
    int desc_base;
    int fill_base;
    int query_base;
    int result_base;
    int requests;
    load_case("slowfill");
    if (case_descs != 20 || case_beats != 17 * BLOCK_BEATS || case_queries != 20 * QUERY_BEATS || case_results != 20)
      fail("case slowfill must hold 16 filling requests and four one-block requests");
    desc_base = desc_total - case_descs;
    fill_base = fill_total - case_beats;
    query_base = query_total - case_queries;
    result_base = case_result_base;

    // Fill every slot
    expect_results(result_base, 16);
    send_to(desc_base + 16, fill_base + 16 * BLOCK_BEATS, query_base + 16 * QUERY_BEATS);
    wait_done(20000, "pv_clock_stop, every slot");

    // The first repetition sends the four requests in place, and later ones send copies.
    count_wrong = 1'b1;
    requests = 0;
    for (int parity = 1; parity >= 0; parity--)
      for (int offset = 28; offset <= 84; offset += 2) begin
        int first_desc;
        int first_fill;
        int first_query;
        int first_result;
        longint start;
        string start_kind;
        string what;
        start_kind = "an even";
        if (parity == 1)
          start_kind = "an odd";
        what = $sformatf("slow fill started %s number of cycles after the release, resident blocks %0d cycles after it",
                         start_kind, offset);
        first_desc = desc_base + 16;
        first_fill = fill_base + 16 * BLOCK_BEATS;
        first_query = query_base + 16 * QUERY_BEATS;
        first_result = result_base + 16;
        if (requests > 0) begin
          first_desc = desc_total;
          first_query = query_total;
          first_result = result_total;
          for (int i = 0; i < 4; i++) begin
            append_desc(desc_base + 16 + i, -1);
            append_query(query_base + (16 + i) * QUERY_BEATS);
            append_result(result_base + 16 + i);
          end
          append_block(first_fill);
          first_fill = fill_total - BLOCK_BEATS;
        end
        for (int i = 0; i < 4; i++)
          result_label[first_result + i] = $sformatf("%s, branch %0d", what, i == 0 ? 4 : i - 1);
        expect_results(first_result, 4);

        // Load the four queries
        q_limit = first_query + 4 * QUERY_BEATS;
        wait_index(2, q_limit, 5000, what);
        wait_cycles(16);

        // Offer the slow block's descriptor and fill at a start of the chosen parity, then the resident blocks
        if ((cycle - release_cycle) % 2 != parity)
          @(negedge clk);
        start = cycle;
        kv_stride = SLOW_FILL_STRIDE;
        kv_stride_start = start;
        desc_limit = first_desc + 1;
        kv_limit = first_fill + BLOCK_BEATS;
        wait_for_cycle(start + offset);
        desc_limit = first_desc + 4;
        wait_done(5000, what);
        kv_stride = 1;
        requests += 4;
        $display("%s: slow block taken %0d cycles after the release, its last beat %0d cycles after the start",
                 what, desc_seen[first_desc] - release_cycle, kv_seen[first_fill + BLOCK_BEATS - 1] - start);
      end
    count_wrong = 1'b0;

    $display("pv_clock_stop: %0d requests, %0d wrong", requests, wrong_results);
    if (wrong_results > 0)
      fail($sformatf("%0d of %0d requests wrong, %0d of them with dims 0-7 and 8-15 of a slice exchanged or a NaN of V moved between them, the first with %s: %s",
                     wrong_results, requests, wrong_exchanged, result_label[wrong_first], wrong_message));
  endtask

  // register reset across a write that had no handshake
  // The port raises its readys for a SCRATCH write, and the reset comes before the next edge, at which the
  // master drops its valids and puts a COMMAND write on the lines. No write is transferred, so the reset
  // must leave BLOCKS and ERRORS as they were.
  task automatic run_reg_reset_write();
    logic [31:0] commands [3];
    int wrong;
    string first_message;
    commands[0] = 32'h3;
    commands[1] = 32'h1;
    commands[2] = 32'h2;
    wrong = 0;
    first_message = "";

    for (int repetition = 0; repetition < 3; repetition++) begin
      logic [31:0] blocks_before;
      logic [31:0] errors_before;
      logic [31:0] blocks_after;
      logic [31:0] errors_after;
      logic [31:0] scratch;
      string what;
      string message;
      what = $sformatf("register reset %0d, COMMAND 0x%0h on the lines", repetition, commands[repetition]);

      // Count descriptors and set DESC_COUNT
      push_malformed();
      push_malformed();
      send_all();
      wait_index(0, desc_total, 1000, what);
      wait_cycles(8);
      reg_read(ADDR_BLOCKS, blocks_before);
      reg_read(ADDR_ERRORS, errors_before);
      if (blocks_before == 32'h0 || errors_before !== DESC_COUNT)
        fail($sformatf("%s: BLOCKS %0d and ERRORS %h before the reset, expected a count and %h",
                       what, blocks_before, errors_before, DESC_COUNT));
      reg_write(ADDR_SCRATCH, 32'hC0DE_0000 | 32'(repetition), 4'hF);

      // Offer a SCRATCH write for the next reg_clk edge, and see the readys rise after it
      reg_edge();
      axil_awvalid = 1'b1;
      axil_awaddr = ADDR_SCRATCH;
      axil_wvalid = 1'b1;
      axil_wdata = 32'h1234_5678;
      axil_wstrb = 4'hF;
      axil_bready = 1'b0;
      reg_edge();
      if (axil_awready !== 1'b1 || axil_wready !== 1'b1)
        fail($sformatf("%s: awready %b and wready %b after the edge that saw the write, so the reset would not cut it",
                       what, axil_awready, axil_wready));

      // Assert the register reset for the next edge, with the valids low and a COMMAND write on the lines
      reg_rst_n = 1'b0;
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_awaddr = ADDR_COMMAND;
      axil_wdata = commands[repetition];
      axil_wstrb = 4'hF;
      repeat (6) reg_edge();
      reg_rst_n = 1'b1;

      // Read from the first cycle after the reset
      reg_read_here(ADDR_BLOCKS, blocks_after, 1'b0);
      reg_read(ADDR_ERRORS, errors_after);
      reg_read(ADDR_SCRATCH, scratch);
      message = "";
      if (blocks_after !== blocks_before || errors_after !== errors_before)
        message = $sformatf("%s: BLOCKS reads %0d and ERRORS %h, expected %0d and %h, with no write transferred",
                            what, blocks_after, errors_after, blocks_before, errors_before);
      else if (scratch !== 32'h0)
        message = $sformatf("%s: SCRATCH reads %h after the register reset", what, scratch);
      if (message != "") begin
        $display("%s", message);
        if (wrong == 0)
          first_message = message;
        wrong++;
      end else begin
        $display("%s: BLOCKS %0d and ERRORS %h kept, SCRATCH cleared", what, blocks_after, errors_after);
      end
    end

    if (wrong > 0)
      fail($sformatf("%0d of 3 register resets changed a register, the first: %s", wrong, first_message));
  endtask

  // run selection
  initial begin
    if ($value$plusargs("test=%s", test_name))
      $display("test %s", test_name);
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    hold_state = hold_state ^ (seed * 32'h0101_0101);
    ready_state = ready_state ^ (seed * 32'h0101_0101);

    power_up();
    case (test_name)
      "workload": run_workload();
      "latency_query_last": run_latency(0);
      "latency_desc_last": run_latency(1);
      "latency_fill_last": run_latency(2);
      "trie": begin
        run_case("trie");
        v_pause_three_pairs();
        v_pause_four_pairs();
        v_pause_rescale();
      end
      "partial": begin
        run_case("partial");
        run_more("arith");
        run_more("blockmax");
        run_more("blocksum");
      end
      "backtoback": run_backtoback();
      "malformed": run_malformed();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "backpressure": run_backpressure();
      "infinite_scores": run_infinite_scores();
      "interface_edges": run_interface_edges();
      "stale_max": run_stale_max();
      "pv_clock_stop": run_pv_clock_stop();
      "reg_reset_write": run_reg_reset_write();
      default: fail("unknown test");
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
