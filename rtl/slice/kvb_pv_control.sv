// P x V strobe sequencer

module kvb_pv_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        pv_valid,
  input  logic [3:0]  pv_token,
  input  logic        pv_skip,
  input  logic [15:0] pv_prob,
  input  logic [15:0] pv_scale,
  input  logic [3:0]  pv_slot,
  input  logic [2:0]  pv_branch,
  input  logic        pv_first,
  input  logic        pv_last,
  output logic        v_read_valid,
  output logic [7:0]  v_read_address,
  output logic [15:0] lane_prob,
  output logic        lane_restart,
  output logic        lane_add_enable,
  output logic        capture_low,
  output logic        capture_high,
  output logic        rescale_start,
  output logic [2:0]  rescale_branch,
  output logic        rescale_first,
  output logic [15:0] rescale_scale,
  output logic        end_start,
  output logic [2:0]  end_branch,
  output logic        end_first,
  output logic        end_last,
  output logic [15:0] end_recip,
  output logic        clock_enable,
  output logic        in_flight
);

  // Start the rescale late enough that the previous pair of the same branch has written its accumulators back.
  localparam logic [4:0] RESCALE_DELAY = 5'd18;
  // Start the end sequence once the low half of the holding register is
  // written, also for a last strobe held over a write slot.
  localparam logic [2:0] END_DELAY = 3'd6;
  localparam int DEPTH = 6;

  // Hold a strobe that arrives on a write slot
  logic        read_slot;
  logic        pending;
  logic [3:0]  pending_token;
  logic        pending_skip;
  logic [15:0] pending_prob;
  logic [3:0]  pending_slot;

  assign read_slot = !phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= pv_valid & !read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (pv_valid) begin
      pending_token <= pv_token;
      pending_skip <= pv_skip;
      pending_prob <= pv_prob;
      pending_slot <= pv_slot;
    end
  end

  // Issue on the read slot, padding tokens without a read
  logic        issue;
  logic [3:0]  issue_token;
  logic        issue_skip;
  logic [15:0] issue_prob;
  logic [3:0]  issue_slot;

  assign issue = (pv_valid & read_slot) | pending;
  assign issue_token = pending ? pending_token : pv_token;
  assign issue_skip = pending ? pending_skip : pv_skip;
  assign issue_prob = pending ? pending_prob : pv_prob;
  assign issue_slot = pending ? pending_slot : pv_slot;

  assign v_read_valid = issue & !issue_skip;
  assign v_read_address = {issue_slot, issue_token};

  // Token pipeline, stage k is k cycles after the issue
  logic [DEPTH:1] stage_valid;
  logic [DEPTH:1] stage_skip;
  logic [DEPTH:1] stage_first;
  logic [DEPTH:1] stage_last;
  logic [15:0]    prob_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_skip <= {stage_skip[DEPTH-1:1], issue_skip};
    stage_first <= {stage_first[DEPTH-1:1], issue_token == 4'd0};
    stage_last <= {stage_last[DEPTH-1:1], issue_token == 4'd15};
    if (issue) begin
      prob_stage <= issue_prob;
    end
  end

  // Word registered at stage 2, dims 0-7 added at stage 3 and dims 8-15 at stage 4
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      lane_prob <= prob_stage;
    end
  end

  assign lane_restart = (stage_valid[3] & stage_first[3]) | (stage_valid[4] & stage_first[4]);
  assign lane_add_enable = (stage_valid[3] & !stage_skip[3]) | (stage_valid[4] & !stage_skip[4]);
  assign capture_low = stage_valid[5] & stage_last[5];
  assign capture_high = stage_valid[6] & stage_last[6];

  // Pair context from token 0
  logic [4:0] rescale_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rescale_count <= 5'd0;
    end else if (pv_valid && pv_token == 4'd0) begin
      rescale_count <= RESCALE_DELAY;
    end else if (rescale_count != 5'd0) begin
      rescale_count <= rescale_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pv_valid && pv_token == 4'd0) begin
      rescale_branch <= pv_branch;
      rescale_first <= pv_first;
      rescale_scale <= pv_scale;
    end
  end

  assign rescale_start = rescale_count == 5'd1;

  // End context from token 15
  logic [2:0] end_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_count <= 3'd0;
    end else if (pv_valid && pv_token == 4'd15) begin
      end_count <= END_DELAY;
    end else if (end_count != 3'd0) begin
      end_count <= end_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pv_valid && pv_token == 4'd15) begin
      end_branch <= pv_branch;
      end_first <= pv_first;
      end_last <= pv_last;
      end_recip <= pv_scale;
    end
  end

  assign end_start = end_count == 3'd1;

  // Keep the accumulators clocked for the whole pair, so the two sums of a lane stay in step.
  logic pair_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_open <= 1'b0;
    end else if (pv_valid && pv_token == 4'd0) begin
      pair_open <= 1'b1;
    end else if (capture_high) begin
      pair_open <= 1'b0;
    end
  end

  assign in_flight = pv_valid | pending | pair_open | (|stage_valid);
  assign clock_enable = in_flight;

  // Strobe rules
  logic [3:0] expected_token;
  logic [5:0] since_first;
  logic       seen_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_token <= 4'd0;
      since_first <= 6'd0;
      seen_first <= 1'b0;
    end else begin
      if (pv_valid) begin
        expected_token <= pv_token + 4'd1;
      end
      if (pv_valid && pv_token == 4'd0) begin
        since_first <= 6'd1;
        seen_first <= 1'b1;
      end else if (since_first != 6'd63) begin
        since_first <= since_first + 6'd1;
      end
    end
  end

  a_strobe_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    pv_valid |-> !$past(pv_valid));

  a_token_order: assert property (@(posedge clk) disable iff (!rst_n)
    pv_valid |-> pv_token == expected_token);

  a_pair_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    pv_valid && pv_token == 4'd0 && seen_first |-> since_first >= 6'd32);

  a_pair_constant: assert property (@(posedge clk) disable iff (!rst_n)
    pv_valid && pv_token != 4'd0 |-> pv_branch == rescale_branch && pv_first == rescale_first);

endmodule
