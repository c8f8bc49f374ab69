// Result queue

module kvb_result_queue (
  input  logic         clk,
  input  logic         clk_data,
  input  logic         rst_n,
  input  logic         write,
  input  logic [1:0]   group,
  input  logic [63:0]  data,
  input  logic         push,
  input  logic         pop,
  output logic [255:0] head_data,
  output logic         ready
);

  logic [3:0][255:0] entries;
  logic [1:0]        head;
  logic [1:0]        tail;
  logic [2:0]        count;
  logic [2:0]        count_next;

  // Fill the tail entry a group at a time
  // Constant indices only: the netlist reader drops a variable part-select
  // into a two-dimensional packed array.
  always_ff @(posedge clk_data) begin
    for (int entry = 0; entry < 4; entry++) begin
      for (int part = 0; part < 4; part++) begin
        if (write && tail == 2'(entry) && group == 2'(part)) begin
          entries[entry][64*part +: 64] <= data;
        end
      end
    end
  end

  // Raise ready in the cycle of the last group's write. A send is registered
  // at the slice input, so its pop reads the entry a cycle later, complete.
  assign head_data = entries[head];
  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count_next;
      ready <= count_next != 3'd0 || (write && group == 2'd2);
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> count != 3'd4);

  a_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> count != 3'd0);

endmodule
