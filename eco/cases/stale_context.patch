--- a/rtl/region_unit.sv
+++ b/rtl/region_unit.sv
@@ -22,6 +22,6 @@
   output logic [15:0]  faulty
 );
 
-  localparam int STOP_LEVEL = 200;
+  localparam int STOP_LEVEL = 208;
 
   // ---------------------------------------------------------------- unit connections
