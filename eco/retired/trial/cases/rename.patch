The interrupt status register renamed and nothing else: the register comparison must report the
register in each design alone and fail, not match the two.
--- a/rtl/frm_counters.sv
+++ b/rtl/frm_counters.sv
@@ -68,7 +68,7 @@
   logic [4:0]             counter_index;
   logic [COUNTERS-1:0][31:0] host_count;
   logic [COUNTERS-1:0][31:0] cable_count;
-  logic [8:0]             irq_status;
+  logic [8:0]             irq_pending;
   logic [8:0]             irq_enable;
   logic [8:0]             irq_set;
   logic [8:0]             irq_clear;
@@ -105,7 +105,7 @@
       case (address)
         ADDR_ID: read_value = ID_VALUE;
         ADDR_CONTROL: read_value = '0;
-        ADDR_IRQ_STATUS: read_value = 32'(irq_status);
+        ADDR_IRQ_STATUS: read_value = 32'(irq_pending);
         ADDR_IRQ_ENABLE: read_value = 32'(irq_enable);
         ADDR_LINK_STATUS: read_value = {1'b0, host_in_flight, 2'b00, c2h_occupancy, 2'b00, h2c_occupancy, status_cable, status_host};
         ADDR_CABLE_IN_FLIGHT: read_value = 32'(cable_in_flight);
@@ -265,9 +265,9 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_status <= '0;
+      irq_pending <= '0;
     end else begin
-      irq_status <= (irq_status & ~irq_clear) | irq_set;
+      irq_pending <= (irq_pending & ~irq_clear) | irq_set;
     end
   end
 
@@ -278,7 +278,7 @@
       status_host <= '0;
       status_cable <= '0;
     end else begin
-      irq <= |(irq_status & irq_enable);
+      irq <= |(irq_pending & irq_enable);
       status_host <= host_status;
       status_cable <= cable_status;
     end
