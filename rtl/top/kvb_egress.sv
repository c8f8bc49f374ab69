// Egress strip

module kvb_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         scan_en,

  input  logic         rs_ready,
  output logic         rs_send,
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
  logic [1:0] send_gap;
  logic       send_next;
  logic [1:0] north_index;
  logic [1:0] south_index;
  logic [7:0] captured;
  logic [2:0] out_beat;
  logic       arriving;
  logic       load;

  // Move one result at a time onto the chains
  // The shown beat is read from the buffer, so the next result waits until
  // the last beat has left.
  assign send_next = run && !active && !out_tvalid && !rs_send && rs_ready && send_gap == 2'd0 && info_count != 3'd0;

  // A beat is offered from the cycle after it reaches the buffer
  assign arriving = out_beat[2] ? (south_valid && south_index == out_beat[1:0]) : (north_valid && north_index == out_beat[1:0]);
  assign load = active && (captured[out_beat] || arriving) && (!out_tvalid || out_tready);
  assign info_pop = load && out_beat == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_send <= 1'b0;
      active <= 1'b0;
      send_gap <= 2'd0;
      north_index <= 2'd0;
      south_index <= 2'd0;
      captured <= 8'h00;
      out_beat <= 3'd0;
    end else begin
      rs_send <= send_next;
      if (send_next) begin
        send_gap <= 2'd3;
      end else if (send_gap != 2'd0) begin
        send_gap <= send_gap - 2'd1;
      end
      if (send_next) begin
        active <= 1'b1;
        north_index <= 2'd0;
        south_index <= 2'd0;
        captured <= 8'h00;
        out_beat <= 3'd0;
      end else begin
        if (info_pop) begin
          active <= 1'b0;
        end
        if (load) begin
          out_beat <= out_beat + 3'd1;
        end
        if (north_valid) begin
          north_index <= north_index + 2'd1;
          captured[{1'b0, north_index}] <= 1'b1;
        end
        if (south_valid) begin
          south_index <= south_index + 2'd1;
          captured[{1'b1, south_index}] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- result buffer

  logic                 buffer_clk;
  logic [7:0][255:0]    buffer;

  kvb_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (~run | active),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (north_valid) begin
      buffer[{1'b0, north_index}] <= north_data;
    end
    if (south_valid) begin
      buffer[{1'b1, south_index}] <= south_data;
    end
    if (load) begin
      out_tuser <= info_queue[info_read];
    end
  end

  // ---------------------------------------------------------------- output

  logic [2:0] shown_beat;

  assign out_tdata = buffer[shown_beat];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      out_tlast <= 1'b0;
      shown_beat <= 3'd0;
      result_sent <= 1'b0;
    end else begin
      if (load) begin
        out_tvalid <= 1'b1;
        out_tlast <= out_beat == 3'd7;
        shown_beat <= out_beat;
      end else if (out_tready) begin
        out_tvalid <= 1'b0;
      end
      result_sent <= out_tvalid & out_tready & out_tlast;
    end
  end

  // ---------------------------------------------------------------- checks

  // AXI4-Stream: a beat on offer holds until it is taken
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata) && $stable(out_tlast) && $stable(out_tuser));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) send_next |-> !north_valid && !south_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) north_valid |-> active && !captured[{1'b0, north_index}]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) info_push |-> info_count != 3'd4 || info_pop);

endmodule
