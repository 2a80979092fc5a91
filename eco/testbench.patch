--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -111,6 +111,7 @@
         self.end_cycle = None
         self.variant_words = []
         self.next_read = 0
+        self.literals = []
         self.shadow = model.RccModel(depth)
 
     # Links
@@ -214,6 +215,10 @@
             self.reads.append((index, spread))
         return index
 
+    def expect(self, index, value):
+        """A read whose value the register rules fix; the model must agree."""
+        self.literals.append((index, value))
+
     def read_counter(self, name, cycle=None, spread=0):
         address = model.COUNTERS[name]
         low = self.read(address, cycle, spread)
@@ -349,6 +354,11 @@
 
 
 def build_expect(case, results):
+    for index, value in case.literals:
+        seen = {chip.reads.get(index) for chip in results}
+        if seen != {value}:
+            raise CaseError("%s: read %d is %04x by the register rules, the model gives %s"
+                            % (case.name, index, value, sorted(seen, key=str)))
     lines = []
     counts = {len(chip.events) for chip in results}
     if len(counts) != 1:
@@ -1598,11 +1608,13 @@
 def case_spi(depth):
     case = Case("spi", depth, seed=22)
 
-    # Reset values
+    # Reset values; revision 0x02
     for address in (model.ID, model.VERSION, model.CONTROL, model.STATUS,
                     model.ORBIT_LENGTH, model.LATENCY, model.XTALK_INTERVAL,
                     model.LINK_ENABLE):
-        case.read(address)
+        index = case.read(address)
+        if address == model.VERSION:
+            case.expect(index, (depth << 8) | 0x02)
     for base in (model.WIN_LO, model.WIN_HI, model.FINE_LO, model.FINE_HI):
         for tube in range(4):
             case.read(base + tube)
@@ -1625,19 +1637,43 @@
         case.read(model.STATUS)
         if address < 0x40 and address not in (0x008,):
             case.read(address)
+
+    # STATUS.rejected holds through accepted writes and reads of other
+    # registers, and the STATUS read that returns it clears it
+    case.write(model.ORBIT_LENGTH, 1039)
     case.write(model.ORBIT_LENGTH, 1040)
-    case.read(model.STATUS)
+    case.write(model.XTALK_INTERVAL, 20)
     case.read(model.ORBIT_LENGTH)
+    case.expect(case.read(model.STATUS), 0x0002)
+    case.expect(case.read(model.STATUS), 0x0000)
     case.write(model.ORBIT_LENGTH, 4095)
     case.read(model.ORBIT_LENGTH)
     case.write(model.LATENCY, 1000)
     case.write(model.WIN_HI + 2, 200)
-    case.read(model.STATUS)
+    case.expect(case.read(model.STATUS), 0x0000)
     case.read(model.WIN_HI + 2)
     case.write(model.WIN_LO + 2, 190)
     case.read(model.WIN_LO + 2)
-    case.read(model.STATUS)
+    case.expect(case.read(model.STATUS), 0x0000)
+
+    # A rejected write in the frame right after the clearing read sets it again
+    case.write(model.LATENCY, 1001)
+    case.expect(case.read(model.STATUS), 0x0002)
+    case.write(model.ORBIT_LENGTH, 4096)
     case.write(model.ORBIT_LENGTH, 3564)
+    case.expect(case.read(model.STATUS), 0x0002)
+    case.expect(case.read(model.STATUS), 0x0000)
+
+    # reset_n between the writes of a block, after a rejected write, clears it
+    case.write(model.LATENCY, 1001)
+    case.write(model.XTALK_INTERVAL, 24)
+    case.reset_n(case.spi_free + 2, 0, RESET_N_NS)
+    case.write(model.LINK_ENABLE, 0x0F)
+    case.write(model.ANODE_MASK + 7, 0x1234)
+    case.expect(case.read(model.STATUS), 0x0000)
+    case.expect(case.read(model.XTALK_INTERVAL), 16)
+    case.expect(case.read(model.LATENCY), 500)
+    case.expect(case.read(model.ANODE_MASK + 7), 0x1234)
 
     # Writable registers take every bit of their field
     for address, data in ((model.XTALK_INTERVAL, 0xFFF), (model.XTALK_INTERVAL, 0xA5A),
--- a/tb/rcc_tb.sv
+++ b/tb/rcc_tb.sv
@@ -110,6 +110,7 @@
   // Run selection and test data
   // --------------------------------------------------------------------------
   string       test_name;
+  string       cases_dir;
   logic [63:0] stim [STIM_MAX];
   logic [63:0] expect_rec [EXPECT_MAX];
   int          stim_count;
@@ -123,6 +124,10 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    // Every run starts from the project's root, so a copy of the sources names its own cases
+    if (!$value$plusargs("cases=%s", cases_dir)) begin
+      cases_dir = "tests/cases/top";
+    end
     if ($value$plusargs("period_ns=%f", core_period_ns)) begin
       $display("rcc_tb: clk_core period %0.3f ns", core_period_ns);
     end
@@ -132,8 +137,8 @@
     for (int index = 0; index < EXPECT_MAX; index++) begin
       expect_rec[index] = {EXP_END, 60'h0};
     end
-    $readmemh({"tests/cases/top/", test_name, "_stim.hex"}, stim);
-    $readmemh({"tests/cases/top/", test_name, "_expect.hex"}, expect_rec);
+    $readmemh({cases_dir, "/", test_name, "_stim.hex"}, stim);
+    $readmemh({cases_dir, "/", test_name, "_expect.hex"}, expect_rec);
     stim_count = 0;
     end_cycle = -1;
     while (stim_count < STIM_MAX && stim[stim_count][63:56] != OP_END) begin
