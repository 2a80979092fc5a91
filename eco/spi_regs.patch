--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -49,7 +49,7 @@
 );
 
   localparam logic [15:0] CHIP_ID     = 16'h5243;
-  localparam logic [7:0]  REVISION    = 8'h01;
+  localparam logic [7:0]  REVISION    = 8'h02;
   localparam int          GUARD       = 5;
 
   localparam logic [1:0]  ACCESS_IDLE    = 2'd0;
@@ -325,6 +325,9 @@
           if (access_low && register >= 7'h40 && register <= 7'h51 && !register[0]) begin
             snapshot <= counter_value[31:16];
           end
+          if (access_low && register == 7'h03) begin
+            rejected <= 1'b0;
+          end
           if (access_cal && core_reset) begin
             read_data <= 16'hFFFF;
           end else if (access_cal) begin
@@ -334,8 +337,8 @@
         end
 
         // Writes
-        if (access_write) begin
-          rejected <= !write_accept;
+        if (access_write && !write_accept) begin
+          rejected <= 1'b1;
         end
         if (access_write && write_accept) begin
           if (access_cal) begin
