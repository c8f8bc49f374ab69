deliberate test bug: the softmax compares a pair's token 0 with the branch's running max from before its previous pair, as in release 1.1
(the functional ECO's RTL patch without this mend)

diff -ru a/rtl/slice/kvb_pv_control.sv b/rtl/slice/kvb_pv_control.sv
--- a/rtl/slice/kvb_pv_control.sv
+++ b/rtl/slice/kvb_pv_control.sv
@@ -166,16 +166,29 @@
 
   assign end_start = end_count == 3'd1;
 
-  // Keep the accumulators clocked for the whole pair, so the two sums of a lane stay in step.
+  // Keep the accumulators clocked while any pair is open, so the two sums of
+  // a lane stay in step. A pair opens at the strobe of its token 0 and
+  // closes at its own capture_high, which can come after the next pair's
+  // token 0, so the open pairs (two at most) are counted in a thermometer
+  // code: pair_open for one or more, second_open for two.
   logic pair_open;
+  logic second_open;
+  logic open_up;
+  logic open_down;
+
+  assign open_up = pv_valid && pv_token == 4'd0;
+  assign open_down = capture_high;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pair_open <= 1'b0;
-    end else if (pv_valid && pv_token == 4'd0) begin
+      second_open <= 1'b0;
+    end else if (open_up && !open_down) begin
       pair_open <= 1'b1;
-    end else if (capture_high) begin
-      pair_open <= 1'b0;
+      second_open <= pair_open;
+    end else if (open_down && !open_up) begin
+      pair_open <= second_open;
+      second_open <= 1'b0;
     end
   end
 
@@ -214,6 +227,9 @@
   a_pair_spacing: assert property (@(posedge clk) disable iff (!rst_n)
     pv_valid && pv_token == 4'd0 && seen_first |-> since_first >= 6'd32);
 
+  a_open_pairs: assert property (@(posedge clk) disable iff (!rst_n)
+    open_up |-> !second_open);
+
   a_pair_constant: assert property (@(posedge clk) disable iff (!rst_n)
     pv_valid && pv_token != 4'd0 |-> pv_branch == rescale_branch && pv_first == rescale_first);
 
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
