deliberate test bug: the P x V clock enable is held by one flag that another pair's capture clears, as in release 1.1
(the functional ECO's RTL patch without this mend)

diff -ru a/rtl/top/kvb_regs.sv b/rtl/top/kvb_regs.sv
--- a/rtl/top/kvb_regs.sv
+++ b/rtl/top/kvb_regs.sv
@@ -118,7 +118,9 @@
 
   logic [31:0] scratch;
 
-  // Write after both channels are seen, with no response waiting
+  // Raise the readys after both channels are seen, with no response
+  // waiting, and write on the handshake alone: the valids can fall with the
+  // readys high when the register reset cuts the access.
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n) begin
       axil_awready <= 1'b0;
@@ -131,6 +133,11 @@
       if (axil_awready) begin
         axil_awready <= 1'b0;
         axil_wready <= 1'b0;
+      end else if (axil_awvalid && axil_wvalid && !axil_bvalid) begin
+        axil_awready <= 1'b1;
+        axil_wready <= 1'b1;
+      end
+      if (axil_awready && axil_awvalid && axil_wvalid) begin
         axil_bvalid <= 1'b1;
         if (axil_awaddr == ADDRESS_COMMAND && axil_wstrb[0]) begin
           command_level <= axil_wdata[1:0];
@@ -142,9 +149,6 @@
             end
           end
         end
-      end else if (axil_awvalid && axil_wvalid && !axil_bvalid) begin
-        axil_awready <= 1'b1;
-        axil_wready <= 1'b1;
       end
       if (axil_bvalid && axil_bready) begin
         axil_bvalid <= 1'b0;
@@ -177,10 +181,12 @@
     end else begin
       if (axil_arready) begin
         axil_arready <= 1'b0;
-        axil_rvalid <= 1'b1;
       end else if (axil_arvalid && !axil_rvalid) begin
         axil_arready <= 1'b1;
       end
+      if (axil_arready && axil_arvalid) begin
+        axil_rvalid <= 1'b1;
+      end
       if (axil_rvalid && axil_rready) begin
         axil_rvalid <= 1'b0;
       end
diff -ru a/rtl/top/kvb_softmax.sv b/rtl/top/kvb_softmax.sv
--- a/rtl/top/kvb_softmax.sv
+++ b/rtl/top/kvb_softmax.sv
@@ -138,9 +138,18 @@
   end
 
   logic [7:0][31:0] m_state;
+  logic [1:0][31:0] m_old_buffer;
+  logic [1:0][31:0] m_new_buffer;
+  logic             state_write;
+  logic [2:0]       state_branch;
+  logic             state_index;
 
+  // The branch's m is written a cycle after the last score of a pair
+  // (state_write), so while that write is pending the branch's m is taken
+  // from the pair buffer, for a next pair of the same branch whose token 0
+  // comes two cycles after that last score.
   always_ff @(posedge data_clk) begin
-    m_old <= m_state[record_branch[score_id]];
+    m_old <= (state_write && state_branch == score_branch) ? m_new_buffer[state_index] : m_state[score_branch];
   end
 
   assign x_valid = score_valid[3];
@@ -210,11 +219,6 @@
   // Keep m_old and m_new of the last two pairs, and m of each branch. The
   // branch state is written a cycle later from the pair buffer, to keep the
   // fan-out of m_new low.
-  logic [1:0][31:0] m_old_buffer;
-  logic [1:0][31:0] m_new_buffer;
-  logic             state_write;
-  logic [2:0]       state_branch;
-  logic             state_index;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -805,6 +809,10 @@
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) prob_start |-> npre != 2'd0);
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) live <= 3'd4);
 
+  // A pair's token 0 comes two cycles or more after the last score of the
+  // pair before it, the earliest that the pair buffer's bypass of m covers
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) score_end |=> !x_valid);
+
   // The tail of a pair ends before the next pair's tail starts
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tail_valid[0] |-> tail_valid[8:1] == 8'd0);
 
