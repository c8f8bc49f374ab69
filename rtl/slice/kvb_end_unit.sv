// End-of-pair unit

module kvb_end_unit
  import kvb_pkg::*;
(
  input  logic             clk,
  input  logic             clk_data,
  input  logic             rst_n,
  input  logic             capture_low,
  input  logic             capture_high,
  input  logic [7:0][31:0] lane_sums,
  input  logic             rescale_start,
  input  logic [2:0]       rescale_branch,
  input  logic             rescale_first,
  input  logic [15:0]      rescale_scale,
  input  logic             end_start,
  input  logic [2:0]       end_branch,
  input  logic             end_first,
  input  logic             end_last,
  input  logic [15:0]      end_recip,
  output logic             acc_read_enable,
  output logic [5:0]       acc_read_address,
  input  logic [63:0]      acc_read_data,
  output logic             acc_write_enable,
  output logic [5:0]       acc_write_address,
  output logic [63:0]      acc_write_data,
  output logic             result_write,
  output logic [1:0]       result_group,
  output logic [63:0]      result_data,
  output logic             result_push,
  output logic             clock_enable,
  output logic             branch_pending,
  output logic [2:0]       pending_branch
);

  // Rescale sequence
  logic       rescale_active;
  logic [2:0] rescale_word;
  logic [4:1] rescale_valid;
  logic [4:1][2:0] rescale_index;

  assign acc_read_enable = rescale_active;
  assign acc_read_address = {rescale_branch, rescale_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rescale_active <= 1'b0;
      rescale_word <= 3'd0;
      rescale_valid <= '0;
    end else begin
      if (rescale_start && !rescale_first) begin
        rescale_active <= 1'b1;
        rescale_word <= 3'd0;
      end else if (rescale_active) begin
        rescale_word <= rescale_word + 3'd1;
        if (rescale_word == 3'd7) begin
          rescale_active <= 1'b0;
        end
      end
      rescale_valid <= {rescale_valid[3:1], rescale_active};
    end
  end

  always_ff @(posedge clk) begin
    rescale_index <= {rescale_index[3:1], rescale_word};
  end

  // End sequence, four dims a cycle
  logic       end_active;
  logic [1:0] end_group;
  logic [3:0] group_valid;
  logic [3:0][1:0] group_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_active <= 1'b0;
      end_group <= 2'd0;
      group_valid <= '0;
    end else begin
      if (end_start) begin
        end_active <= 1'b1;
        end_group <= 2'd0;
      end else if (end_active) begin
        end_group <= end_group + 2'd1;
        if (end_group == 2'd3) begin
          end_active <= 1'b0;
        end
      end
      group_valid <= {group_valid[2:0], end_active};
    end
  end

  always_ff @(posedge clk) begin
    group_index <= {group_index[2:0], end_group};
  end

  // Write-back sequence, one word a cycle
  logic       writeback_active;
  logic [2:0] writeback_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      writeback_word <= 3'd0;
    end else begin
      if (group_valid[1] && group_index[1] == 2'd0 && !end_last) begin
        writeback_active <= 1'b1;
        writeback_word <= 3'd0;
      end else if (writeback_active) begin
        writeback_word <= writeback_word + 3'd1;
        if (writeback_word == 3'd7) begin
          writeback_active <= 1'b0;
        end
      end
    end
  end

  assign clock_enable = capture_low | capture_high | (|rescale_valid) | end_active | (|group_valid);

  // Holding register
  // After its group has been added, each entry takes the new accumulator and serves as the write-back buffer.
  logic [15:0][31:0] hold;
  logic [3:0][31:0]  sums;

  always_ff @(posedge clk_data) begin
    if (capture_low) begin
      hold[7:0] <= lane_sums;
    end
    if (capture_high) begin
      hold[15:8] <= lane_sums;
    end
    // Select the group by constant index, because the netlist reader drops a
    // variable part-select into a two-dimensional packed array.
    for (int part = 0; part < 4; part++) begin
      if (group_valid[1] && !end_last && group_index[1] == 2'(part)) begin
        hold[4*part +: 4] <= sums;
      end
    end
  end

  assign acc_write_enable = writeback_active;
  assign acc_write_address = {end_branch, writeback_word};
  assign acc_write_data = {hold[2*writeback_word+1], hold[2*writeback_word]};

  // Rescaled accumulators
  logic [63:0]       acc_word;
  logic [15:0][31:0] scaled;
  logic [3:0][31:0]  products;

  always_ff @(posedge clk_data) begin
    if (rescale_valid[1]) begin
      acc_word <= acc_read_data;
    end
    for (int word = 0; word < 8; word++) begin
      if (rescale_valid[4] && rescale_index[4] == 3'(word)) begin
        scaled[2*word] <= products[0];
        scaled[2*word+1] <= products[1];
      end
    end
  end

  // Adders
  // A first block adds -0, which leaves its block-local sums exactly as they are.
  for (genvar j = 0; j < 4; j++) begin : g_add
    kvb_fp32_add #(.STAGES(2)) u_add (
      .clk (clk_data),
      .a   (end_first ? FP32_NEG_ZERO : scaled[4*end_group+j]),
      .b   (hold[4*end_group+j]),
      .sum (sums[j])
    );
  end

  // Take a first and last block's sums straight to the multipliers
  // Its accumulators equal its block-local sums, so the adders are skipped
  // and its result is written a cycle earlier. Each multiplier has its own
  // copy of the select, because one flop driving 128 selects missed the clock.
  logic [3:0]       direct;
  logic [3:0][31:0] direct_sums;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct <= 4'b0000;
    end else begin
      direct <= {4{end_active & end_first & end_last}};
    end
  end

  always_ff @(posedge clk_data) begin
    if (end_active) begin
      for (int j = 0; j < 4; j++) begin
        direct_sums[j] <= hold[4*end_group+j];
      end
    end
  end

  // Multipliers
  // Two of them rescale the accumulators while the next pair runs, and all four apply the reciprocal.
  // The BF16 factors are registered a cycle ahead, because a select or a long wire in front of the
  // multiplier recoding missed the clock.
  logic             rescaling;
  logic [3:0][31:0] factors;
  logic [15:0]      shared_factor;
  logic [15:0]      recip_factor;

  assign rescaling = rescale_valid[2];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      factors[j] = direct[j] ? direct_sums[j] : sums[j];
    end
    if (rescaling) begin
      factors[0] = acc_word[31:0];
      factors[1] = acc_word[63:32];
    end
  end

  always_ff @(posedge clk_data) begin
    shared_factor <= rescale_valid[1] ? rescale_scale : end_recip;
    recip_factor <= end_recip;
  end

  for (genvar j = 0; j < 4; j++) begin : g_mul
    kvb_fp32_mul #(.STAGES(2)) u_mul (
      .clk     (clk_data),
      .a       (factors[j]),
      .b       ((j < 2) ? shared_factor : recip_factor),
      .product (products[j])
    );
  end

  // Round the result
  for (genvar j = 0; j < 4; j++) begin : g_round
    kvb_fp32_to_bf16 u_round (
      .a (products[j]),
      .y (result_data[16*j +: 16])
    );
  end

  assign result_write = end_last & (end_first ? group_valid[2] : group_valid[3]);
  assign result_group = end_first ? group_index[2] : group_index[3];
  assign result_push = result_write & (result_group == 2'd3);

  // Branch whose accumulators are still being written
  logic end_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else if (end_start) begin
      end_pending <= !end_last;
    end else if (writeback_active && writeback_word == 3'd7) begin
      end_pending <= 1'b0;
    end
  end

  assign branch_pending = end_pending;
  assign pending_branch = end_branch;

  a_multiplier_shared: assert property (@(posedge clk) disable iff (!rst_n)
    rescale_valid[2] |-> !group_valid[1]);

  a_direct_shared: assert property (@(posedge clk) disable iff (!rst_n)
    rescale_valid[2] |-> direct == 4'b0000);

  a_end_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    end_start |-> !end_active && !writeback_active);

endmodule
