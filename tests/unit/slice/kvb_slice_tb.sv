// Slice smoke test

`timescale 1ns / 1ps

module kvb_slice_tb;

  import kvb_slice_ref_pkg::*;

  // Clock and ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   slice_id;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         ld_in_valid = 1'b0;
  logic         ld_in_half = 1'b0;
  logic         ld_in_kind = 1'b0;
  logic [3:0]   ld_in_slot = '0;
  logic [3:0]   ld_in_token = '0;
  logic [255:0] ld_in_data = '0;
  logic         ld_out_valid;
  logic         ld_out_half;
  logic         ld_out_kind;
  logic [3:0]   ld_out_slot;
  logic [3:0]   ld_out_token;
  logic [255:0] ld_out_data;
  logic         rs_in_valid = 1'b0;
  logic [255:0] rs_in_data = '0;
  logic         rs_out_valid;
  logic [255:0] rs_out_data;
  logic         rs_send = 1'b0;
  logic         rs_ready;
  logic         qb_valid = 1'b0;
  logic [2:0]   qb_beat = '0;
  logic [2:0]   qb_branch = '0;
  logic         qb_set = 1'b0;
  logic [255:0] qb_data = '0;
  logic         sc_valid = 1'b0;
  logic [3:0]   sc_slot = '0;
  logic [2:0]   sc_branch = '0;
  logic         sc_set = 1'b0;
  logic         sc_dual = 1'b0;
  logic         ps_valid;
  logic [31:0]  ps_data;
  logic         pv_valid = 1'b0;
  logic [3:0]   pv_token = '0;
  logic         pv_skip = 1'b0;
  logic [15:0]  pv_prob = '0;
  logic [15:0]  pv_scale = '0;
  logic [3:0]   pv_slot = '0;
  logic [2:0]   pv_branch = '0;
  logic         pv_first = 1'b0;
  logic         pv_last = 1'b0;

  always #5 clk = !clk;

  kvb_slice dut (.*);

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stored data of this slice
  logic [7:0]  k_store [16][16][16];
  logic [7:0]  v_store [16][16][16];
  logic [15:0] q_store [2][8][16];
  logic [31:0] acc_state [8][16];

  function automatic logic [7:0] random_e4m3();
    logic [7:0] value;
    value = 8'($urandom);
    if (value[6:0] == 7'h7F) begin
      value[0] = 1'b0;
    end
    return value;
  endfunction

  function automatic logic [15:0] random_bf16(input int low, input int high);
    logic [15:0] value;
    value[15] = 1'($urandom);
    value[14:7] = 8'(low + int'($urandom % (high - low + 1)));
    value[6:0] = 7'($urandom);
    return value;
  endfunction

  // Wait for the falling edge, where the testbench drives and samples
  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Send one fill word of this slice, with the other half of the beat in the cycle before
  task automatic send_fill(input logic kind, input int slot, input int token);
    logic [127:0] word;
    int position;
    position = int'(slice_id) % 4;
    for (int i = 0; i < 16; i++) begin
      word[8*i +: 8] = kind ? v_store[slot][token][i] : k_store[slot][token][i];
    end
    ld_in_valid = 1'b1;
    ld_in_half = !position[1];
    ld_in_kind = kind;
    ld_in_slot = 4'(slot);
    ld_in_token = 4'(token);
    ld_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    step();
    ld_in_half = position[1];
    ld_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    ld_in_data[128*position[0] +: 128] = word;
    step();
    ld_in_valid = 1'b0;
  endtask

  task automatic fill_block(input logic kind, input int slot);
    for (int t = 0; t < 16; t++) begin
      for (int i = 0; i < 16; i++) begin
        if (kind) begin
          v_store[slot][t][i] = random_e4m3();
        end else begin
          k_store[slot][t][i] = random_e4m3();
        end
      end
      send_fill(kind, slot, t);
    end
  endtask

  task automatic load_query(input int set, input int branch);
    for (int beat = 0; beat < 8; beat++) begin
      qb_valid = 1'b1;
      qb_beat = 3'(beat);
      qb_branch = 3'(branch);
      qb_set = 1'(set);
      qb_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (beat == int'(slice_id)) begin
        for (int i = 0; i < 16; i++) begin
          q_store[set][branch][i] = random_bf16(120, 134);
          qb_data[16*i +: 16] = q_store[set][branch][i];
        end
      end
      step();
    end
    qb_valid = 1'b0;
  endtask

  // Partial score of one token, in the order of the tree
  function automatic logic [31:0] partial(input int set, input int branch, input int slot, input int token);
    logic [15:0][31:0] level;
    for (int i = 0; i < 16; i++) begin
      level[i] = mul_bf16_e4m3(q_store[set][branch][i], k_store[slot][token][i]);
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = fp32_add(level[2*i], level[2*i+1]);
      end
    end
    return level[0];
  endfunction

  // Expected partials and results
  logic [31:0]  ps_expected [$];
  logic [255:0] result_expected [$];
  int           score_latency [$];
  int           result_latency [$];
  int           send_latency [$];
  int           score_start [$];
  int           ps_count = 0;

  task automatic score(input int set, input int branch, input int slot, input logic dual);
    for (int t = 0; t < 16; t++) begin
      ps_expected.push_back(partial(set, branch, slot, t));
    end
    sc_valid = 1'b1;
    sc_slot = 4'(slot);
    sc_branch = 3'(branch);
    sc_set = 1'(set);
    sc_dual = dual;
    score_start.push_back(cycle);
    step();
    sc_valid = 1'b0;
    sc_dual = 1'b0;
  endtask

  always @(negedge clk) begin
    if (ps_valid) begin
      if (ps_count % 16 == 0) begin
        score_latency.push_back(cycle - score_start.pop_front());
      end
      ps_count++;
      if (ps_expected.size() == 0) begin
        $error("unexpected partial %h", ps_data);
        errors++;
      end else begin
        logic [31:0] expected;
        expected = ps_expected.pop_front();
        if (ps_data !== expected) begin
          $error("partial %h, expected %h", ps_data, expected);
          errors++;
        end
      end
    end
  end

  // One pair of 16 strobes, with the given gap between strobes
  int last_token_cycle;

  task automatic pair(input int branch, input int slot, input int count, input logic first, input logic last,
                      input int gap);
    logic [15:0]       prob [16];
    logic [15:0]       rescale;
    logic [15:0]       recip;
    logic [31:0]       block [16];
    logic [255:0]      result;
    rescale = random_bf16(120, 126);
    rescale[15] = 1'b0;
    recip = random_bf16(118, 126);
    recip[15] = 1'b0;
    for (int i = 0; i < 16; i++) begin
      block[i] = 32'h8000_0000;
    end
    for (int t = 0; t < 16; t++) begin
      prob[t] = random_bf16(118, 127);
      prob[t][15] = 1'b0;
      if (t < count) begin
        for (int i = 0; i < 16; i++) begin
          block[i] = fp32_add(block[i], mul_bf16_e4m3(prob[t], v_store[slot][t][i]));
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (first) begin
        acc_state[branch][i] = block[i];
      end else begin
        acc_state[branch][i] = fp32_add(fp32_mul(acc_state[branch][i], rescale), block[i]);
      end
      result[16*i +: 16] = fp32_to_bf16(fp32_mul(acc_state[branch][i], recip));
    end
    if (last) begin
      result_expected.push_back(result);
    end
    for (int t = 0; t < 16; t++) begin
      pv_valid = 1'b1;
      pv_token = 4'(t);
      pv_skip = t >= count;
      pv_prob = (t >= count) ? 16'(0) : prob[t];
      pv_scale = (t == 0) ? rescale : (t == 15) ? recip : 16'($urandom);
      pv_slot = 4'(slot);
      pv_branch = 3'(branch);
      pv_first = first;
      pv_last = last;
      if (t == 15 && last) begin
        last_token_cycle = cycle;
      end
      step();
      pv_valid = 1'b0;
      pv_prob = 16'($urandom);
      step(gap - 1);
    end
  endtask

  // Result chain: send each result, and pass the west traffic through
  int results_seen = 0;
  int sending = 0;
  int send_cycle;
  logic rs_ready_previous = 1'b0;

  always @(negedge clk) begin
    if (rs_ready && !rs_ready_previous) begin
      result_latency.push_back(cycle - last_token_cycle);
    end
    rs_ready_previous = rs_ready;
  end

  task automatic send_result();
    rs_send = 1'b1;
    send_cycle = cycle;
    sending = 1;
    step();
    rs_send = 1'b0;
    step(3);
  endtask

  logic [255:0] west_expected [$];

  always @(negedge clk) begin
    if (rs_out_valid) begin
      logic [255:0] expected;
      if (sending == 1) begin
        send_latency.push_back(cycle - send_cycle);
        sending = 0;
        if (result_expected.size() == 0) begin
          $error("unexpected result");
          errors++;
        end else begin
          expected = result_expected.pop_front();
          results_seen++;
          if (rs_out_data !== expected) begin
            $error("result %h, expected %h", rs_out_data, expected);
            errors++;
          end
        end
      end else if (west_expected.size() > 0) begin
        expected = west_expected.pop_front();
        if (rs_out_data !== expected) begin
          $error("chain data %h, expected %h", rs_out_data, expected);
          errors++;
        end
      end else begin
        $error("unexpected chain beat");
        errors++;
      end
    end
  end

  task automatic west_beat();
    rs_in_valid = 1'b1;
    rs_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    west_expected.push_back(rs_in_data);
    step();
    rs_in_valid = 1'b0;
  endtask

  // Load chain pass-through
  int load_errors = 0;
  logic [266:0] load_previous;

  always @(posedge clk) begin
    load_previous <= {ld_in_valid, ld_in_half, ld_in_kind, ld_in_slot, ld_in_token, ld_in_data};
  end

  always @(negedge clk) begin
    if (rst_n && ld_out_valid !== load_previous[266]) begin
      $error("load chain valid differs: %b %b", ld_out_valid, load_previous[266]);
      errors++;
    end
    if (load_previous[266] === 1'b1 &&
        {ld_out_half, ld_out_kind, ld_out_slot, ld_out_token, ld_out_data} !== load_previous[265:0]) begin
      $error("load chain out differs from the input of the cycle before: %h %h", {ld_out_half, ld_out_kind, ld_out_slot, ld_out_token, ld_out_data[15:0]}, {load_previous[265:256], load_previous[15:0]});
      errors++;
    end
  end

  // Concurrent traffic, started from the main sequence
  event fill_start;
  event pairs_start;
  logic fill_done = 1'b0;
  logic pairs_done = 1'b0;

  initial begin
    @(fill_start);
    for (int t = 0; t < 16; t++) begin
      send_fill(1'b0, 4, t);
    end
    fill_done = 1'b1;
  end

  initial begin
    @(pairs_start);
    pair(4, 0, 16, 1'b1, 1'b0, 2);
    step(1);
    pair(4, 1, 16, 1'b0, 1'b0, 2);
    step(1);
    pair(4, 2, 16, 1'b0, 1'b1, 2);
    pairs_done = 1'b1;
  end

  // Run
  int id;
  string broken;

  initial begin
    if (!$value$plusargs("slice_id=%d", id)) begin
      id = 6;
    end
    slice_id = 3'(id);
    $display("slice test: slice_id %0d", id);

    step(6);
    if (ps_valid !== 1'b0 || rs_ready !== 1'b0 || rs_out_valid !== 1'b0 || ld_out_valid !== 1'b0) begin
      $error("control outputs unknown or high in reset");
      errors++;
    end
    rst_n = 1'b1;
    step(4);

    // Break a rule on purpose, so the slice's own assertions must fail the run
    if ($value$plusargs("break=%s", broken)) begin
      fill_block(1'b0, 0);
      load_query(0, 0);
      step(4);
      if (broken == "spacing") begin
        $display("break: two score commands 20 cycles apart");
        score(0, 0, 0, 1'b0);
        step(19);
        score(0, 0, 0, 1'b0);
      end else if (broken == "unfilled") begin
        $display("break: score a slot that was never filled");
        score(0, 0, 9, 1'b0);
      end else begin
        $display("break: dual issue right after a K fill word");
        send_fill(1'b0, 1, 0);
        score(0, 0, 0, 1'b1);
      end
      step(60);
      $display("break: no assertion failed");
      $finish;
    end

    $display("fill: K and V of slots 0 to 3");
    for (int slot = 0; slot < 4; slot++) begin
      fill_block(1'b0, slot);
      fill_block(1'b1, slot);
    end
    step(6);

    $display("query: four entries");
    load_query(0, 0);
    load_query(0, 1);
    load_query(1, 2);
    load_query(1, 3);
    step(6);

    $display("score: normal issue on both phases, dual issue");
    score(0, 0, 0, 1'b0);
    step(32);
    score(0, 1, 1, 1'b0);
    step(33);
    score(1, 2, 2, 1'b1);
    step(40);
    score(1, 3, 3, 1'b1);
    step(41);
    score(0, 0, 3, 1'b0);
    step(40);

    $display("score while slot 4 fills");
    for (int t = 0; t < 16; t++) begin
      for (int i = 0; i < 16; i++) begin
        k_store[4][t][i] = random_e4m3();
      end
    end
    -> fill_start;
    score(0, 1, 2, 1'b0);
    step(32);
    score(1, 2, 0, 1'b0);
    step(32);
    wait (fill_done);
    step(40);
    score(1, 3, 4, 1'b0);
    step(40);

    $display("pairs: first, rescaled back to back, last");
    pair(0, 0, 16, 1'b1, 1'b0, 2);
    step(1);
    pair(0, 1, 16, 1'b0, 1'b0, 2);
    step(1);
    pair(0, 2, 16, 1'b0, 1'b1, 2);
    step(30);
    wait (rs_ready);
    step(1);
    send_result();

    $display("pairs: one block with padding, then two branches interleaved with gaps");
    pair(1, 3, 5, 1'b1, 1'b1, 2);
    step(1);
    pair(2, 1, 16, 1'b1, 1'b0, 3);
    pair(3, 2, 12, 1'b1, 1'b0, 2);
    step(4);
    pair(2, 3, 16, 1'b0, 1'b0, 2);
    step(1);
    pair(3, 0, 9, 1'b0, 1'b1, 2);
    step(1);
    pair(2, 2, 16, 1'b0, 1'b1, 2);
    step(30);

    $display("results: send, with west traffic between");
    west_beat();
    step(2);
    while (rs_ready) begin
      send_result();
      west_beat();
      step(1);
    end

    $display("pairs and scores together");
    -> pairs_start;
    score(0, 0, 1, 1'b0);
    step(33);
    score(0, 1, 2, 1'b0);
    step(32);
    score(1, 2, 3, 1'b0);
    step(31);
    wait (pairs_done);
    step(30);
    while (rs_ready) begin
      send_result();
    end
    step(20);

    if (ps_expected.size() != 0) begin
      $error("%0d partials missing", ps_expected.size());
      errors++;
    end
    if (result_expected.size() != 0) begin
      $error("%0d results missing", result_expected.size());
      errors++;
    end
    $write("latency: sc_valid to first ps_valid (normal, normal, dual, dual, then normal):");
    foreach (score_latency[i]) begin
      $write(" %0d", score_latency[i]);
    end
    $write("\nlatency: pv token 15 to rs_ready, from an empty queue:");
    foreach (result_latency[i]) begin
      $write(" %0d", result_latency[i]);
    end
    $write("\nlatency: rs_send to rs_out_valid:");
    foreach (send_latency[i]) begin
      $write(" %0d", send_latency[i]);
    end
    $write("\n");
    $display("results checked: %0d, errors: %0d", results_seen, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "slice test failed");
    end
    $finish;
  end

endmodule
