// Score command sequencer

module kvb_score_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       phase,
  input  logic       sc_valid,
  input  logic [3:0] sc_slot,
  input  logic [2:0] sc_branch,
  input  logic       sc_set,
  input  logic       sc_dual,
  output logic       query_read_enable,
  output logic [5:0] query_read_address,
  output logic       query_load_low,
  output logic       query_load_high,
  output logic       k_read_valid,
  output logic [7:0] k_read_address,
  output logic       lane_high,
  output logic       lane_dual,
  output logic       final_dual,
  output logic       take_direct,
  output logic       take_delayed,
  output logic       ps_valid,
  output logic       clock_enable,
  output logic       tree_mode,
  output logic       dual_reading
);

  localparam int DEPTH = 13;

  // Query read, dims 0-7 then dims 8-15
  logic       query_second;
  logic [3:0] query_entry;

  assign query_read_enable = sc_valid | query_second;
  assign query_load_low = query_second;
  assign query_read_address = sc_valid ? {1'b0, sc_set, sc_branch, 1'b0} : {1'b0, query_entry, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_second <= 1'b0;
      query_load_high <= 1'b0;
    end else begin
      query_second <= sc_valid;
      query_load_high <= query_second;
    end
  end

  always_ff @(posedge clk) begin
    if (sc_valid) begin
      query_entry <= {sc_set, sc_branch};
    end
  end

  // K reads
  // Normal issue reads a token on every read slot, dual issue on every cycle.
  logic       read_slot;
  logic       start_now;
  logic       active;
  logic       active_dual;
  logic       active_early;
  logic [3:0] slot;
  logic [3:0] token;
  logic       step;

  assign read_slot = !phase;
  assign start_now = sc_valid & !sc_dual & read_slot;
  assign step = active & (active_dual | read_slot);

  assign k_read_valid = start_now | step;
  assign k_read_address = start_now ? {sc_slot, 4'd0} : {slot, token};
  assign dual_reading = active & active_dual;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (sc_valid) begin
      active <= 1'b1;
    end else if (step && token == 4'd15) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sc_valid) begin
      active_dual <= sc_dual;
      active_early <= start_now;
      slot <= sc_slot;
      token <= start_now ? 4'd1 : 4'd0;
    end else if (step) begin
      token <= token + 4'd1;
    end
  end

  // Token pipeline, stage k is k cycles after the K read
  logic [DEPTH:1] stage_valid;
  logic [DEPTH:1] stage_dual;
  logic [DEPTH:1] stage_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], k_read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_dual <= {stage_dual[DEPTH-1:1], step & active_dual};
    stage_early <= {stage_early[DEPTH-1:1], start_now | (step & active_early)};
  end

  // Word registered at stage 2, products at 3, trees at 9 and 10, partial at 11 or 12
  // The lane accumulators serve as the dims 8-15 tree of dual issue while any dual token is in flight.
  assign lane_dual = stage_valid[2] & stage_dual[2];
  assign lane_high = stage_valid[3] & !stage_dual[3];
  assign final_dual = stage_valid[9] & stage_dual[9];
  assign take_direct = (stage_valid[11] & stage_dual[11]) | (stage_valid[12] & !stage_dual[12] & !stage_early[12]);
  assign take_delayed = stage_valid[13] & !stage_dual[13] & stage_early[13];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
    end else begin
      ps_valid <= take_direct | take_delayed;
    end
  end

  assign clock_enable = sc_valid | query_second | query_load_high | active | (|stage_valid);
  assign tree_mode = |(stage_valid & stage_dual);

  a_command_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    sc_valid |-> !active && !query_second);

endmodule
