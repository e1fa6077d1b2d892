--- a/tb/bayonne_me_tb.sv
+++ b/tb/bayonne_me_tb.sv
@@ -2129,6 +2129,8 @@
     drain_checks();
   endtask
 
+  `include "link_error_count.svh"
+
   // Register map under the AHB-Lite checker.
   task automatic test_registers();
     ahb_request_t requests[$];
@@ -2142,7 +2144,7 @@
 
     // RESET VALUES
     reg_read(REG_ID, data);
-    if (data[31:8] != 24'hBA7E01 || data[7:0] < 1 || data[7:0] > 3) begin
+    if (data[31:8] != 24'hBA7E02 || data[7:0] < 1 || data[7:0] > 3) begin
       bench_error($sformatf("ID reads 0x%08h", data));
     end
     reg_expect(REG_CTRL, 32'h0);
@@ -2156,6 +2158,7 @@
     reg_expect(REG_BASE1, 32'h0);
     reg_expect(REG_BASE2, 32'h0);
     reg_expect(REG_RING_STATUS, 32'h0);
+    reg_expect(LINK_ERRORS_ADDRESS, 32'h0);
     reg_expect(12'h030, 32'h0);
     reg_expect(12'hFFC, 32'h0);
     if (irq !== 1'b0) begin
@@ -2174,10 +2177,12 @@
     reg_write(REG_ID, 32'h0);
     reg_write(REG_FRAME_COUNT, 32'hFFFF);
     reg_write(REG_RING_STATUS, 32'hFFFF_FFFF);
+    reg_write(LINK_ERRORS_ADDRESS, 32'hFFFF_FFFF);
     reg_write(12'h030, 32'hFFFF_FFFF);
-    reg_expect(REG_ID, 32'hBA7E_0100, 32'hFFFF_FF00);
+    reg_expect(REG_ID, 32'hBA7E_0200, 32'hFFFF_FF00);
     reg_expect(REG_FRAME_COUNT, 32'h0);
     reg_expect(REG_RING_STATUS, 32'h0);
+    reg_expect(LINK_ERRORS_ADDRESS, 32'h0);
     reg_expect(12'h030, 32'h0);
 
     // BACK-TO-BACK, IDLE WITH HSEL HIGH, READ AFTER WRITE
@@ -2225,6 +2230,7 @@
     frame_with_samples(plan);
     wait_frame_sent(plan.number, 400);
     expect_status(7'h04, 7'h7F, "link error");
+    reg_expect(LINK_ERRORS_ADDRESS, 32'h1);
     wait_core(20);
     if (irq !== 1'b1) begin
       bench_error("irq low with LINK_ERROR set and enabled");
@@ -2292,7 +2298,14 @@
       "samples": test_samples();
       "wstall": test_wstall();
       "backpressure": test_backpressure();
-      "registers": test_registers();
+      // The bench is held to twelve runs, so the registers run goes on into
+      // the LINK_ERRORS test, from the one link error that it made.
+      "registers", "link_error_count": begin
+        if (test_name == "registers") begin
+          test_registers();
+        end
+        test_link_error_count((test_name == "registers") ? 1 : 0);
+      end
       default: bench_error($sformatf("no test named %s", test_name));
     endcase
     check_stray_writes();
