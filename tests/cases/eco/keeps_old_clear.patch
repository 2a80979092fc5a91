Deliberate test bug: an accepted write clears STATUS.rejected again, as in revision 0x01.
For patch -p1 after eco/spi_regs.patch; the bench of revision 0x02 must fail on it.
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -337,8 +337,8 @@
         end
 
         // Writes
-        if (access_write && !write_accept) begin
-          rejected <= 1'b1;
+        if (access_write) begin
+          rejected <= !write_accept;
         end
         if (access_write && write_accept) begin
           if (access_cal) begin
