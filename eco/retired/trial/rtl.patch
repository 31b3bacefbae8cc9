--- a/rtl/frm_counters.sv
+++ b/rtl/frm_counters.sv
@@ -37,7 +37,7 @@
     output logic [3:0]  status_cable
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4446_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4446_0101;
 
   // word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
