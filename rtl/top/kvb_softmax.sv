// Online softmax and pair sequencer

module kvb_softmax (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             scan_en,

  input  logic             grant_valid,
  input  logic [3:0]       grant_slot,
  input  logic [2:0]       grant_branch,
  input  logic             grant_set,
  input  logic             grant_first,
  input  logic             grant_last,
  input  logic [4:0]       grant_count,

  input  logic             west_valid,
  input  logic [31:0]      west_sum,
  input  logic             east_valid,
  input  logic [31:0]      east_sum,

  input  logic [15:0][4:0] v_count,

  output logic             pv_valid,
  output logic [3:0]       pv_token,
  output logic             pv_skip,
  output logic [15:0]      pv_prob,
  output logic [15:0]      pv_scale,
  output logic [3:0]       pv_slot,
  output logic [2:0]       pv_branch,
  output logic             pv_first,
  output logic             pv_last,

  output logic             last_strobe,
  output logic             last_first,

  output logic             ready,
  output logic             pair_done_valid,
  output logic [3:0]       pair_done_slot,
  output logic             query_release_valid,
  output logic [3:0]       query_release_entry
);

  localparam logic [15:0] BF16_ONE = 16'h3F80;

  // ---------------------------------------------------------------- pair records

  // Up to four pairs are in flight, so a two-bit pair number indexes them.
  // Pairs n and n+2 share one score buffer and one probability buffer.
  logic [3:0][3:0] record_slot;
  logic [3:0][2:0] record_branch;
  logic [3:0]      record_set;
  logic [3:0]      record_first;
  logic [3:0]      record_last;
  logic [3:0][4:0] record_count;
  logic [1:0]      grant_id;
  logic [1:0]      score_id;
  logic [1:0]      prob_id;
  logic [1:0]      pv_id;

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      record_slot[grant_id] <= grant_slot;
      record_branch[grant_id] <= grant_branch;
      record_set[grant_id] <= grant_set;
      record_first[grant_id] <= grant_first;
      record_last[grant_id] <= grant_last;
      record_count[grant_id] <= grant_count;
    end
  end

  // ---------------------------------------------------------------- clock gate

  logic       data_clk;
  logic       data_enable;
  logic [2:0] live;
  logic [8:0] tail_valid;

  assign data_enable = ~run | live != 3'd0 | tail_valid != 9'd0;

  kvb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // ---------------------------------------------------------------- centre sum and scale

  logic [31:0] score;
  logic [31:0] scaled;
  logic [31:0] x_value;
  logic [3:0]  score_valid;

  kvb_fp32_add #(.STAGES(2)) u_centre_add (
    .clk (data_clk),
    .a   (west_sum),
    .b   (east_sum),
    .sum (score)
  );

  kvb_score_scale u_scale (
    .clk         (data_clk),
    .score       (score),
    .scaled      (scaled),
    .scaled_copy (x_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 4'd0;
    end else begin
      score_valid <= {score_valid[2:0], west_valid & east_valid};
    end
  end

  // ---------------------------------------------------------------- score phase

  logic [3:0]  score_token;
  logic        x_valid;
  logic        x_pad;
  logic        score_end;
  logic [2:0]  score_branch;
  logic [31:0] block_max;
  logic [31:0] block_max_next;
  logic [31:0] m_new;
  logic [1:0]  score_full;

  // Keep the current pair's fields and its branch's m in registers, to keep
  // the record and state lookups off the path from the last score to m_new
  logic [4:0]  score_count;
  logic        score_first;
  logic [31:0] m_old;

  always_ff @(posedge clk) begin
    score_count <= record_count[score_id];
    score_first <= record_first[score_id];
  end

  logic [7:0][31:0] m_state;

  always_ff @(posedge data_clk) begin
    m_old <= m_state[record_branch[score_id]];
  end

  assign x_valid = score_valid[3];
  assign score_branch = record_branch[score_id];
  assign x_pad = {1'b0, score_token} >= score_count;
  assign score_end = x_valid && score_token == 4'd15;

  // Compare the new score with the block max and the old m at once, and
  // keep whether the block max is above the old m in a register. A padding
  // score counts as minus infinity, which is never greater, and token 0 is
  // never padding.
  logic x_above_block;
  logic x_above_old;
  logic block_above_old;
  logic take_x;
  logic above_old;

  kvb_fp32_greater u_x_block (
    .a       (x_value),
    .b       (block_max),
    .greater (x_above_block)
  );

  kvb_fp32_greater u_x_old (
    .a       (x_value),
    .b       (m_old),
    .greater (x_above_old)
  );

  assign take_x = score_token == 4'd0 || (!x_pad && x_above_block);
  assign block_max_next = take_x ? x_value : block_max;
  assign above_old = take_x ? x_above_old : block_above_old;
  assign m_new = (score_first || above_old) ? block_max_next : m_old;

  always_ff @(posedge data_clk) begin
    if (x_valid) begin
      block_max <= block_max_next;
      block_above_old <= above_old;
    end
  end

  // Store the scores of pairs n and n+2 in one half of the buffer. Padding
  // scores are stored as they come, because their probabilities are forced
  // to zero on the way out.
  logic [1:0][15:0][31:0] score_buffer;

  for (genvar i = 0; i < 2; i++) begin : g_score_half
    for (genvar t = 0; t < 16; t++) begin : g_score_word
      logic        word_clk;
      logic [31:0] word;

      kvb_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (~run | (x_valid & score_id[0] == 1'(i) & score_token == 4'(t))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= scaled;
      end

      assign score_buffer[i][t] = word;
    end
  end

  // Keep m_old and m_new of the last two pairs, and m of each branch. The
  // branch state is written a cycle later from the pair buffer, to keep the
  // fan-out of m_new low.
  logic [1:0][31:0] m_old_buffer;
  logic [1:0][31:0] m_new_buffer;
  logic             state_write;
  logic [2:0]       state_branch;
  logic             state_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_write <= 1'b0;
    end else begin
      state_write <= score_end;
    end
  end

  always_ff @(posedge clk) begin
    state_branch <= score_branch;
    state_index <= score_id[0];
  end

  for (genvar b = 0; b < 8; b++) begin : g_m_state
    logic        state_clk;
    logic [31:0] state;

    kvb_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (~run | (state_write & state_branch == 3'(b))),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      state <= m_new_buffer[state_index];
    end

    assign m_state[b] = state;
  end

  for (genvar i = 0; i < 2; i++) begin : g_m_buffer
    logic        buffer_clk;
    logic [31:0] old_value;
    logic [31:0] new_value;

    kvb_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (~run | (score_end & score_id[0] == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      old_value <= m_old;
      new_value <= m_new;
    end

    assign m_old_buffer[i] = old_value;
    assign m_new_buffer[i] = new_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_token <= 4'd0;
      score_id <= 2'd0;
      query_release_valid <= 1'b0;
    end else begin
      if (x_valid) begin
        score_token <= score_token + 4'd1;
      end
      if (score_end) begin
        score_id <= score_id + 2'd1;
      end
      query_release_valid <= score_end & record_last[score_id];
    end
  end

  always_ff @(posedge clk) begin
    query_release_entry <= {record_set[score_id], score_branch};
  end

  // ---------------------------------------------------------------- probability phase

  // One difference and exponential pipeline serves the rescale factor and
  // the 16 probabilities of a pair. A pair that is not at a first block
  // issues its rescale factor one cycle ahead of token 0.
  logic            prob_active;
  logic [3:0]      prob_issue;
  logic            prob_start;
  logic            prob_index;
  logic            start_first;
  logic [1:0]      prob_free;
  logic [1:0]      npre;
  logic [1:0][4:0] prob_written;
  logic            issue_valid;
  logic            issue_rescale;
  logic [3:0]      issue_token;
  logic            issue_last;

  assign prob_index = prob_id[0];
  assign start_first = record_first[prob_id];
  assign prob_start = !prob_active && score_full[prob_index] && prob_free[prob_index];
  assign issue_valid = prob_start | prob_active;
  assign issue_rescale = prob_start && !start_first;
  assign issue_token = prob_start ? 4'd0 : prob_issue;
  assign issue_last = prob_active && prob_issue == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prob_active <= 1'b0;
      prob_issue <= 4'd0;
      prob_id <= 2'd0;
      score_full <= 2'b00;
    end else begin
      if (prob_start) begin
        prob_active <= 1'b1;
        prob_issue <= start_first ? 4'd1 : 4'd0;
      end else if (prob_active) begin
        if (issue_last) begin
          prob_active <= 1'b0;
          prob_id <= prob_id + 2'd1;
        end
        prob_issue <= prob_issue + 4'd1;
      end
      for (int i = 0; i < 2; i++) begin
        if (score_end && score_id[0] == 1'(i)) begin
          score_full[i] <= 1'b1;
        end else if (issue_last && prob_index == 1'(i)) begin
          score_full[i] <= 1'b0;
        end
      end
    end
  end

  // Load the operand of the next issue a cycle ahead, so that the adder
  // starts from a register. Between pairs it holds the first operand of the
  // pair that starts next, m_old or x_0, and m_old is taken as it is written.
  logic [31:0] operand;
  logic        following_index;
  logic [1:0]  following_id;
  logic [31:0] following_m_old;
  logic [31:0] negated_m_new;
  logic [31:0] difference;
  logic [15:0] exponential;

  assign following_id = issue_last ? prob_id + 2'd1 : prob_id;
  assign following_index = following_id[0];
  assign following_m_old = (score_end && score_id[0] == following_index) ? m_old : m_old_buffer[following_index];

  always_ff @(posedge data_clk) begin
    if (issue_valid && !issue_last) begin
      operand <= score_buffer[prob_index][issue_rescale ? 4'd0 : issue_token + 4'd1];
    end else if (record_first[following_id]) begin
      operand <= score_buffer[following_index][0];
    end else begin
      operand <= following_m_old;
    end
  end

  // Hold m_new of the issuing pair in its own register in the same way
  logic [31:0] issue_m_new;

  always_ff @(posedge data_clk) begin
    if (!issue_valid || issue_last) begin
      issue_m_new <= (score_end && score_id[0] == following_index) ? m_new : m_new_buffer[following_index];
    end
  end

  assign negated_m_new = {~issue_m_new[31], issue_m_new[30:0]};

  kvb_fp32_add #(.STAGES(2)) u_difference (
    .clk (data_clk),
    .a   (operand),
    .b   (negated_m_new),
    .sum (difference)
  );

  kvb_exp #(.STAGES(2)) u_exp (
    .clk (data_clk),
    .d   (difference),
    .p   (exponential)
  );

  // Tags run beside the four-cycle difference and exponential pipeline
  logic [3:0]      tag_valid;
  logic [3:0]      tag_rescale;
  logic [3:0][3:0] tag_token;
  logic [3:0][1:0] tag_id;
  logic [3:0]      tag_pad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_rescale[0] <= issue_rescale;
    tag_token[0] <= issue_token;
    tag_id[0] <= prob_id;
    tag_pad[0] <= {1'b0, issue_token} >= record_count[prob_id];
    for (int i = 1; i < 4; i++) begin
      tag_rescale[i] <= tag_rescale[i-1];
      tag_token[i] <= tag_token[i-1];
      tag_id[i] <= tag_id[i-1];
      tag_pad[i] <= tag_pad[i-1];
    end
  end

  logic        out_valid;
  logic        rescale_valid;
  logic [3:0]  out_token;
  logic [1:0]  out_id;
  logic        out_pad;
  logic [15:0] out_prob;
  logic [24:0] out_fixed;
  logic [28:0] block_sum;

  assign out_valid = tag_valid[3] & ~tag_rescale[3];
  assign rescale_valid = tag_valid[3] & tag_rescale[3];
  assign out_token = tag_token[3];
  assign out_id = tag_id[3];
  assign out_pad = tag_pad[3];
  assign out_prob = out_pad ? 16'h0000 : exponential;

  // Convert before the padding mask, which then stays off the shifter
  logic [24:0] exponential_fixed;

  kvb_bf16_fix24 u_fix (
    .p   (exponential),
    .fix (exponential_fixed)
  );

  assign out_fixed = out_pad ? 25'd0 : exponential_fixed;

  // Sum the fixed-point probabilities one cycle behind
  logic        fixed_valid;
  logic        fixed_first;
  logic [24:0] fixed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_valid <= 1'b0;
    end else begin
      fixed_valid <= out_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    fixed_q <= out_fixed;
    fixed_first <= out_token == 4'd0;
    if (fixed_valid) begin
      block_sum <= (fixed_first ? 29'd0 : block_sum) + {4'd0, fixed_q};
    end
  end

  // Keep the probabilities and the rescale factor until their strobes
  logic [1:0][15:0][15:0] prob_buffer;
  logic [1:0][15:0]       rescale;

  for (genvar i = 0; i < 2; i++) begin : g_prob_half
    logic        rescale_clk;
    logic [15:0] factor;

    for (genvar t = 0; t < 16; t++) begin : g_prob_word
      logic        word_clk;
      logic [15:0] word;

      kvb_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (~run | (out_valid & out_id[0] == 1'(i) & out_token == 4'(t))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= out_prob;
      end

      assign prob_buffer[i][t] = word;
    end

    kvb_clock_gate u_rescale_gate (
      .clk         (clk),
      .enable      (~run | (rescale_valid & out_id[0] == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (rescale_clk)
    );

    always_ff @(posedge rescale_clk) begin
      factor <= exponential;
    end

    assign rescale[i] = factor;
  end

  // ---------------------------------------------------------------- running sum and reciprocal

  // The reciprocal is needed only with token 15, at least 15 cycles after
  // the last probability, so the sum runs with registered operands.
  logic [1:0]       tail_id;
  logic             last_fixed;
  logic [1:0]       last_fixed_id;
  logic [2:0]       tail_branch;
  logic [31:0]      l_old;
  logic [15:0]      tail_rescale;
  logic [31:0]      block_l;
  logic [4:0][31:0] block_l_delay;
  logic [31:0]      scaled_l;
  logic [31:0]      summed_l;
  logic [31:0]      l_new;
  logic [15:0]      reciprocal;
  logic [7:0][31:0] l_state;
  logic [1:0][15:0] reciprocal_buffer;
  logic [1:0]       reciprocal_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 9'd0;
      last_fixed <= 1'b0;
    end else begin
      last_fixed <= out_valid && out_token == 4'd15;
      tail_valid <= {tail_valid[7:0], fixed_valid && last_fixed};
    end
  end

  always_ff @(posedge clk) begin
    last_fixed_id <= out_id;
    if (fixed_valid && last_fixed) begin
      tail_id <= last_fixed_id;
    end
  end

  assign tail_branch = record_branch[tail_id];

  always_ff @(posedge data_clk) begin
    l_old <= l_state[tail_branch];
    tail_rescale <= rescale[tail_id[0]];
  end

  kvb_fix24_to_fp32 #(.STAGES(1)) u_block_l (
    .clk (data_clk),
    .sum (block_sum),
    .y   (block_l)
  );

  kvb_fp32_mul #(.STAGES(3)) u_l_rescale (
    .clk     (data_clk),
    .a       (l_old),
    .b       (tail_rescale),
    .product (scaled_l)
  );

  // Hold block_l beside the product, and for a first block until the sum
  always_ff @(posedge data_clk) begin
    block_l_delay[0] <= block_l;
    for (int i = 1; i < 5; i++) begin
      block_l_delay[i] <= block_l_delay[i-1];
    end
  end

  kvb_fp32_add #(.STAGES(2)) u_l_sum (
    .clk (data_clk),
    .a   (scaled_l),
    .b   (block_l_delay[2]),
    .sum (summed_l)
  );

  always_ff @(posedge data_clk) begin
    l_new <= record_first[tail_id] ? block_l_delay[4] : summed_l;
  end

  kvb_recip #(.STAGES(1)) u_reciprocal (
    .clk (data_clk),
    .l   (l_new),
    .r   (reciprocal)
  );

  for (genvar b = 0; b < 8; b++) begin : g_l_state
    logic        state_clk;
    logic [31:0] state;

    kvb_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (~run | (tail_valid[7] & tail_branch == 3'(b))),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      state <= l_new;
    end

    assign l_state[b] = state;
  end

  always_ff @(posedge data_clk) begin
    if (tail_valid[8]) begin
      reciprocal_buffer[tail_id[0]] <= reciprocal;
    end
  end

  // ---------------------------------------------------------------- P x V strobes

  logic [3:0] pv_next_token;
  logic       pv_wait;
  logic       pv_strobe;
  logic       pv_index;
  logic       pv_bypass;

  // Copy the fields of the pair in P x V. The copy lags pv_id by a cycle,
  // which is the cycle after a strobe, when no strobe can follow.
  logic [3:0] pv_pair_slot;
  logic [2:0] pv_pair_branch;
  logic       pv_pair_first;
  logic       pv_pair_last;
  logic [4:0] pv_pair_count;

  always_ff @(posedge clk) begin
    pv_pair_slot <= record_slot[pv_id];
    pv_pair_branch <= record_branch[pv_id];
    pv_pair_first <= record_first[pv_id];
    pv_pair_last <= record_last[pv_id];
    pv_pair_count <= record_count[pv_id];
  end

  assign pv_index = pv_id[0];

  // Take a probability from the buffer, or straight from the exponential in
  // the cycle that it comes out
  assign pv_bypass = out_valid && out_id == pv_id && out_token == pv_next_token;

  // Work out the strobe conditions a cycle ahead, with one copy for the
  // strobe registers and one for the sequence state, so that each group is
  // driven by flags placed beside it. Every strobe is followed by a wait
  // cycle, in which the token and the pair move on, so the flags are current
  // whenever a strobe can go. Only the V count is seen a cycle late, which
  // can hold a strobe back by one cycle while the fill catches up.
  logic [1:0] v_ready;
  logic [1:0] prob_ready;
  logic [1:0] bypass_ready;
  logic [1:0] reciprocal_ok;
  logic [1:0] strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_ready <= 2'b00;
      prob_ready <= 2'b00;
      bypass_ready <= 2'b00;
      reciprocal_ok <= 2'b00;
    end else begin
      for (int copy = 0; copy < 2; copy++) begin
        v_ready[copy] <= v_count[record_slot[pv_id]] > {1'b0, pv_next_token};
        prob_ready[copy] <= prob_written[pv_index] > {1'b0, pv_next_token} || pv_bypass;
        bypass_ready[copy] <= tag_valid[2] && !tag_rescale[2] && tag_id[2] == pv_id && tag_token[2] == pv_next_token;
        reciprocal_ok[copy] <= pv_next_token != 4'd15 || !record_last[pv_id] || reciprocal_ready[pv_index]
                               || (tail_valid[8] && tail_id[0] == pv_index);
      end
    end
  end

  // Send token t once its probability is ready and V word t is written
  for (genvar copy = 0; copy < 2; copy++) begin : g_strobe
    assign strobe[copy] = !pv_wait && v_ready[copy] && reciprocal_ok[copy] && (prob_ready[copy] || bypass_ready[copy]);
  end

  assign pv_strobe = strobe[1];

  // Keep a copy of the token and buffer half for the probability select
  logic [3:0] select_token;
  logic       select_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_token <= 4'd0;
      select_index <= 1'b0;
    end else if (strobe[0]) begin
      select_token <= select_token + 4'd1;
      if (select_token == 4'd15) begin
        select_index <= ~select_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pv_valid <= 1'b0;
      last_strobe <= 1'b0;
      last_first <= 1'b0;
      pv_wait <= 1'b0;
      pv_next_token <= 4'd0;
      pv_id <= 2'd0;
      prob_free <= 2'b11;
      prob_written <= '0;
      reciprocal_ready <= 2'b00;
    end else begin
      pv_valid <= strobe[0];
      last_strobe <= strobe[0] && select_token == 4'd15 && pv_pair_last;
      last_first <= pv_pair_first;
      pv_wait <= pv_strobe;
      if (pv_strobe) begin
        pv_next_token <= pv_next_token + 4'd1;
        if (pv_next_token == 4'd15) begin
          pv_id <= pv_id + 2'd1;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (pv_strobe && pv_next_token == 4'd15 && pv_index == 1'(i)) begin
          prob_free[i] <= 1'b1;
          prob_written[i] <= 5'd0;
        end else begin
          if (prob_start && prob_index == 1'(i)) begin
            prob_free[i] <= 1'b0;
          end
          if (out_valid && out_id[0] == 1'(i)) begin
            prob_written[i] <= {1'b0, out_token} + 5'd1;
          end
        end

        // A pair that is not last can finish its strobes before its own
        // reciprocal lands, so the flag is cleared when the buffer is taken.
        if (prob_start && prob_index == 1'(i)) begin
          reciprocal_ready[i] <= 1'b0;
        end else if (tail_valid[8] && tail_id[0] == 1'(i)) begin
          reciprocal_ready[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (strobe[0]) begin
      pv_token <= select_token;
      pv_skip <= {1'b0, select_token} >= pv_pair_count;
      pv_prob <= bypass_ready[0] ? out_prob : prob_buffer[select_index][select_token];
      if (select_token == 4'd0) begin
        pv_scale <= pv_pair_first ? BF16_ONE : rescale[select_index];
      end else if (select_token == 4'd15 && pv_pair_last) begin
        pv_scale <= reciprocal_buffer[select_index];
      end else begin
        pv_scale <= 16'h0000;
      end
      pv_slot <= pv_pair_slot;
      pv_branch <= pv_pair_branch;
      pv_first <= pv_pair_first;
      pv_last <= pv_pair_last;
    end
  end

  // Release the slot a few cycles after the last V read has left
  kvb_event_delay #(.WIDTH(4), .DEPTH(8)) u_pair_done_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pv_strobe && pv_next_token == 4'd15),
    .in_data   (pv_pair_slot),
    .out_valid (pair_done_valid),
    .out_data  (pair_done_slot)
  );

  // ---------------------------------------------------------------- occupancy

  // A grant needs the pair two back to have left its score buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_id <= 2'd0;
      npre <= 2'd0;
      live <= 3'd0;
    end else begin
      if (grant_valid) begin
        grant_id <= grant_id + 2'd1;
      end
      npre <= npre + {1'b0, grant_valid} - {1'b0, prob_start};
      live <= live + {2'd0, grant_valid} - {2'd0, pv_strobe && pv_next_token == 4'd15};
    end
  end

  assign ready = npre <= 2'd1;

  // ---------------------------------------------------------------- checks

  // No P x V token before its V word is written in every slice
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pv_strobe |-> v_count[pv_pair_slot] > {1'b0, pv_next_token});

  // The copies agree whenever a strobe goes
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pv_wait |-> strobe[0] == strobe[1] && select_token == pv_next_token && select_index == pv_index);

  // The pair copy is current whenever a strobe goes
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pv_strobe |-> pv_pair_slot == record_slot[pv_id] && pv_pair_last == record_last[pv_id] && pv_pair_count == record_count[pv_id]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) x_valid |-> live != 3'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant_valid |-> npre <= 2'd1);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) prob_start |-> npre != 2'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) live <= 3'd4);

  // The tail of a pair ends before the next pair's tail starts
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tail_valid[0] |-> tail_valid[8:1] == 8'd0);

endmodule
