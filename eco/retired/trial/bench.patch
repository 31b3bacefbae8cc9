--- a/tb/dapitan_frm_tb.sv
+++ b/tb/dapitan_frm_tb.sv
@@ -661,7 +661,7 @@
         ahb_access(0, A_ID, 0, r);
         tries++;
       end while (r.error && tries < 30);
-      if (r.error || r.rdata != 32'h4446_0100) fail($sformatf("first OKAY read of ID after reset gives %08h", r.rdata));
+      if (r.error || r.rdata != 32'h4446_0101) fail($sformatf("first OKAY read of ID after reset gives %08h", r.rdata));
     end
     go = 1;
     wait (done);
--- a/tb/frm_tb_runs.svh
+++ b/tb/frm_tb_runs.svh
@@ -83,7 +83,7 @@
         wait (core_rst_n == 1);
         ahb_access(0, A_ID, 0, r);
         note($sformatf("resets: first access after core reset: %s", r.error ? "ERROR" : "OKAY"));
-        if (!r.error && r.rdata != 32'h4446_0100) fail("resets: first OKAY read of ID after core reset wrong");
+        if (!r.error && r.rdata != 32'h4446_0101) fail("resets: first OKAY read of ID after core reset wrong");
       end
     join
     wait_core(2);
@@ -95,7 +95,7 @@
       tries++;
     end while (r.error && tries < 30);
     if (r.error) fail("resets: AHB still ends with ERROR long after core reset");
-    else if (r.rdata != 32'h4446_0100) fail($sformatf("resets: ID reads %08h after core reset", r.rdata));
+    else if (r.rdata != 32'h4446_0101) fail($sformatf("resets: ID reads %08h after core reset", r.rdata));
     reg_check(cfg_addr(HOST, A_HOLD_THRESHOLD), 16, "resets: HOLD_THRESHOLD back to reset value");
     reg_check(cfg_addr(CABLE, A_REPLAY_TIMEOUT), 1024, "resets: REPLAY_TIMEOUT back to reset value");
     reg_check(cnt_addr(CABLE, C_NEW_SENT), 0, "resets: counter after core reset");
@@ -160,7 +160,7 @@
         if (!r.error) break;
       end
     end
-    reg_check(A_ID, 32'h4446_0100, "ahb: ID");
+    reg_check(A_ID, 32'h4446_0101, "ahb: ID");
     reg_check(A_CONTROL, 0, "ahb: CONTROL reset value");
     reg_check(A_IRQ_STATUS, 0, "ahb: IRQ_STATUS reset value");
     reg_check(A_LINK_STATUS, 32'h88, "ahb: LINK_STATUS reset value");
@@ -178,13 +178,13 @@
       reg_write(cfg_regs[i].addr, cfg_regs[i].reset);
     end
     reg_write(A_ID, 32'h0);
-    reg_check(A_ID, 32'h4446_0100, "ahb: ID after a write");
+    reg_check(A_ID, 32'h4446_0101, "ahb: ID after a write");
     reg_write(A_LINK_STATUS, 32'hFFFF_FFFF);
     reg_check(A_LINK_STATUS, 32'h88, "ahb: LINK_STATUS after a write");
     reg_write(A_CABLE_IN_FLIGHT, 32'hFFFF_FFFF);
     reg_check(A_CABLE_IN_FLIGHT, 0, "ahb: CABLE_IN_FLIGHT after a write");
     reg_check(A_CONTROL, 0, "ahb: CONTROL reads 0");
-    reg_check(12'h003, 32'h4446_0100, "ahb: address bits 1 and 0 ignored");
+    reg_check(12'h003, 32'h4446_0101, "ahb: address bits 1 and 0 ignored");
     reg_write(12'h022, 21);
     reg_check(A_HOLD_THRESHOLD, 21, "ahb: write with address bits 1 and 0 set");
     reg_write(A_HOLD_THRESHOLD, 16);
@@ -232,7 +232,7 @@
     if (rs[1].error || rs[1].rdata != 32'h0AA) fail($sformatf("ahb: back-to-back read gives %08h", rs[1].rdata));
     if (rs[5].error || rs[5].rdata != 600) fail($sformatf("ahb: SEQ read gives %08h", rs[5].rdata));
     if (!rs[6].error) fail("ahb: unlisted address in a back-to-back train ended OKAY");
-    if (rs[7].error || rs[7].rdata != 32'h4446_0100) fail("ahb: read after an ERROR in a train");
+    if (rs[7].error || rs[7].rdata != 32'h4446_0101) fail("ahb: read after an ERROR in a train");
     if (rs[10].error || rs[10].rdata != 576) fail($sformatf("ahb: read after IDLE gives %08h", rs[10].rdata));
     foreach (rs[i]) if (rs[i].aborted) fail($sformatf("ahb: transfer %0d of the train not completed", i));
     fork
@@ -243,7 +243,7 @@
         other_busy <= 0;
       end
     join
-    if (r.error || r.rdata != 32'h4446_0100) fail("ahb: read while another slave held hready low");
+    if (r.error || r.rdata != 32'h4446_0101) fail("ahb: read while another slave held hready low");
 
     // traffic for counters and interrupts
     link_force_up[HOST] = 0;
@@ -361,7 +361,7 @@
     q.push_back(req(0, A_ID));
     ahb_run(q, rs, 1);
     if (rs[0].error || rs[0].rdata != ((32'd3) & 32'h1FF)) fail($sformatf("ahb: read after a cut access gives %08h", rs[0].rdata));
-    if (rs[1].error || rs[1].rdata != 32'h4446_0100) fail("ahb: second read after a cut access");
+    if (rs[1].error || rs[1].rdata != 32'h4446_0101) fail("ahb: second read after a cut access");
     foreach (cfg_regs[i]) reg_write(cfg_regs[i].addr, cfg_regs[i].reset);
     $display("FIGURE ahb_wait_cycles_max %0d", ahb_wait_max);
     note($sformatf("ahb: %0d transfers, %0d to %0d wait states", ahb_transfers, ahb_wait_min, ahb_wait_max));
--- a/tests/unit/counters_tb.sv
+++ b/tests/unit/counters_tb.sv
@@ -146,7 +146,7 @@
     check(status_host == 4'h8 && status_cable == 4'h8, "status follows its inputs");
 
     // reset values
-    read_check(12'h000, 32'h4446_0100);
+    read_check(12'h000, 32'h4446_0101);
     read_check(12'h004, 32'h0);
     read_check(12'h008, 32'h0);
     read_check(12'h00C, 32'h0);
@@ -194,7 +194,7 @@
     write_check(12'h000, 32'h0);
     write_check(12'h010, 32'h0);
     write_check(12'h014, 32'h0);
-    read_check(12'h000, 32'h4446_0100);
+    read_check(12'h000, 32'h4446_0101);
     read_check(12'h010, {1'b0, 7'd64, 2'b00, 6'd17, 2'b00, 6'd33, 4'hA, 4'h5});
     read_check(12'h014, 32'd63);
     host_in_flight = 7'h7F;
--- a/tests/unit/regs_tb.sv
+++ b/tests/unit/regs_tb.sv
@@ -10,7 +10,7 @@
   localparam logic [1:0] NONSEQ = 2'b10;
   localparam logic [1:0] SEQ = 2'b11;
   localparam logic [2:0] WORD = 3'd2;
-  localparam logic [31:0] ID_VALUE = 32'h4446_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4446_0101;
   localparam int RESPONSE_OKAY = 0;
   localparam int RESPONSE_ERROR = 1;
 
