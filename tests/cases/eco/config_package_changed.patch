Deliberate bad case for eco-equiv-bad: the ECO copy of the package of
STROBE_SLOTS gains a declaration. Both revisions must read one unchanged
package, so the ECO equivalence tree must refuse this copy.

--- a/rtl/rdo_config_pkg.sv
+++ b/rtl/rdo_config_pkg.sv
@@ -10,2 +10,3 @@
 package rdo_config_pkg;
+  localparam int ECO_STROBE_SLOTS = 4;
 
