// kvb top level

module kvb_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         kv_tvalid,
  output logic         kv_tready,
  input  logic [511:0] kv_tdata,
  input  logic         kv_tlast,
  input  logic         kv_tuser,

  input  logic         q_tvalid,
  output logic         q_tready,
  input  logic [255:0] q_tdata,
  input  logic         q_tlast,
  input  logic [4:0]   q_tuser,

  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic [63:0]  desc_tdata,

  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [255:0] out_tdata,
  output logic         out_tlast,
  output logic [18:0]  out_tuser,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  input  logic [6:0]   scan_in,
  output logic [6:0]   scan_out
);

  // ---------------------------------------------------------------- resets

  logic       core_entry_n;
  logic       core_rst_n;
  logic       core_run_early;
  logic [9:0] unit_rst_n;
  logic [4:0] unit_run;
  logic [7:0] slice_rst_n;
  logic       reg_entry_n;
  logic       reg_rst_q_n;

  kvb_reset_pipeline #(.DEPTH(1)) u_core_reset_entry (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_entry_n)
  );

  kvb_reset_pipeline #(.DEPTH(1)) u_core_reset (
    .clk       (clk),
    .rst_n_in  (core_entry_n),
    .rst_n_out (core_rst_n)
  );

  // Every slice gets the same depth, from the entry flop to its pin
  for (genvar s = 0; s < 8; s++) begin : g_slice_reset
    kvb_reset_pipeline #(.DEPTH(3)) u_slice_reset (
      .clk       (clk),
      .rst_n_in  (core_entry_n),
      .rst_n_out (slice_rst_n[s])
    );
  end

  // Readies rise eight cycles after the release, after the slices have left reset
  kvb_reset_pipeline #(.DEPTH(4)) u_core_run (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_run_early)
  );

  // Each unit takes the core reset and the run flag from copies of their
  // last stage, one for each unit, so that each copy is placed beside the
  // unit that it drives and only its input wire crosses the die. A single
  // core reset register drove every unit from the middle of the die, and its
  // paths to the east strip missed setup by 232 ps at SS (top run 67). Every
  // copy holds the value of the shared stage that it replaces in every cycle.
  // Reset copies: 0 ingress, 1 and 2 query stages of gaps 1 and 3, 3 to 6
  // score columns 3, 2, 0 and 1, 7 centre, 8 egress, 9 registers.
  // Run copies: 0 ingress, 1 and 2 query stages, 3 centre, 4 egress.
  for (genvar u = 0; u < 10; u++) begin : g_unit_reset
    kvb_reset_pipeline #(.DEPTH(1)) u_reset (
      .clk       (clk),
      .rst_n_in  (core_entry_n),
      .rst_n_out (unit_rst_n[u])
    );
  end

  for (genvar u = 0; u < 5; u++) begin : g_unit_run
    kvb_reset_pipeline #(.DEPTH(1)) u_run (
      .clk       (clk),
      .rst_n_in  (core_run_early),
      .rst_n_out (unit_run[u])
    );
  end

  // Copy the entry flop for each stream's handshake outputs. Every copy has
  // one load, so it is placed beside its port instead of at the centre of the
  // core reset's fan-out.
  logic kv_entry_n;
  logic q_entry_n;
  logic desc_entry_n;
  logic out_entry_n;
  logic out_ready_entry_n;

  kvb_reset_pipeline #(.DEPTH(1)) u_kv_reset_entry (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (kv_entry_n)
  );

  kvb_reset_pipeline #(.DEPTH(1)) u_q_reset_entry (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (q_entry_n)
  );

  kvb_reset_pipeline #(.DEPTH(1)) u_desc_reset_entry (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (desc_entry_n)
  );

  kvb_reset_pipeline #(.DEPTH(1)) u_out_reset_entry (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (out_entry_n)
  );

  // The egress's own logic takes out_tready through a copy of its own, placed
  // among the units that it gates: the port's copy stands beside out_tvalid,
  // and its paths into the egress missed setup by 157 ps at SS (top run 67).
  kvb_reset_pipeline #(.DEPTH(1)) u_out_ready_entry (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (out_ready_entry_n)
  );

  // The register port leaves reset four reg_clk cycles after the release
  kvb_reset_pipeline #(.DEPTH(1)) u_reg_reset_entry (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_entry_n)
  );

  kvb_reset_pipeline #(.DEPTH(3)) u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_entry_n),
    .rst_n_out (reg_rst_q_n)
  );

  // ---------------------------------------------------------------- nets

  logic               kv_tready_q;
  logic               q_tready_q;
  logic               desc_tready_q;
  logic               axil_awready_q;
  logic               axil_wready_q;
  logic               axil_bvalid_q;
  logic               axil_arready_q;
  logic               axil_rvalid_q;

  logic [1:0]         ingress_ld_valid;
  logic [1:0]         ingress_ld_half;
  logic [1:0]         ingress_ld_kind;
  logic [1:0][3:0]    ingress_ld_slot;
  logic [1:0][3:0]    ingress_ld_token;
  logic [1:0][255:0]  ingress_ld_data;

  logic               qb_valid;
  logic [2:0]         qb_beat;
  logic [2:0]         qb_branch;
  logic               qb_set;
  logic [255:0]       qb_data;
  logic [3:0]         qb_column_valid;
  logic [3:0][2:0]    qb_column_beat;
  logic [3:0][2:0]    qb_column_branch;
  logic [3:0]         qb_column_set;
  logic [3:0][255:0]  qb_column_data;

  logic [7:0]         ld_in_valid;
  logic [7:0]         ld_in_half;
  logic [7:0]         ld_in_kind;
  logic [7:0][3:0]    ld_in_slot;
  logic [7:0][3:0]    ld_in_token;
  logic [7:0][255:0]  ld_in_data;
  logic [7:0]         ld_out_valid;
  logic [7:0]         ld_out_half;
  logic [7:0]         ld_out_kind;
  logic [7:0][3:0]    ld_out_slot;
  logic [7:0][3:0]    ld_out_token;
  logic [7:0][255:0]  ld_out_data;

  logic [1:0]         centre_ld_in_valid;
  logic [1:0]         centre_ld_in_half;
  logic [1:0]         centre_ld_in_kind;
  logic [1:0][3:0]    centre_ld_in_slot;
  logic [1:0][3:0]    centre_ld_in_token;
  logic [1:0][255:0]  centre_ld_in_data;
  logic [1:0]         centre_ld_out_valid;
  logic [1:0]         centre_ld_out_half;
  logic [1:0]         centre_ld_out_kind;
  logic [1:0][3:0]    centre_ld_out_slot;
  logic [1:0][3:0]    centre_ld_out_token;
  logic [1:0][255:0]  centre_ld_out_data;
  logic [1:0]         centre_rs_in_valid;
  logic [1:0][255:0]  centre_rs_in_data;
  logic [1:0]         centre_rs_out_valid;
  logic [1:0][255:0]  centre_rs_out_data;

  logic [7:0]         rs_in_valid;
  logic [7:0][255:0]  rs_in_data;
  logic [7:0]         rs_out_valid;
  logic [7:0][255:0]  rs_out_data;
  logic [7:0]         rs_ready;
  logic               rs_send;

  logic [7:0]         ps_valid;
  logic [7:0][31:0]   ps_data;
  logic [7:0][3:0]    slice_scan_in;
  logic [7:0][3:0]    slice_scan_out;
  logic [3:0]         centre_scan_in;
  logic [3:0]         centre_scan_out;

  logic               desc_valid;
  logic [63:0]        desc_data;
  logic               desc_malformed;
  logic [15:0]        slot_free;
  logic               k_complete_valid;
  logic [3:0]         k_complete_slot;
  logic               v_written_valid;
  logic [3:0]         v_written_slot;
  logic               k_quiet;
  logic               query_load_valid;
  logic [3:0]         query_load_entry;
  logic               query_done_valid;
  logic [3:0]         query_done_entry;
  logic [15:0]        query_busy;
  logic               block_event;
  logic [4:0]         error_event;

  logic               grant_valid;
  logic               grant_dual;
  logic               info_valid;
  logic [2:0]         info_branch;
  logic [15:0]        info_tag;
  logic [15:0]        busy_slots;
  logic [2:0]         credits;
  logic               pairs_idle;
  logic               result_sent;

  logic [1:0]         sc_valid;
  logic [1:0][3:0]    sc_slot;
  logic [1:0][2:0]    sc_branch;
  logic [1:0]         sc_set;
  logic [1:0]         sc_dual;
  logic [1:0]         pv_valid;
  logic [1:0][3:0]    pv_token;
  logic [1:0]         pv_skip;
  logic [1:0][15:0]   pv_prob;
  logic [1:0][15:0]   pv_scale;
  logic [1:0][3:0]    pv_slot;
  logic [1:0][2:0]    pv_branch;
  logic [1:0]         pv_first;
  logic [1:0]         pv_last;
  logic               last_strobe;
  logic               last_first;

  logic               west_valid;
  logic [31:0]        west_sum;
  logic               east_valid;
  logic [31:0]        east_sum;
  logic               column_3_valid;
  logic [31:0]        column_3_sum;
  logic               column_0_valid;
  logic [31:0]        column_0_sum;


  // ---------------------------------------------------------------- ports in reset

  // Hold every ready low from the cycle after the reset enters, before the
  // registered reset reaches the units behind them. The egress clears
  // out_tvalid from out_entry_n itself, so that the port comes from a flop.
  assign kv_tready = kv_tready_q & kv_entry_n;
  assign q_tready = q_tready_q & q_entry_n;
  assign desc_tready = desc_tready_q & desc_entry_n;
  assign axil_awready = axil_awready_q & reg_entry_n;
  assign axil_wready = axil_wready_q & reg_entry_n;
  assign axil_bvalid = axil_bvalid_q & reg_entry_n;
  assign axil_arready = axil_arready_q & reg_entry_n;
  assign axil_rvalid = axil_rvalid_q & reg_entry_n;

  // ---------------------------------------------------------------- ingress

  kvb_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (unit_rst_n[0]),
    .run                 (unit_run[0]),
    .scan_en             (scan_en),
    .kv_tvalid           (kv_tvalid),
    .kv_tready           (kv_tready_q),
    .kv_tdata            (kv_tdata),
    .kv_tlast            (kv_tlast),
    .kv_tuser            (kv_tuser),
    .q_tvalid            (q_tvalid),
    .q_tready            (q_tready_q),
    .q_tdata             (q_tdata),
    .q_tlast             (q_tlast),
    .q_tuser             (q_tuser),
    .desc_tvalid         (desc_tvalid),
    .desc_tready         (desc_tready_q),
    .desc_tdata          (desc_tdata),
    .ld_valid            (ingress_ld_valid),
    .ld_half             (ingress_ld_half),
    .ld_kind             (ingress_ld_kind),
    .ld_slot             (ingress_ld_slot),
    .ld_token            (ingress_ld_token),
    .ld_data             (ingress_ld_data),
    .qb_valid            (qb_valid),
    .qb_beat             (qb_beat),
    .qb_branch           (qb_branch),
    .qb_set              (qb_set),
    .qb_data             (qb_data),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .desc_malformed      (desc_malformed),
    .slot_free           (slot_free),
    .k_complete_valid    (k_complete_valid),
    .k_complete_slot     (k_complete_slot),
    .v_written_valid     (v_written_valid),
    .v_written_slot      (v_written_slot),
    .k_quiet             (k_quiet),
    .dual_hold           (grant_valid & grant_dual),
    .grant_seen          (grant_valid),
    .pairs_idle          (pairs_idle),
    .query_load_valid    (query_load_valid),
    .query_load_entry    (query_load_entry),
    .query_done_valid    (query_done_valid),
    .query_done_entry    (query_done_entry),
    .query_busy          (query_busy),
    .block_event         (block_event),
    .error_event         (error_event)
  );

  // ---------------------------------------------------------------- load chains

  // North row runs 3, 2, 1, 0 and south row 7, 6, 5, 4, west to east
  assign ld_in_valid[3] = ingress_ld_valid[0];
  assign ld_in_half[3] = ingress_ld_half[0];
  assign ld_in_kind[3] = ingress_ld_kind[0];
  assign ld_in_slot[3] = ingress_ld_slot[0];
  assign ld_in_token[3] = ingress_ld_token[0];
  assign ld_in_data[3] = ingress_ld_data[0];
  assign ld_in_valid[7] = ingress_ld_valid[1];
  assign ld_in_half[7] = ingress_ld_half[1];
  assign ld_in_kind[7] = ingress_ld_kind[1];
  assign ld_in_slot[7] = ingress_ld_slot[1];
  assign ld_in_token[7] = ingress_ld_token[1];
  assign ld_in_data[7] = ingress_ld_data[1];

  // The hops from slice 2 to slice 1 and from slice 6 to slice 5 pass
  // through the centre.
  assign centre_ld_in_valid = {ld_out_valid[6], ld_out_valid[2]};
  assign centre_ld_in_half = {ld_out_half[6], ld_out_half[2]};
  assign centre_ld_in_kind = {ld_out_kind[6], ld_out_kind[2]};
  assign centre_ld_in_slot = {ld_out_slot[6], ld_out_slot[2]};
  assign centre_ld_in_token = {ld_out_token[6], ld_out_token[2]};
  assign centre_ld_in_data = {ld_out_data[6], ld_out_data[2]};

  for (genvar s = 0; s < 8; s++) begin : g_load_chain
    if (s == 1 || s == 5) begin : g_centre
      assign ld_in_valid[s] = centre_ld_out_valid[s/4];
      assign ld_in_half[s] = centre_ld_out_half[s/4];
      assign ld_in_kind[s] = centre_ld_out_kind[s/4];
      assign ld_in_slot[s] = centre_ld_out_slot[s/4];
      assign ld_in_token[s] = centre_ld_out_token[s/4];
      assign ld_in_data[s] = centre_ld_out_data[s/4];
    end else if (s != 3 && s != 7) begin : g_link
      assign ld_in_valid[s] = ld_out_valid[s+1];
      assign ld_in_half[s] = ld_out_half[s+1];
      assign ld_in_kind[s] = ld_out_kind[s+1];
      assign ld_in_slot[s] = ld_out_slot[s+1];
      assign ld_in_token[s] = ld_out_token[s+1];
      assign ld_in_data[s] = ld_out_data[s+1];
    end
  end

  // ---------------------------------------------------------------- result chains

  assign centre_rs_in_valid = {rs_out_valid[6], rs_out_valid[2]};
  assign centre_rs_in_data = {rs_out_data[6], rs_out_data[2]};

  for (genvar s = 0; s < 8; s++) begin : g_result_chain
    if (s == 3 || s == 7) begin : g_first
      assign rs_in_valid[s] = 1'b0;
      assign rs_in_data[s] = 256'd0;
    end else if (s == 1 || s == 5) begin : g_centre
      assign rs_in_valid[s] = centre_rs_out_valid[s/4];
      assign rs_in_data[s] = centre_rs_out_data[s/4];
    end else begin : g_link
      assign rs_in_valid[s] = rs_out_valid[s+1];
      assign rs_in_data[s] = rs_out_data[s+1];
    end
  end

  // ---------------------------------------------------------------- slices

  // Query bus, one stage a slice column
  // Column c (slices 3 - c and 7 - c) sees the bus c cycles late. Its beats
  // come at least 3 - c cycles ahead of beat 7, which column 0 takes at
  // once, so no stage delays a complete query.
  assign qb_column_valid[0] = qb_valid;
  assign qb_column_beat[0] = qb_beat;
  assign qb_column_branch[0] = qb_branch;
  assign qb_column_set[0] = qb_set;
  assign qb_column_data[0] = qb_data;

  // The stage of the central gap stands in the centre partition.
  for (genvar c = 1; c < 4; c += 2) begin : g_query_column
    kvb_query_stage u_stage (
      .clk        (clk),
      .rst_n      (unit_rst_n[1 + c / 2]),
      .run        (unit_run[1 + c / 2]),
      .scan_en    (scan_en),
      .in_valid   (qb_column_valid[c-1]),
      .in_beat    (qb_column_beat[c-1]),
      .in_branch  (qb_column_branch[c-1]),
      .in_set     (qb_column_set[c-1]),
      .in_data    (qb_column_data[c-1]),
      .out_valid  (qb_column_valid[c]),
      .out_beat   (qb_column_beat[c]),
      .out_branch (qb_column_branch[c]),
      .out_set    (qb_column_set[c]),
      .out_data   (qb_column_data[c])
    );
  end

  kvb_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .slice_id     (3'd0),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[0]),
    .scan_out     (slice_scan_out[0]),
    .ld_in_valid  (ld_in_valid[0]),
    .ld_in_half   (ld_in_half[0]),
    .ld_in_kind   (ld_in_kind[0]),
    .ld_in_slot   (ld_in_slot[0]),
    .ld_in_token  (ld_in_token[0]),
    .ld_in_data   (ld_in_data[0]),
    .ld_out_valid (ld_out_valid[0]),
    .ld_out_half  (ld_out_half[0]),
    .ld_out_kind  (ld_out_kind[0]),
    .ld_out_slot  (ld_out_slot[0]),
    .ld_out_token (ld_out_token[0]),
    .ld_out_data  (ld_out_data[0]),
    .rs_in_valid  (rs_in_valid[0]),
    .rs_in_data   (rs_in_data[0]),
    .rs_out_valid (rs_out_valid[0]),
    .rs_out_data  (rs_out_data[0]),
    .rs_send      (rs_send),
    .rs_ready     (rs_ready[0]),
    .qb_valid     (qb_column_valid[3]),
    .qb_beat      (qb_column_beat[3]),
    .qb_branch    (qb_column_branch[3]),
    .qb_set       (qb_column_set[3]),
    .qb_data      (qb_column_data[3]),
    .sc_valid     (sc_valid[1]),
    .sc_slot      (sc_slot[1]),
    .sc_branch    (sc_branch[1]),
    .sc_set       (sc_set[1]),
    .sc_dual      (sc_dual[1]),
    .ps_valid     (ps_valid[0]),
    .ps_data      (ps_data[0]),
    .pv_valid     (pv_valid[1]),
    .pv_token     (pv_token[1]),
    .pv_skip      (pv_skip[1]),
    .pv_prob      (pv_prob[1]),
    .pv_scale     (pv_scale[1]),
    .pv_slot      (pv_slot[1]),
    .pv_branch    (pv_branch[1]),
    .pv_first     (pv_first[1]),
    .pv_last      (pv_last[1])
  );

  kvb_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .slice_id     (3'd1),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[1]),
    .scan_out     (slice_scan_out[1]),
    .ld_in_valid  (ld_in_valid[1]),
    .ld_in_half   (ld_in_half[1]),
    .ld_in_kind   (ld_in_kind[1]),
    .ld_in_slot   (ld_in_slot[1]),
    .ld_in_token  (ld_in_token[1]),
    .ld_in_data   (ld_in_data[1]),
    .ld_out_valid (ld_out_valid[1]),
    .ld_out_half  (ld_out_half[1]),
    .ld_out_kind  (ld_out_kind[1]),
    .ld_out_slot  (ld_out_slot[1]),
    .ld_out_token (ld_out_token[1]),
    .ld_out_data  (ld_out_data[1]),
    .rs_in_valid  (rs_in_valid[1]),
    .rs_in_data   (rs_in_data[1]),
    .rs_out_valid (rs_out_valid[1]),
    .rs_out_data  (rs_out_data[1]),
    .rs_send      (rs_send),
    .rs_ready     (rs_ready[1]),
    .qb_valid     (qb_column_valid[2]),
    .qb_beat      (qb_column_beat[2]),
    .qb_branch    (qb_column_branch[2]),
    .qb_set       (qb_column_set[2]),
    .qb_data      (qb_column_data[2]),
    .sc_valid     (sc_valid[1]),
    .sc_slot      (sc_slot[1]),
    .sc_branch    (sc_branch[1]),
    .sc_set       (sc_set[1]),
    .sc_dual      (sc_dual[1]),
    .ps_valid     (ps_valid[1]),
    .ps_data      (ps_data[1]),
    .pv_valid     (pv_valid[1]),
    .pv_token     (pv_token[1]),
    .pv_skip      (pv_skip[1]),
    .pv_prob      (pv_prob[1]),
    .pv_scale     (pv_scale[1]),
    .pv_slot      (pv_slot[1]),
    .pv_branch    (pv_branch[1]),
    .pv_first     (pv_first[1]),
    .pv_last      (pv_last[1])
  );

  kvb_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .slice_id     (3'd2),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[2]),
    .scan_out     (slice_scan_out[2]),
    .ld_in_valid  (ld_in_valid[2]),
    .ld_in_half   (ld_in_half[2]),
    .ld_in_kind   (ld_in_kind[2]),
    .ld_in_slot   (ld_in_slot[2]),
    .ld_in_token  (ld_in_token[2]),
    .ld_in_data   (ld_in_data[2]),
    .ld_out_valid (ld_out_valid[2]),
    .ld_out_half  (ld_out_half[2]),
    .ld_out_kind  (ld_out_kind[2]),
    .ld_out_slot  (ld_out_slot[2]),
    .ld_out_token (ld_out_token[2]),
    .ld_out_data  (ld_out_data[2]),
    .rs_in_valid  (rs_in_valid[2]),
    .rs_in_data   (rs_in_data[2]),
    .rs_out_valid (rs_out_valid[2]),
    .rs_out_data  (rs_out_data[2]),
    .rs_send      (rs_send),
    .rs_ready     (rs_ready[2]),
    .qb_valid     (qb_column_valid[1]),
    .qb_beat      (qb_column_beat[1]),
    .qb_branch    (qb_column_branch[1]),
    .qb_set       (qb_column_set[1]),
    .qb_data      (qb_column_data[1]),
    .sc_valid     (sc_valid[0]),
    .sc_slot      (sc_slot[0]),
    .sc_branch    (sc_branch[0]),
    .sc_set       (sc_set[0]),
    .sc_dual      (sc_dual[0]),
    .ps_valid     (ps_valid[2]),
    .ps_data      (ps_data[2]),
    .pv_valid     (pv_valid[0]),
    .pv_token     (pv_token[0]),
    .pv_skip      (pv_skip[0]),
    .pv_prob      (pv_prob[0]),
    .pv_scale     (pv_scale[0]),
    .pv_slot      (pv_slot[0]),
    .pv_branch    (pv_branch[0]),
    .pv_first     (pv_first[0]),
    .pv_last      (pv_last[0])
  );

  kvb_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .slice_id     (3'd3),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[3]),
    .scan_out     (slice_scan_out[3]),
    .ld_in_valid  (ld_in_valid[3]),
    .ld_in_half   (ld_in_half[3]),
    .ld_in_kind   (ld_in_kind[3]),
    .ld_in_slot   (ld_in_slot[3]),
    .ld_in_token  (ld_in_token[3]),
    .ld_in_data   (ld_in_data[3]),
    .ld_out_valid (ld_out_valid[3]),
    .ld_out_half  (ld_out_half[3]),
    .ld_out_kind  (ld_out_kind[3]),
    .ld_out_slot  (ld_out_slot[3]),
    .ld_out_token (ld_out_token[3]),
    .ld_out_data  (ld_out_data[3]),
    .rs_in_valid  (rs_in_valid[3]),
    .rs_in_data   (rs_in_data[3]),
    .rs_out_valid (rs_out_valid[3]),
    .rs_out_data  (rs_out_data[3]),
    .rs_send      (rs_send),
    .rs_ready     (rs_ready[3]),
    .qb_valid     (qb_column_valid[0]),
    .qb_beat      (qb_column_beat[0]),
    .qb_branch    (qb_column_branch[0]),
    .qb_set       (qb_column_set[0]),
    .qb_data      (qb_column_data[0]),
    .sc_valid     (sc_valid[0]),
    .sc_slot      (sc_slot[0]),
    .sc_branch    (sc_branch[0]),
    .sc_set       (sc_set[0]),
    .sc_dual      (sc_dual[0]),
    .ps_valid     (ps_valid[3]),
    .ps_data      (ps_data[3]),
    .pv_valid     (pv_valid[0]),
    .pv_token     (pv_token[0]),
    .pv_skip      (pv_skip[0]),
    .pv_prob      (pv_prob[0]),
    .pv_scale     (pv_scale[0]),
    .pv_slot      (pv_slot[0]),
    .pv_branch    (pv_branch[0]),
    .pv_first     (pv_first[0]),
    .pv_last      (pv_last[0])
  );

  kvb_slice u_slice_4 (
    .clk          (clk),
    .rst_n        (slice_rst_n[4]),
    .slice_id     (3'd4),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[4]),
    .scan_out     (slice_scan_out[4]),
    .ld_in_valid  (ld_in_valid[4]),
    .ld_in_half   (ld_in_half[4]),
    .ld_in_kind   (ld_in_kind[4]),
    .ld_in_slot   (ld_in_slot[4]),
    .ld_in_token  (ld_in_token[4]),
    .ld_in_data   (ld_in_data[4]),
    .ld_out_valid (ld_out_valid[4]),
    .ld_out_half  (ld_out_half[4]),
    .ld_out_kind  (ld_out_kind[4]),
    .ld_out_slot  (ld_out_slot[4]),
    .ld_out_token (ld_out_token[4]),
    .ld_out_data  (ld_out_data[4]),
    .rs_in_valid  (rs_in_valid[4]),
    .rs_in_data   (rs_in_data[4]),
    .rs_out_valid (rs_out_valid[4]),
    .rs_out_data  (rs_out_data[4]),
    .rs_send      (rs_send),
    .rs_ready     (rs_ready[4]),
    .qb_valid     (qb_column_valid[3]),
    .qb_beat      (qb_column_beat[3]),
    .qb_branch    (qb_column_branch[3]),
    .qb_set       (qb_column_set[3]),
    .qb_data      (qb_column_data[3]),
    .sc_valid     (sc_valid[1]),
    .sc_slot      (sc_slot[1]),
    .sc_branch    (sc_branch[1]),
    .sc_set       (sc_set[1]),
    .sc_dual      (sc_dual[1]),
    .ps_valid     (ps_valid[4]),
    .ps_data      (ps_data[4]),
    .pv_valid     (pv_valid[1]),
    .pv_token     (pv_token[1]),
    .pv_skip      (pv_skip[1]),
    .pv_prob      (pv_prob[1]),
    .pv_scale     (pv_scale[1]),
    .pv_slot      (pv_slot[1]),
    .pv_branch    (pv_branch[1]),
    .pv_first     (pv_first[1]),
    .pv_last      (pv_last[1])
  );

  kvb_slice u_slice_5 (
    .clk          (clk),
    .rst_n        (slice_rst_n[5]),
    .slice_id     (3'd5),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[5]),
    .scan_out     (slice_scan_out[5]),
    .ld_in_valid  (ld_in_valid[5]),
    .ld_in_half   (ld_in_half[5]),
    .ld_in_kind   (ld_in_kind[5]),
    .ld_in_slot   (ld_in_slot[5]),
    .ld_in_token  (ld_in_token[5]),
    .ld_in_data   (ld_in_data[5]),
    .ld_out_valid (ld_out_valid[5]),
    .ld_out_half  (ld_out_half[5]),
    .ld_out_kind  (ld_out_kind[5]),
    .ld_out_slot  (ld_out_slot[5]),
    .ld_out_token (ld_out_token[5]),
    .ld_out_data  (ld_out_data[5]),
    .rs_in_valid  (rs_in_valid[5]),
    .rs_in_data   (rs_in_data[5]),
    .rs_out_valid (rs_out_valid[5]),
    .rs_out_data  (rs_out_data[5]),
    .rs_send      (rs_send),
    .rs_ready     (rs_ready[5]),
    .qb_valid     (qb_column_valid[2]),
    .qb_beat      (qb_column_beat[2]),
    .qb_branch    (qb_column_branch[2]),
    .qb_set       (qb_column_set[2]),
    .qb_data      (qb_column_data[2]),
    .sc_valid     (sc_valid[1]),
    .sc_slot      (sc_slot[1]),
    .sc_branch    (sc_branch[1]),
    .sc_set       (sc_set[1]),
    .sc_dual      (sc_dual[1]),
    .ps_valid     (ps_valid[5]),
    .ps_data      (ps_data[5]),
    .pv_valid     (pv_valid[1]),
    .pv_token     (pv_token[1]),
    .pv_skip      (pv_skip[1]),
    .pv_prob      (pv_prob[1]),
    .pv_scale     (pv_scale[1]),
    .pv_slot      (pv_slot[1]),
    .pv_branch    (pv_branch[1]),
    .pv_first     (pv_first[1]),
    .pv_last      (pv_last[1])
  );

  kvb_slice u_slice_6 (
    .clk          (clk),
    .rst_n        (slice_rst_n[6]),
    .slice_id     (3'd6),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[6]),
    .scan_out     (slice_scan_out[6]),
    .ld_in_valid  (ld_in_valid[6]),
    .ld_in_half   (ld_in_half[6]),
    .ld_in_kind   (ld_in_kind[6]),
    .ld_in_slot   (ld_in_slot[6]),
    .ld_in_token  (ld_in_token[6]),
    .ld_in_data   (ld_in_data[6]),
    .ld_out_valid (ld_out_valid[6]),
    .ld_out_half  (ld_out_half[6]),
    .ld_out_kind  (ld_out_kind[6]),
    .ld_out_slot  (ld_out_slot[6]),
    .ld_out_token (ld_out_token[6]),
    .ld_out_data  (ld_out_data[6]),
    .rs_in_valid  (rs_in_valid[6]),
    .rs_in_data   (rs_in_data[6]),
    .rs_out_valid (rs_out_valid[6]),
    .rs_out_data  (rs_out_data[6]),
    .rs_send      (rs_send),
    .rs_ready     (rs_ready[6]),
    .qb_valid     (qb_column_valid[1]),
    .qb_beat      (qb_column_beat[1]),
    .qb_branch    (qb_column_branch[1]),
    .qb_set       (qb_column_set[1]),
    .qb_data      (qb_column_data[1]),
    .sc_valid     (sc_valid[0]),
    .sc_slot      (sc_slot[0]),
    .sc_branch    (sc_branch[0]),
    .sc_set       (sc_set[0]),
    .sc_dual      (sc_dual[0]),
    .ps_valid     (ps_valid[6]),
    .ps_data      (ps_data[6]),
    .pv_valid     (pv_valid[0]),
    .pv_token     (pv_token[0]),
    .pv_skip      (pv_skip[0]),
    .pv_prob      (pv_prob[0]),
    .pv_scale     (pv_scale[0]),
    .pv_slot      (pv_slot[0]),
    .pv_branch    (pv_branch[0]),
    .pv_first     (pv_first[0]),
    .pv_last      (pv_last[0])
  );

  kvb_slice u_slice_7 (
    .clk          (clk),
    .rst_n        (slice_rst_n[7]),
    .slice_id     (3'd7),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[7]),
    .scan_out     (slice_scan_out[7]),
    .ld_in_valid  (ld_in_valid[7]),
    .ld_in_half   (ld_in_half[7]),
    .ld_in_kind   (ld_in_kind[7]),
    .ld_in_slot   (ld_in_slot[7]),
    .ld_in_token  (ld_in_token[7]),
    .ld_in_data   (ld_in_data[7]),
    .ld_out_valid (ld_out_valid[7]),
    .ld_out_half  (ld_out_half[7]),
    .ld_out_kind  (ld_out_kind[7]),
    .ld_out_slot  (ld_out_slot[7]),
    .ld_out_token (ld_out_token[7]),
    .ld_out_data  (ld_out_data[7]),
    .rs_in_valid  (rs_in_valid[7]),
    .rs_in_data   (rs_in_data[7]),
    .rs_out_valid (rs_out_valid[7]),
    .rs_out_data  (rs_out_data[7]),
    .rs_send      (rs_send),
    .rs_ready     (rs_ready[7]),
    .qb_valid     (qb_column_valid[0]),
    .qb_beat      (qb_column_beat[0]),
    .qb_branch    (qb_column_branch[0]),
    .qb_set       (qb_column_set[0]),
    .qb_data      (qb_column_data[0]),
    .sc_valid     (sc_valid[0]),
    .sc_slot      (sc_slot[0]),
    .sc_branch    (sc_branch[0]),
    .sc_set       (sc_set[0]),
    .sc_dual      (sc_dual[0]),
    .ps_valid     (ps_valid[7]),
    .ps_data      (ps_data[7]),
    .pv_valid     (pv_valid[0]),
    .pv_token     (pv_token[0]),
    .pv_skip      (pv_skip[0]),
    .pv_prob      (pv_prob[0]),
    .pv_scale     (pv_scale[0]),
    .pv_slot      (pv_slot[0]),
    .pv_branch    (pv_branch[0]),
    .pv_first     (pv_first[0]),
    .pv_last      (pv_last[0])
  );

  // ---------------------------------------------------------------- score columns

  // Columns are chained toward the centre: (P3 + P7) + (P2 + P6) on the west
  // side and (P1 + P5) + (P0 + P4) on the east side.
  kvb_score_column #(.CHAIN(1'b0)) u_column_3 (
    .clk           (clk),
    .rst_n         (unit_rst_n[3]),
    .north_valid   (ps_valid[3]),
    .north_partial (ps_data[3]),
    .south_valid   (ps_valid[7]),
    .south_partial (ps_data[7]),
    .chain_valid   (1'b0),
    .chain_sum     (32'd0),
    .sum_valid     (column_3_valid),
    .sum           (column_3_sum)
  );

  kvb_score_column #(.CHAIN(1'b1)) u_column_2 (
    .clk           (clk),
    .rst_n         (unit_rst_n[4]),
    .north_valid   (ps_valid[2]),
    .north_partial (ps_data[2]),
    .south_valid   (ps_valid[6]),
    .south_partial (ps_data[6]),
    .chain_valid   (column_3_valid),
    .chain_sum     (column_3_sum),
    .sum_valid     (west_valid),
    .sum           (west_sum)
  );

  kvb_score_column #(.CHAIN(1'b0)) u_column_0 (
    .clk           (clk),
    .rst_n         (unit_rst_n[5]),
    .north_valid   (ps_valid[0]),
    .north_partial (ps_data[0]),
    .south_valid   (ps_valid[4]),
    .south_partial (ps_data[4]),
    .chain_valid   (1'b0),
    .chain_sum     (32'd0),
    .sum_valid     (column_0_valid),
    .sum           (column_0_sum)
  );

  kvb_score_column #(.CHAIN(1'b1)) u_column_1 (
    .clk           (clk),
    .rst_n         (unit_rst_n[6]),
    .north_valid   (ps_valid[1]),
    .north_partial (ps_data[1]),
    .south_valid   (ps_valid[5]),
    .south_partial (ps_data[5]),
    .chain_valid   (column_0_valid),
    .chain_sum     (column_0_sum),
    .sum_valid     (east_valid),
    .sum           (east_sum)
  );

  // ---------------------------------------------------------------- centre

  // The descriptor stage, the table and arbiter, the column sum stages, the
  // softmax, the result order stage and the central gap's query bus stage
  // form the centre partition.
  kvb_centre u_centre (
    .clk              (clk),
    .rst_n            (unit_rst_n[7]),
    .run              (unit_run[3]),
    .scan_en          (scan_en),
    .scan_in          (centre_scan_in),
    .scan_out         (centre_scan_out),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_malformed   (desc_malformed),
    .slot_free        (slot_free),
    .k_complete_valid (k_complete_valid),
    .k_complete_slot  (k_complete_slot),
    .v_written_valid  (v_written_valid),
    .v_written_slot   (v_written_slot),
    .k_quiet          (k_quiet),
    .query_load_valid (query_load_valid),
    .query_load_entry (query_load_entry),
    .query_done_valid (query_done_valid),
    .query_done_entry (query_done_entry),
    .query_busy       (query_busy),
    .credit_return    (result_sent),
    .grant_valid      (grant_valid),
    .grant_dual       (grant_dual),
    .busy_slots       (busy_slots),
    .credits          (credits),
    .pairs_idle       (pairs_idle),
    .sc_valid         (sc_valid),
    .sc_slot          (sc_slot),
    .sc_branch        (sc_branch),
    .sc_set           (sc_set),
    .sc_dual          (sc_dual),
    .west_valid       (west_valid),
    .west_sum         (west_sum),
    .east_valid       (east_valid),
    .east_sum         (east_sum),
    .pv_valid         (pv_valid),
    .pv_token         (pv_token),
    .pv_skip          (pv_skip),
    .pv_prob          (pv_prob),
    .pv_scale         (pv_scale),
    .pv_slot          (pv_slot),
    .pv_branch        (pv_branch),
    .pv_first         (pv_first),
    .pv_last          (pv_last),
    .last_strobe      (last_strobe),
    .last_first       (last_first),
    .info_valid       (info_valid),
    .info_branch      (info_branch),
    .info_tag         (info_tag),
    .ld_in_valid      (centre_ld_in_valid),
    .ld_in_half       (centre_ld_in_half),
    .ld_in_kind       (centre_ld_in_kind),
    .ld_in_slot       (centre_ld_in_slot),
    .ld_in_token      (centre_ld_in_token),
    .ld_in_data       (centre_ld_in_data),
    .ld_out_valid     (centre_ld_out_valid),
    .ld_out_half      (centre_ld_out_half),
    .ld_out_kind      (centre_ld_out_kind),
    .ld_out_slot      (centre_ld_out_slot),
    .ld_out_token     (centre_ld_out_token),
    .ld_out_data      (centre_ld_out_data),
    .rs_in_valid      (centre_rs_in_valid),
    .rs_in_data       (centre_rs_in_data),
    .rs_out_valid     (centre_rs_out_valid),
    .rs_out_data      (centre_rs_out_data),
    .qb_in_valid      (qb_column_valid[1]),
    .qb_in_beat       (qb_column_beat[1]),
    .qb_in_branch     (qb_column_branch[1]),
    .qb_in_set        (qb_column_set[1]),
    .qb_in_data       (qb_column_data[1]),
    .qb_out_valid     (qb_column_valid[2]),
    .qb_out_beat      (qb_column_beat[2]),
    .qb_out_branch    (qb_column_branch[2]),
    .qb_out_set       (qb_column_set[2]),
    .qb_out_data      (qb_column_data[2])
  );

  // ---------------------------------------------------------------- egress

  kvb_egress u_egress (
    .clk         (clk),
    .rst_n       (unit_rst_n[8]),
    .port_rst_n  (out_entry_n),
    .run         (unit_run[4]),
    .scan_en     (scan_en),
    .rs_ready    (rs_ready[0]),
    .rs_send     (rs_send),
    .last_strobe (last_strobe),
    .last_first  (last_first),
    .north_valid (rs_out_valid[0]),
    .north_data  (rs_out_data[0]),
    .south_valid (rs_out_valid[4]),
    .south_data  (rs_out_data[4]),
    .info_valid  (info_valid),
    .info_branch (info_branch),
    .info_tag    (info_tag),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready & out_ready_entry_n),
    .out_tdata   (out_tdata),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .result_sent (result_sent)
  );

  // ---------------------------------------------------------------- registers

  kvb_regs u_regs (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_q_n),
    .clk          (clk),
    .rst_n        (unit_rst_n[9]),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready_q),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready_q),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid_q),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready_q),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid_q),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .pair_event   (grant_valid),
    .block_event  (block_event),
    .result_event (result_sent),
    .error_event  (error_event),
    .busy_slots   (busy_slots),
    .credits      (credits),
    .idle         (busy_slots == 16'h0000 && pairs_idle && credits == 3'd4)
  );

  // ---------------------------------------------------------------- scan

  // Partition chains
  // Chain j runs through chain j of every partition, along the north row,
  // through the centre and back along the south row. Chains 0 and 1 start at
  // the west end and chains 2 and 3 at the east end, so each chain enters at
  // the slice nearest its own quarter and every hop is one slice long.
  assign slice_scan_in[3] = {slice_scan_out[2][3:2], scan_in[1:0]};
  assign slice_scan_in[2] = {centre_scan_out[3:2], slice_scan_out[3][1:0]};
  assign centre_scan_in = {slice_scan_out[1][3:2], slice_scan_out[2][1:0]};
  assign slice_scan_in[1] = {slice_scan_out[0][3:2], centre_scan_out[1:0]};
  assign slice_scan_in[0] = {scan_in[3:2], slice_scan_out[1][1:0]};
  assign slice_scan_in[4] = {slice_scan_out[5][3:2], slice_scan_out[0][1:0]};
  assign slice_scan_in[5] = {slice_scan_out[6][3:2], slice_scan_out[4][1:0]};
  assign slice_scan_in[6] = {slice_scan_out[7][3:2], slice_scan_out[5][1:0]};
  assign slice_scan_in[7] = {slice_scan_out[3][3:2], slice_scan_out[6][1:0]};

  // Chains of the top's own registers
  // Chain 4 (reg_clk) and chains 5 and 6 (clk) are stitched in the layout
  // flow, so their outputs stay low until then.
  assign scan_out = {3'd0, slice_scan_out[4][3:2], slice_scan_out[7][1:0]};

  // ---------------------------------------------------------------- checks

  // The eight slices run the same commands in the same cycle
  assert property (@(posedge clk) disable iff (unit_run[3] !== 1'b1) ps_valid == 8'h00 || ps_valid == 8'hFF);
  assert property (@(posedge clk) disable iff (unit_run[3] !== 1'b1) rs_ready == 8'h00 || rs_ready == 8'hFF);

endmodule
