--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -265,6 +265,18 @@
     end
   end
 
+  // LINK ERROR COUNT
+  // Each batch of events that carries LINK_ERROR counts once, up to 255.
+  logic [7:0] link_errors;
+
+  always_ff @(posedge hclk) begin
+    if (h_rst) begin
+      link_errors <= '0;
+    end else if (events[EV_LINK_ERROR] && link_errors != 8'hFF) begin
+      link_errors <= link_errors + 8'd1;
+    end
+  end
+
   // READ DATA
   logic [31:0] read_value;
 
@@ -283,6 +295,7 @@
       REG_BASE1[11:2]: read_value[27:0] = base1;
       REG_BASE2[11:2]: read_value[27:0] = base2;
       REG_RING_STATUS[11:2]: read_value = {8'd0, ois_count, 8'd0, gyro_count};
+      REG_LINK_ERRORS[11:2]: read_value[7:0] = link_errors;
       default: read_value = '0;
     endcase
   end
--- a/rtl/bayonne_pkg.sv
+++ b/rtl/bayonne_pkg.sv
@@ -55,8 +55,9 @@
   localparam logic [11:0] REG_OIS_W0 = 12'h048;
   localparam logic [11:0] REG_OIS_W1 = 12'h04C;
   localparam logic [11:0] REG_RING_STATUS = 12'h050;
+  localparam logic [11:0] REG_LINK_ERRORS = 12'h054;
   localparam logic [15:0] ID_CODE = 16'hBA7E;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
   // STATUS EVENTS
   localparam int EV_FRAME_DONE = 0;
