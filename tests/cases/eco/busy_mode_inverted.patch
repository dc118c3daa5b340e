Deliberate bad case for eco-equiv-bad: the almost-full term of busy is
gated by the mode instead of its inverse, so busy differs from the frozen
RTL with the mode at 0. The strobe manager check must fail on busy.

--- a/rtl/strobe_manager.sv
+++ b/rtl/strobe_manager.sv
@@ -290,7 +290,7 @@
     if (!rst_n) begin
       busy <= 1'b1;
     end else begin
-      busy <= (held_count >= SLOT_COUNT_BITS'(STROBE_SLOTS)) | (|almost_full_q & ~truncation_mode);
+      busy <= (held_count >= SLOT_COUNT_BITS'(STROBE_SLOTS)) | (|almost_full_q & truncation_mode);
     end
   end
 
