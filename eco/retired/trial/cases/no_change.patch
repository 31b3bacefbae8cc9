A comment edit alone, which changes no register: the register comparison must fail on it.
--- a/rtl/frm_counters.sv
+++ b/rtl/frm_counters.sv
@@ -93,7 +93,7 @@
     end
   end
 
-  // read mux
+  // read multiplexer
   always_comb begin
     read_value = '0;
     mapped = 1'b1;
