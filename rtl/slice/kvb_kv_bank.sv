// KV bank with write buffer

module kvb_kv_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_slot,
  input  logic        fill_valid,
  input  logic [7:0]  fill_address,
  input  logic [63:0] fill_data,
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  output logic        write_fire,
  output logic [7:0]  write_address
);

  // Write buffer
  logic [1:0][7:0]  entry_address;
  logic [1:0][63:0] entry_data;
  logic             head;
  logic             tail;
  logic [1:0]       count;

  assign write_fire = write_slot & !read_valid & (count != 2'd0);
  assign write_address = entry_address[head];

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      entry_address[tail] <= fill_address;
      entry_data[tail] <= fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
      count <= 2'd0;
    end else begin
      if (fill_valid) begin
        tail <= !tail;
      end
      if (write_fire) begin
        head <= !head;
      end
      count <= count + 2'(fill_valid) - 2'(write_fire);
    end
  end

  // Macro port
  logic        macro_enable;
  logic [7:0]  macro_address;
  logic [63:0] macro_data;

  assign macro_enable = read_valid | write_fire;
  assign macro_address = read_valid ? read_address : entry_address[head];

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write_fire),
    .addr_in (macro_address),
    .wd_in   (entry_data[head]),
    .rd_out  (macro_data)
  );

  // Register the read word
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    fill_valid |-> (count != 2'd2) || write_fire);

endmodule
