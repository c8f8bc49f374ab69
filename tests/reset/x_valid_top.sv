// Top with a valid flop that reset misses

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

  // Hold the valid until a transfer, with no reset term
  always_ff @(posedge clk) begin
    out_tvalid <= out_tvalid && !out_tready;
  end

  assign kv_tready = rst_n;
  assign q_tready = rst_n;
  assign desc_tready = rst_n;
  assign out_tdata = '0;
  assign out_tlast = 1'b0;
  assign out_tuser = '0;
  assign axil_awready = reg_rst_n;
  assign axil_wready = reg_rst_n;
  assign axil_bvalid = 1'b0;
  assign axil_bresp = 2'b00;
  assign axil_arready = reg_rst_n;
  assign axil_rvalid = 1'b0;
  assign axil_rdata = '0;
  assign axil_rresp = 2'b00;
  assign scan_out = '0;

endmodule
