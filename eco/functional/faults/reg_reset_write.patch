deliberate test bug: the register block writes in the cycle after its readys rise, whatever the valids, as in release 1.1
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
 
