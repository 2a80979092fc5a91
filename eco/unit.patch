--- a/tb/unit/spi_regs_tb.sv
+++ b/tb/unit/spi_regs_tb.sv
@@ -231,6 +231,7 @@
     end
   endtask
 
+  // The STATUS read clears rejected, so each check sees its own write alone
   task automatic write_expect(logic [14:0] address, logic [15:0] data, bit accepted, logic [15:0] read_back,
                               string name);
     write_register(address, data);
@@ -336,7 +337,7 @@
     reset_n = 1'b1;
     #500;
     expect_register(15'h000, 16'h5243, "ID");
-    expect_register(15'h001, {8'(WINDOW_DEPTH), 8'h01}, "VERSION");
+    expect_register(15'h001, 16'h0802, "VERSION");
     expect_register(15'h002, 16'h0000, "CONTROL");
     expect_register(15'h003, 16'h0000, "STATUS");
     expect_register(15'h004, 16'd3564, "ORBIT_LENGTH");
@@ -444,7 +445,7 @@
 
     // Read-only and unmapped addresses
     write_expect(15'h000, 16'h1234, 1'b0, 16'h5243, "ID write");
-    write_expect(15'h001, 16'h1234, 1'b0, {8'(WINDOW_DEPTH), 8'h01}, "VERSION write");
+    write_expect(15'h001, 16'h1234, 1'b0, 16'h0802, "VERSION write");
     write_register(15'h003, 16'h0000);
     expect_rejected(1'b1, "STATUS write");
     write_expect(15'h040, 16'h1234, 1'b0, 16'h0000, "counter write");
@@ -454,7 +455,37 @@
     write_expect(15'h052, 16'h1234, 1'b0, 16'h0000, "unmapped 0x052");
     write_expect(15'h0FFF, 16'h1234, 1'b0, 16'h0000, "unmapped 0x0FFF");
     write_expect(15'h2000, 16'h1234, 1'b0, 16'h0000, "unmapped 0x2000");
-    write_expect(15'h006, 16'h0010, 1'b1, 16'h0010, "accepted write clears rejected");
+    write_expect(15'h006, 16'h0010, 1'b1, 16'h0010, "accepted write after the clearing read");
+
+    // Rejected held through accepted writes, core_reset and other reads
+    write_register(15'h004, 16'd1039);
+    write_register(15'h006, 16'h0020);
+    write_register(15'h002, 16'h0001);
+    write_register(15'h002, 16'h0000);
+    cal_word = {$urandom(), $urandom()};
+    for (int quarter = 0; quarter < 4; quarter++) begin
+      write_register({3'b001, 1'b0, 9'd300, 2'(quarter)}, cal_word[16*quarter +: 16]);
+    end
+    expect_register(15'h006, 16'h0020, "XTALK_INTERVAL write while rejected is held");
+    expect_register(15'h002, 16'h0000, "CONTROL writes while rejected is held");
+    expect_register({3'b001, 1'b0, 9'd300, 2'd3}, cal_word[63:48], "calibration write while rejected is held");
+    expect_rejected(1'b1, "rejected write, then accepted writes");
+    expect_rejected(1'b0, "second STATUS read after a rejected write");
+
+    // A rejected write right after the clearing read sets it again
+    write_register(15'h000, 16'h1234);
+    expect_rejected(1'b1, "rejected write before the clearing read");
+    write_register(15'h001, 16'h1234);
+    expect_rejected(1'b1, "rejected write right after the clearing read");
+    expect_rejected(1'b0, "STATUS read after the second clearing read");
+
+    // A cut STATUS read clears only once it has made its read
+    write_register(15'h000, 16'h1234);
+    frame(1'b0, 15'h003, 16'h0000, data, 12);
+    expect_rejected(1'b1, "STATUS read cut before its 16th edge");
+    write_register(15'h000, 16'h1234);
+    frame(1'b0, 15'h003, 16'h0000, data, 20);
+    expect_rejected(1'b0, "STATUS read cut after its 16th edge");
 
     // Cut frames do nothing
     for (int cut = 1; cut < 40; cut += 3) begin
@@ -573,6 +604,14 @@
     clear_expected();
     check_counters("after reset_n");
 
+    // reset_n clears rejected
+    write_register(15'h004, 16'd1039);
+    reset_n = 1'b0;
+    #150;
+    reset_n = 1'b1;
+    #200;
+    expect_rejected(1'b0, "reset_n after a rejected write");
+
     if (errors == 0) begin
       $display("FIGURE spi_frames %0d", frames_done);
       $display("BENCH PASS");
