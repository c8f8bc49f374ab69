// Egress strip

module kvb_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         run,
  input  logic         scan_en,

  input  logic         rs_ready,
  output logic         rs_send,
  input  logic         last_strobe,
  input  logic         last_first,
  input  logic         north_valid,
  input  logic [255:0] north_data,
  input  logic         south_valid,
  input  logic [255:0] south_data,

  input  logic         info_valid,
  input  logic [2:0]   info_branch,
  input  logic [15:0]  info_tag,

  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [255:0] out_tdata,
  output logic         out_tlast,
  output logic [18:0]  out_tuser,

  output logic         result_sent
);

  // ---------------------------------------------------------------- result order

  // Branch and tag of each granted last-block pair, in grant order
  logic        info_push;
  logic [18:0] info_in;
  logic [18:0] info_queue [4];
  logic [1:0]  info_read;
  logic [1:0]  info_write;
  logic [2:0]  info_count;
  logic        info_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_push <= 1'b0;
    end else begin
      info_push <= info_valid;
    end
  end

  always_ff @(posedge clk) begin
    info_in <= {info_tag, info_branch};
    if (info_push) begin
      info_queue[info_write] <= info_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_read <= 2'd0;
      info_write <= 2'd0;
      info_count <= 3'd0;
    end else begin
      info_read <= info_read + {1'b0, info_pop};
      info_write <= info_write + {1'b0, info_push};
      info_count <= info_count + {2'd0, info_push} - {2'd0, info_pop};
    end
  end

  // ---------------------------------------------------------------- result chain

  logic       active;
  logic       offer_valid;
  logic       offer_last;
  logic       send_next;
  logic [2:0] arrived;
  logic [2:0] out_beat;
  logic       north_now;
  logic       available;
  logic       load;
  logic       load_south;

  // A slice raises rs_ready 15 cycles after token 15 of a last block, or 14
  // when the block is also the first. Count down from that strobe, so that
  // rs_send can rise together with rs_ready instead of a cycle after it.
  logic [4:0] due_count;
  logic       due_now;

  assign due_now = due_count == 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_count <= 5'd0;
    end else if (last_strobe) begin
      due_count <= last_first ? 5'd13 : 5'd14;
    end else if (due_count != 5'd0) begin
      due_count <= due_count - 5'd1;
    end
  end

  // Move one result at a time onto the chains, once the last one has left
  assign send_next = run && !active && !offer_valid && !rs_send && (rs_ready || due_now) && info_count != 3'd0;

  // Both chains deliver one beat a cycle in the same cycles, north beats 0
  // to 3 and south beats 4 to 7. A north beat can go out from the chain in
  // the cycle it arrives, and a south beat once all four are in.
  assign north_now = north_valid && arrived[1:0] == out_beat[1:0];
  assign available = out_beat[2] ? arrived[2] : (arrived > out_beat || north_now);
  assign load = active && available && (!offer_valid || out_tready);
  assign load_south = load && out_beat[2];
  assign info_pop = load && out_beat == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_send <= 1'b0;
      active <= 1'b0;
      arrived <= 3'd0;
      out_beat <= 3'd0;
    end else begin
      rs_send <= send_next;
      if (send_next) begin
        active <= 1'b1;
        arrived <= 3'd0;
        out_beat <= 3'd0;
      end else begin
        if (info_pop) begin
          active <= 1'b0;
        end
        if (load) begin
          out_beat <= out_beat + 3'd1;
        end
        if (north_valid) begin
          arrived <= arrived + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- beat stores

  // North beats 1 to 3 wait in their own entries. Beat 0 always goes out
  // from the chain, because a result is sent only with the port empty.
  logic [3:1][255:0] north_store;

  for (genvar j = 1; j < 4; j++) begin : g_north_store
    kvb_gated_register #(.WIDTH(256)) u_beat (
      .clk         (clk),
      .enable      (~run | (north_valid & arrived[1:0] == 2'(j))),
      .test_enable (scan_en),
      .d           (north_data),
      .q           (north_store[j])
    );
  end

  // South beats shift in from the chain and out toward the port
  logic [3:0][255:0] south_queue;
  logic [3:0][255:0] south_next;

  assign south_next = {south_data, south_queue[3:1]};

  for (genvar i = 0; i < 4; i++) begin : g_south_queue
    kvb_gated_register #(.WIDTH(256)) u_beat (
      .clk         (clk),
      .enable      (~run | south_valid | load_south),
      .test_enable (scan_en),
      .d           (south_next[i]),
      .q           (south_queue[i])
    );
  end

  // ---------------------------------------------------------------- output

  logic         port_clk;
  logic [255:0] next_data;

  always_comb begin
    if (out_beat[2]) begin
      next_data = south_queue[0];
    end else if (north_now) begin
      next_data = north_data;
    end else if (out_beat[1:0] == 2'd1) begin
      next_data = north_store[1];
    end else if (out_beat[1:0] == 2'd2) begin
      next_data = north_store[2];
    end else begin
      next_data = north_store[3];
    end
  end

  kvb_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (~run | load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    out_tuser <= info_queue[info_read];
  end

  kvb_gated_register #(.WIDTH(256)) u_out_tdata (
    .clk         (clk),
    .enable      (~run | load),
    .test_enable (scan_en),
    .d           (next_data),
    .q           (out_tdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_last <= 1'b0;
      result_sent <= 1'b0;
    end else begin
      if (load) begin
        offer_valid <= 1'b1;
        offer_last <= out_beat == 3'd7;
      end else if (out_tready) begin
        offer_valid <= 1'b0;
      end
      result_sent <= offer_valid & out_tready & offer_last;
    end
  end

  // Drive out_tvalid and out_tlast from copies that load only their pins, so
  // that they are placed beside them. The valid copy also clears on the port's
  // own reset entry, a cycle before the core reset reaches the egress.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_tvalid <= 1'b0;
    end else if (load) begin
      out_tvalid <= 1'b1;
    end else if (out_tready) begin
      out_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tlast <= 1'b0;
    end else if (load) begin
      out_tlast <= out_beat == 3'd7;
    end
  end

  // ---------------------------------------------------------------- checks

  // AXI4-Stream: a beat on offer holds until it is taken
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata) && $stable(out_tlast) && $stable(out_tuser));

  // The port copies follow the internal ones outside reset
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_rst_n !== 1'b1)
    out_tvalid == offer_valid && out_tlast == offer_last);

  // The slices need rs_send with rs_ready and at least four cycles apart
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rs_send |-> rs_ready);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) due_now |=> rs_ready);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) last_strobe |-> due_count == 5'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rs_send |-> $past(rs_send, 1) == 1'b0 && $past(rs_send, 2) == 1'b0 && $past(rs_send, 3) == 1'b0);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) north_valid == south_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) send_next |-> !north_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) north_valid |-> active && !arrived[2]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) north_valid && arrived == 3'd0 |-> load);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load_south |-> !south_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) info_push |-> info_count != 3'd4 || info_pop);

endmodule
