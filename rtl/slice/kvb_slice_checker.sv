// Slice protocol and fill checks

module kvb_slice_checker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fill_k,
  input  logic       k_write_fire,
  input  logic [7:0] k_write_address,
  input  logic       v_write_fire,
  input  logic [7:0] v_write_address,
  input  logic       k_read_valid,
  input  logic [7:0] k_read_address,
  input  logic       v_read_valid,
  input  logic [7:0] v_read_address,
  input  logic       sc_valid,
  input  logic       sc_dual,
  input  logic       dual_reading,
  input  logic       tree_mode,
  input  logic       pv_in_flight,
  input  logic       qb_write,
  input  logic       qb_second,
  input  logic       rs_send,
  input  logic       rs_ready,
  input  logic       rescale_start,
  input  logic       rescale_first,
  input  logic [2:0] rescale_branch,
  input  logic       branch_pending,
  input  logic [2:0] pending_branch
);

  // Words written per slot
  // These counters feed only the assertions below, so synthesis removes them. A fill writes its
  // tokens in order, and token 0 starts a new block in the slot.
  logic [15:0][4:0] k_written;
  logic [15:0][4:0] v_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_written <= '0;
      v_written <= '0;
    end else begin
      if (k_write_fire) begin
        k_written[k_write_address[7:4]] <= 5'(k_write_address[3:0]) + 5'd1;
        v_written[k_write_address[7:4]] <= 5'd0;
      end
      if (v_write_fire) begin
        v_written[v_write_address[7:4]] <= 5'(v_write_address[3:0]) + 5'd1;
      end
    end
  end

  a_k_fill_order: assert property (@(posedge clk) disable iff (!rst_n)
    k_write_fire && k_write_address[3:0] != 4'd0 |-> k_written[k_write_address[7:4]] == 5'(k_write_address[3:0]));

  a_v_fill_order: assert property (@(posedge clk) disable iff (!rst_n)
    v_write_fire |-> v_written[v_write_address[7:4]] == 5'(v_write_address[3:0]));

  a_k_read_after_fill: assert property (@(posedge clk) disable iff (!rst_n)
    k_read_valid |-> k_written[k_read_address[7:4]] > 5'(k_read_address[3:0]));

  a_v_read_after_fill: assert property (@(posedge clk) disable iff (!rst_n)
    v_read_valid |-> v_written[v_read_address[7:4]] > 5'(v_read_address[3:0]));

  // Dual issue window
  logic [4:0] since_k_fill;
  logic [4:0] since_dual;
  logic       seen_dual;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_k_fill <= 5'd31;
      since_dual <= 5'd31;
      seen_dual <= 1'b0;
    end else begin
      if (fill_k) begin
        since_k_fill <= 5'd0;
      end else if (since_k_fill != 5'd31) begin
        since_k_fill <= since_k_fill + 5'd1;
      end
      if (sc_valid && sc_dual) begin
        since_dual <= 5'd0;
        seen_dual <= 1'b1;
      end else if (since_dual != 5'd31) begin
        since_dual <= since_dual + 5'd1;
      end
    end
  end

  a_dual_no_pv: assert property (@(posedge clk) disable iff (!rst_n)
    sc_valid && sc_dual |-> !pv_in_flight);

  a_dual_no_fill_before: assert property (@(posedge clk) disable iff (!rst_n)
    sc_valid && sc_dual |-> since_k_fill >= 5'd8 && !fill_k);

  a_dual_no_fill_after: assert property (@(posedge clk) disable iff (!rst_n)
    fill_k && seen_dual |-> since_dual >= 5'd20);

  a_tree_no_pv: assert property (@(posedge clk) disable iff (!rst_n)
    tree_mode |-> !pv_in_flight);

  a_dual_no_pending_write: assert property (@(posedge clk) disable iff (!rst_n)
    dual_reading |-> !k_write_fire);

  // Query writes, result sends and rescale reads
  a_query_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    qb_write |-> !qb_second);

  a_send_ready: assert property (@(posedge clk) disable iff (!rst_n)
    rs_send |-> rs_ready);

  a_send_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    rs_send |-> !$past(rs_send, 1) && !$past(rs_send, 2) && !$past(rs_send, 3));

  a_rescale_after_writeback: assert property (@(posedge clk) disable iff (!rst_n)
    rescale_start && !rescale_first |-> !(branch_pending && pending_branch == rescale_branch));

endmodule
