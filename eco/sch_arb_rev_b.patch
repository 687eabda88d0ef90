--- a/rtl/sch_arb.sv
+++ b/rtl/sch_arb.sv
@@ -394,11 +394,12 @@
     end
   end
 
-  // eligibility, sampled at edge 1 for both iterations
+  // Eligibility, sampled at edge 1 for both iterations. The match registers
+  // still hold the previous cell time's matching at that edge.
   logic [PORTS-1:0] credit_ready;
 
   for (genvar o = 0; o < PORTS; o++) begin : g_eligible
-    assign credit_ready[o] = credit_enable[o] && credit_count[o] >= CREDIT_W'(1);
+    assign credit_ready[o] = credit_enable[o] && credit_count[o] > CREDIT_W'(match_valid[o]);
   end
 
   always_ff @(posedge clk) begin
