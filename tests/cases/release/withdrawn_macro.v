// Slice netlist with a withdrawn SRAM, for the release check
module kvb_slice (clk, addr, rd);
  input clk;
  input [5:0] addr;
  output [255:0] rd;
  wire clk_buf;

  BUFx2_ASAP7_75t_R u_clk_buf (.A(clk), .Y(clk_buf));

  fakeram7_64x256 u_kbank_0 (
    .clk(clk_buf),
    .addr_in(addr),
    .ce_in(1'b1),
    .we_in(1'b0),
    .wd_in(256'b0),
    .w_mask_in(256'b0),
    .rd_out(rd)
  );

  fakeram_256x64 u_vbank_0 (
    .clk(clk_buf),
    .addr_in({2'b00, addr}),
    .ce_in(1'b1),
    .we_in(1'b0),
    .wd_in(64'b0),
    .w_mask_in(64'b0),
    .rd_out()
  );

  sram_1024x32 u_other (
    .clk(clk_buf)
  );
endmodule
