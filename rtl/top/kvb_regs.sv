// AXI4-Lite registers

module kvb_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [7:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  input  logic        pair_event,
  input  logic        block_event,
  input  logic        result_event,
  input  logic [4:0]  error_event,
  input  logic [15:0] busy_slots,
  input  logic [2:0]  credits,
  input  logic        idle
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h0C;
  localparam logic [7:0] ADDRESS_PAIRS = 8'h10;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h14;
  localparam logic [7:0] ADDRESS_RESULTS = 8'h18;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h1C;

  localparam logic [31:0] ID_VALUE = {16'h4B56, 8'd1, 8'(kvb_pkg::LANES)};

  // ---------------------------------------------------------------- core side

  logic [1:0]  command_level;
  logic [1:0]  command_seen;
  logic [2:0]  clear_counters;
  logic        clear_errors;
  logic [31:0] pairs;
  logic [31:0] blocks;
  logic [31:0] results;
  logic [4:0]  errors;
  logic [20:0] status;

  // The edge detector samples through the core reset, so a command written
  // during the reset has no edge left once the core comes out of it.
  always_ff @(posedge clk) begin
    command_seen <= command_level;
  end

  // Register the clears, so that the crossing ends at a flop. Each counter
  // has its own copy of the counter clear, to keep its fan-out at 32.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_counters <= 3'b000;
      clear_errors <= 1'b0;
    end else begin
      clear_counters <= {3{command_level[0] & ~command_seen[0]}};
      clear_errors <= command_level[1] & ~command_seen[1];
    end
  end

  // Register the events beside the counters. They come from the west strip,
  // the centre and the east strip, too far to reach an adder in the same cycle.
  logic       pair_seen;
  logic       block_seen;
  logic       result_seen;
  logic [4:0] error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_seen <= 1'b0;
      block_seen <= 1'b0;
      result_seen <= 1'b0;
      error_seen <= 5'd0;
    end else begin
      pair_seen <= pair_event;
      block_seen <= block_event;
      result_seen <= result_event;
      error_seen <= error_event;
    end
  end

  // Count every event, including one in the cycle of a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs <= 32'd0;
      blocks <= 32'd0;
      results <= 32'd0;
      errors <= 5'd0;
    end else begin
      pairs <= (clear_counters[0] ? 32'd0 : pairs) + {31'd0, pair_seen};
      blocks <= (clear_counters[1] ? 32'd0 : blocks) + {31'd0, block_seen};
      results <= (clear_counters[2] ? 32'd0 : results) + {31'd0, result_seen};
      errors <= (clear_errors ? 5'd0 : errors) | error_seen;
    end
  end

  always_ff @(posedge clk) begin
    status <= {idle, 1'b0, credits, busy_slots};
  end

  // ---------------------------------------------------------------- register side

  logic [31:0] scratch;

  // Write after both channels are seen, with no response waiting
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      command_level <= 2'b00;
      scratch <= 32'd0;
    end else begin
      command_level <= 2'b00;
      if (axil_awready) begin
        axil_awready <= 1'b0;
        axil_wready <= 1'b0;
        axil_bvalid <= 1'b1;
        if (axil_awaddr == ADDRESS_COMMAND && axil_wstrb[0]) begin
          command_level <= axil_wdata[1:0];
        end
        if (axil_awaddr == ADDRESS_SCRATCH) begin
          for (int i = 0; i < 4; i++) begin
            if (axil_wstrb[i]) begin
              scratch[8*i +: 8] <= axil_wdata[8*i +: 8];
            end
          end
        end
      end else if (axil_awvalid && axil_wvalid && !axil_bvalid) begin
        axil_awready <= 1'b1;
        axil_wready <= 1'b1;
      end
      if (axil_bvalid && axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  assign axil_bresp = 2'b00;

  // Read the core's held values directly, the two clocks being related
  logic [31:0] read_value;

  always_comb begin
    case (axil_araddr)
      ADDRESS_ID:      read_value = ID_VALUE;
      ADDRESS_STATUS:  read_value = {11'd0, status};
      ADDRESS_ERRORS:  read_value = {27'd0, errors};
      ADDRESS_PAIRS:   read_value = pairs;
      ADDRESS_BLOCKS:  read_value = blocks;
      ADDRESS_RESULTS: read_value = results;
      ADDRESS_SCRATCH: read_value = scratch;
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      if (axil_arready) begin
        axil_arready <= 1'b0;
        axil_rvalid <= 1'b1;
      end else if (axil_arvalid && !axil_rvalid) begin
        axil_arready <= 1'b1;
      end
      if (axil_rvalid && axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (axil_arready) begin
      axil_rdata <= read_value;
    end
  end

  assign axil_rresp = 2'b00;

endmodule
