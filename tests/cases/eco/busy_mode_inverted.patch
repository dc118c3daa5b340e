Deliberate bad case for eco-equiv-bad: the almost-full term of busy is
gated by the mode instead of its inverse, so busy differs from the frozen
RTL with the mode at 0. The strobe manager check must fail on busy.

--- a/rtl/strobe_manager.sv
+++ b/rtl/strobe_manager.sv
@@ -290,7 +290,7 @@
   (* keep *) logic eco_any_almost_full;
 
   assign eco_base_any_almost_full = |almost_full_q;
-  assign eco_any_almost_full      = eco_base_any_almost_full & ~truncation_mode;
+  assign eco_any_almost_full      = eco_base_any_almost_full & truncation_mode;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
