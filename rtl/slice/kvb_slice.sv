// kvb slice partition

module kvb_slice
  import kvb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         ld_in_valid,
  input  logic         ld_in_half,
  input  logic         ld_in_kind,
  input  logic [3:0]   ld_in_slot,
  input  logic [3:0]   ld_in_token,
  input  logic [255:0] ld_in_data,
  output logic         ld_out_valid,
  output logic         ld_out_half,
  output logic         ld_out_kind,
  output logic [3:0]   ld_out_slot,
  output logic [3:0]   ld_out_token,
  output logic [255:0] ld_out_data,
  input  logic         rs_in_valid,
  input  logic [255:0] rs_in_data,
  output logic         rs_out_valid,
  output logic [255:0] rs_out_data,
  input  logic         rs_send,
  output logic         rs_ready,
  input  logic         qb_valid,
  input  logic [2:0]   qb_beat,
  input  logic [2:0]   qb_branch,
  input  logic         qb_set,
  input  logic [255:0] qb_data,
  input  logic         sc_valid,
  input  logic [3:0]   sc_slot,
  input  logic [2:0]   sc_branch,
  input  logic         sc_set,
  input  logic         sc_dual,
  output logic         ps_valid,
  output logic [31:0]  ps_data,
  input  logic         pv_valid,
  input  logic [3:0]   pv_token,
  input  logic         pv_skip,
  input  logic [15:0]  pv_prob,
  input  logic [15:0]  pv_scale,
  input  logic [3:0]   pv_slot,
  input  logic [2:0]   pv_branch,
  input  logic         pv_first,
  input  logic         pv_last
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Reset and port phase
  logic reset_n;
  logic force_clocks;
  logic phase;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Open every clock gate during reset, so gated flops see it too.
  assign force_clocks = !reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  logic [2:0] slice_id_q;

  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
  end

  // Load chain
  // The chain registers load every cycle, because an input port has too
  // little of the cycle left inside the slice to enable a clock gate.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ld_out_valid <= 1'b0;
    end else begin
      ld_out_valid <= ld_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ld_out_half <= ld_in_half;
    ld_out_kind <= ld_in_kind;
    ld_out_slot <= ld_in_slot;
    ld_out_token <= ld_in_token;
    ld_out_data <= ld_in_data;
  end

  // Take this slice's quarter of a fill beat
  logic         fill_mine;
  logic         fill_k;
  logic         fill_v;
  logic [7:0]   fill_address;
  logic [127:0] fill_word;

  assign fill_mine = ld_out_valid & (ld_out_half == slice_id_q[1]);
  assign fill_k = fill_mine & !ld_out_kind;
  assign fill_v = fill_mine & ld_out_kind;
  assign fill_address = {ld_out_slot, ld_out_token};
  assign fill_word = slice_id_q[0] ? ld_out_data[255:128] : ld_out_data[127:0];

  // Query bus
  // Every query input is registered at the boundary before the match, for
  // the same reason as the load chain. The upper half of a beat is then held
  // for the second write.
  logic         qb_valid_q;
  logic [2:0]   qb_beat_q;
  logic         qb_set_q;
  logic [2:0]   qb_branch_q;
  logic [255:0] qb_data_q;
  logic         qb_write;
  logic         qb_second;
  logic         query_clk;
  logic         qb_held_set;
  logic [2:0]   qb_held_branch;
  logic [127:0] qb_held_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      qb_valid_q <= 1'b0;
    end else begin
      qb_valid_q <= qb_valid;
    end
  end

  always_ff @(posedge clk) begin
    qb_beat_q <= qb_beat;
    qb_set_q <= qb_set;
    qb_branch_q <= qb_branch;
    qb_data_q <= qb_data;
  end

  assign qb_write = qb_valid_q & (qb_beat_q == slice_id_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      qb_second <= 1'b0;
    end else begin
      qb_second <= qb_write;
    end
  end

  kvb_clock_gate u_query_gate (
    .clk         (clk),
    .enable      (qb_write | force_clocks),
    .test_enable (scan_en),
    .gated_clk   (query_clk)
  );

  always_ff @(posedge query_clk) begin
    qb_held_set <= qb_set_q;
    qb_held_branch <= qb_branch_q;
    qb_held_data <= qb_data_q[255:128];
  end

  // Score command and P x V strobe
  logic         sc_valid_q;
  logic [3:0]   sc_slot_q;
  logic [2:0]   sc_branch_q;
  logic         sc_set_q;
  logic         sc_dual_q;
  logic         pv_valid_q;
  logic [3:0]   pv_token_q;
  logic         pv_skip_q;
  logic [15:0]  pv_prob_q;
  logic [15:0]  pv_scale_q;
  logic [3:0]   pv_slot_q;
  logic [2:0]   pv_branch_q;
  logic         pv_first_q;
  logic         pv_last_q;
  logic         rs_send_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sc_valid_q <= 1'b0;
      pv_valid_q <= 1'b0;
      rs_send_q <= 1'b0;
    end else begin
      sc_valid_q <= sc_valid;
      pv_valid_q <= pv_valid;
      rs_send_q <= rs_send;
    end
  end

  always_ff @(posedge clk) begin
    sc_slot_q <= sc_slot;
    sc_branch_q <= sc_branch;
    sc_set_q <= sc_set;
    sc_dual_q <= sc_dual;
    pv_token_q <= pv_token;
    pv_skip_q <= pv_skip;
    pv_prob_q <= pv_prob;
    pv_scale_q <= pv_scale;
    pv_slot_q <= pv_slot;
    pv_branch_q <= pv_branch;
    pv_first_q <= pv_first;
    pv_last_q <= pv_last;
  end

  // Control
  logic        query_read_enable;
  logic [5:0]  query_read_address;
  logic        query_load_low;
  logic        query_load_high;
  logic        k_read_valid;
  logic [7:0]  k_read_address;
  logic        lane_high;
  logic        lane_dual;
  logic        final_dual;
  logic        take_direct;
  logic        take_delayed;
  logic        score_enable;
  logic        tree_mode;
  logic        dual_reading;
  logic        v_read_valid;
  logic [7:0]  v_read_address;
  logic [15:0] lane_prob;
  logic        lane_restart;
  logic        lane_add_enable;
  logic        capture_low;
  logic        capture_high;
  logic        rescale_start;
  logic [2:0]  rescale_branch;
  logic        rescale_first;
  logic [15:0] rescale_scale;
  logic        end_start;
  logic [2:0]  end_branch;
  logic        end_first;
  logic        end_last;
  logic [15:0] end_recip;
  logic        pv_enable;
  logic        pv_in_flight;

  kvb_score_control u_score_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .phase              (phase),
    .sc_valid           (sc_valid_q),
    .sc_slot            (sc_slot_q),
    .sc_branch          (sc_branch_q),
    .sc_set             (sc_set_q),
    .sc_dual            (sc_dual_q),
    .query_read_enable  (query_read_enable),
    .query_read_address (query_read_address),
    .query_load_low     (query_load_low),
    .query_load_high    (query_load_high),
    .k_read_valid       (k_read_valid),
    .k_read_address     (k_read_address),
    .lane_high          (lane_high),
    .lane_dual          (lane_dual),
    .final_dual         (final_dual),
    .take_direct        (take_direct),
    .take_delayed       (take_delayed),
    .ps_valid           (ps_valid),
    .clock_enable       (score_enable),
    .tree_mode          (tree_mode),
    .dual_reading       (dual_reading)
  );

  kvb_pv_control u_pv_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .phase           (phase),
    .pv_valid        (pv_valid_q),
    .pv_token        (pv_token_q),
    .pv_skip         (pv_skip_q),
    .pv_prob         (pv_prob_q),
    .pv_scale        (pv_scale_q),
    .pv_slot         (pv_slot_q),
    .pv_branch       (pv_branch_q),
    .pv_first        (pv_first_q),
    .pv_last         (pv_last_q),
    .v_read_valid    (v_read_valid),
    .v_read_address  (v_read_address),
    .lane_prob       (lane_prob),
    .lane_restart    (lane_restart),
    .lane_add_enable (lane_add_enable),
    .capture_low     (capture_low),
    .capture_high    (capture_high),
    .rescale_start   (rescale_start),
    .rescale_branch  (rescale_branch),
    .rescale_first   (rescale_first),
    .rescale_scale   (rescale_scale),
    .end_start       (end_start),
    .end_branch      (end_branch),
    .end_first       (end_first),
    .end_last        (end_last),
    .end_recip       (end_recip),
    .clock_enable    (pv_enable),
    .in_flight       (pv_in_flight)
  );

  // Clock gates for the lanes and the end unit
  logic score_clk;
  logic pv_clk;
  logic end_clk;
  logic end_enable;

  kvb_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_enable | force_clocks),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  kvb_clock_gate u_pv_gate (
    .clk         (clk),
    .enable      (pv_enable | tree_mode | force_clocks),
    .test_enable (scan_en),
    .gated_clk   (pv_clk)
  );

  kvb_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_enable | force_clocks),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  // K store, dims 0-7 in bank 0 and dims 8-15 in bank 1
  logic [127:0] k_word;
  logic [1:0]   k_write_fire;
  logic [1:0][7:0] k_write_address;

  kvb_kv_bank u_kbank_0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .write_slot    (phase),
    .fill_valid    (fill_k),
    .fill_address  (fill_address),
    .fill_data     (fill_word[63:0]),
    .read_valid    (k_read_valid),
    .read_address  (k_read_address),
    .read_data     (k_word[63:0]),
    .write_fire    (k_write_fire[0]),
    .write_address (k_write_address[0])
  );

  kvb_kv_bank u_kbank_1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .write_slot    (phase),
    .fill_valid    (fill_k),
    .fill_address  (fill_address),
    .fill_data     (fill_word[127:64]),
    .read_valid    (k_read_valid),
    .read_address  (k_read_address),
    .read_data     (k_word[127:64]),
    .write_fire    (k_write_fire[1]),
    .write_address (k_write_address[1])
  );

  // V store
  logic [127:0] v_word;
  logic [1:0]   v_write_fire;
  logic [1:0][7:0] v_write_address;

  kvb_kv_bank u_vbank_0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .write_slot    (phase),
    .fill_valid    (fill_v),
    .fill_address  (fill_address),
    .fill_data     (fill_word[63:0]),
    .read_valid    (v_read_valid),
    .read_address  (v_read_address),
    .read_data     (v_word[63:0]),
    .write_fire    (v_write_fire[0]),
    .write_address (v_write_address[0])
  );

  kvb_kv_bank u_vbank_1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .write_slot    (phase),
    .fill_valid    (fill_v),
    .fill_address  (fill_address),
    .fill_data     (fill_word[127:64]),
    .read_valid    (v_read_valid),
    .read_address  (v_read_address),
    .read_data     (v_word[127:64]),
    .write_fire    (v_write_fire[1]),
    .write_address (v_write_address[1])
  );

  // Query buffers
  // A query is two words in each buffer at {set, branch, half}: half 0 holds dims 0-3 in u_qbuf_0 and
  // dims 4-7 in u_qbuf_1, half 1 holds dims 8-11 and 12-15, so dims 0-7 are read first.
  logic [127:0] query_word;
  logic [5:0]   query_write_address;

  assign query_write_address = qb_second ? {1'b0, qb_held_set, qb_held_branch, 1'b1} : {1'b0, qb_set_q, qb_branch_q, 1'b0};

  kvb_regfile u_qbuf_0 (
    .clk           (clk),
    .read_enable   (query_read_enable),
    .read_address  (query_read_address),
    .read_data     (query_word[63:0]),
    .write_enable  (qb_write | qb_second),
    .write_address (query_write_address),
    .write_data    (qb_second ? qb_held_data[63:0] : qb_data_q[63:0])
  );

  kvb_regfile u_qbuf_1 (
    .clk           (clk),
    .read_enable   (query_read_enable),
    .read_address  (query_read_address),
    .read_data     (query_word[127:64]),
    .write_enable  (qb_write | qb_second),
    .write_address (query_write_address),
    .write_data    (qb_second ? qb_held_data[127:64] : qb_data_q[127:64])
  );

  // Lanes
  logic [7:0][15:0] query_low;
  logic [7:0][15:0] query_high;
  logic [7:0][31:0] score_products;
  logic [7:0][31:0] pv_products;
  logic [7:0][31:0] lane_sums;

  // Dual-issue tree over the lane accumulators
  // Lanes 0, 2, 4 and 6 add neighbouring products, lanes 1 and 5 add those pairs, and lane 3 adds the halves.
  logic [7:0]       tree_lane;
  logic [7:0][31:0] tree_a;
  logic [7:0][31:0] tree_b;
  logic [31:0]      high_sum;

  always_comb begin
    tree_lane = 8'b0111_1111;
    tree_a = '0;
    tree_b = '0;
    for (int k = 0; k < 4; k++) begin
      tree_a[2*k] = pv_products[2*k];
      tree_b[2*k] = pv_products[2*k+1];
    end
    tree_a[1] = lane_sums[0];
    tree_b[1] = lane_sums[2];
    tree_a[5] = lane_sums[4];
    tree_b[5] = lane_sums[6];
    tree_a[3] = lane_sums[1];
    tree_b[3] = lane_sums[5];
  end

  assign high_sum = lane_sums[3];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    kvb_lane u_lane (
      .clk_score       (score_clk),
      .clk_pv          (pv_clk),
      .score_high      (lane_high),
      .dual            (lane_dual),
      .query_low       (query_low[i]),
      .query_high      (query_high[i]),
      .key_low         (k_word[8*i +: 8]),
      .key_high        (k_word[64+8*i +: 8]),
      .prob            (lane_prob),
      .value_high      (phase),
      .value_low       (v_word[8*i +: 8]),
      .value_high_byte (v_word[64+8*i +: 8]),
      .restart         (lane_restart),
      .add_enable      (lane_add_enable),
      .tree_mode       (tree_mode & tree_lane[i]),
      .tree_a          (tree_a[i]),
      .tree_b          (tree_b[i]),
      .score_product   (score_products[i]),
      .pv_product      (pv_products[i]),
      .sum             (lane_sums[i])
    );
  end

  // Partial scores
  kvb_score_unit u_score (
    .clk             (score_clk),
    .query_load_low  (query_load_low),
    .query_load_high (query_load_high),
    .query_word      (query_word),
    .query_low       (query_low),
    .query_high      (query_high),
    .score_products  (score_products),
    .high_sum        (high_sum),
    .final_dual      (final_dual),
    .take_direct     (take_direct),
    .take_delayed    (take_delayed),
    .ps_data         (ps_data)
  );

  // End of pair
  logic        acc_read_enable;
  logic [5:0]  acc_read_address;
  logic [63:0] acc_read_data;
  logic        acc_write_enable;
  logic [5:0]  acc_write_address;
  logic [63:0] acc_write_data;
  logic        result_write;
  logic [1:0]  result_group;
  logic [63:0] result_data;
  logic        result_push;
  logic        branch_pending;
  logic [2:0]  pending_branch;

  kvb_end_unit u_end (
    .clk               (clk),
    .clk_data          (end_clk),
    .rst_n             (reset_n),
    .capture_low       (capture_low),
    .capture_high      (capture_high),
    .lane_sums         (lane_sums),
    .rescale_start     (rescale_start),
    .rescale_branch    (rescale_branch),
    .rescale_first     (rescale_first),
    .rescale_scale     (rescale_scale),
    .end_start         (end_start),
    .end_branch        (end_branch),
    .end_first         (end_first),
    .end_last          (end_last),
    .end_recip         (end_recip),
    .acc_read_enable   (acc_read_enable),
    .acc_read_address  (acc_read_address),
    .acc_read_data     (acc_read_data),
    .acc_write_enable  (acc_write_enable),
    .acc_write_address (acc_write_address),
    .acc_write_data    (acc_write_data),
    .result_write      (result_write),
    .result_group      (result_group),
    .result_data       (result_data),
    .result_push       (result_push),
    .clock_enable      (end_enable),
    .branch_pending    (branch_pending),
    .pending_branch    (pending_branch)
  );

  // Accumulators, two dims a word at {branch, dim / 2}
  kvb_regfile u_accbuf (
    .clk           (clk),
    .read_enable   (acc_read_enable),
    .read_address  (acc_read_address),
    .read_data     (acc_read_data),
    .write_enable  (acc_write_enable),
    .write_address (acc_write_address),
    .write_data    (acc_write_data)
  );

  // Result queue and chain
  logic [255:0] result_head;

  kvb_result_queue u_results (
    .clk       (clk),
    .clk_data  (end_clk),
    .rst_n     (reset_n),
    .write     (result_write),
    .group     (result_group),
    .data      (result_data),
    .push      (result_push),
    .pop       (rs_send_q),
    .head_data (result_head),
    .ready     (rs_ready)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rs_out_valid <= 1'b0;
    end else begin
      rs_out_valid <= rs_send_q | rs_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rs_out_data <= rs_send_q ? result_head : rs_in_data;
  end

  // Protocol and fill checks
  kvb_slice_checker u_checker (
    .clk             (clk),
    .rst_n           (reset_n),
    .fill_k          (fill_k),
    .k_write_fire    (k_write_fire[0]),
    .k_write_address (k_write_address[0]),
    .v_write_fire    (v_write_fire[0]),
    .v_write_address (v_write_address[0]),
    .k_read_valid    (k_read_valid),
    .k_read_address  (k_read_address),
    .v_read_valid    (v_read_valid),
    .v_read_address  (v_read_address),
    .sc_valid        (sc_valid_q),
    .sc_dual         (sc_dual_q),
    .dual_reading    (dual_reading),
    .tree_mode       (tree_mode),
    .pv_in_flight    (pv_in_flight),
    .qb_write        (qb_write),
    .qb_second       (qb_second),
    .rs_send         (rs_send_q),
    .rs_ready        (rs_ready),
    .rescale_start   (rescale_start),
    .rescale_first   (rescale_first),
    .rescale_branch  (rescale_branch),
    .branch_pending  (branch_pending),
    .pending_branch  (pending_branch)
  );

endmodule
