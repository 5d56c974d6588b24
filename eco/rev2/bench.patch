diff --git a/tb/gondel_map_tb.sv b/tb/gondel_map_tb.sv
index 43a0e3b..e3c6b37 100644
--- a/tb/gondel_map_tb.sv
+++ b/tb/gondel_map_tb.sv
@@ -2627,6 +2627,57 @@ module gondel_map_tb;
     wr_back(A_ADAPT_TIMEOUT, 300);
   endtask
 
+  // one update per step value
+  task automatic step_sweep();
+    int written [5] = '{0, 1, 8, 9, 15};
+    int moved [5] = '{1, 1, 8, 8, 8};
+    logic [63:0] seen [4];
+    logic [63:0] prior [4];
+    longint limit;
+    set_monitor(5, 20, 0, 0, 0, 0);
+    // A reference of 1023 lies above every sample and one of 0 below every odd level's code, so each
+    // update moves even levels up and odd levels down by the full step, 26 at most over the five.
+    for (int v = 0; v < 8; v++) wr_back(a_ref(v), v % 2 ? 0 : 1023);
+    for (int l = 0; l < 4; l++) seen[l] = '0;
+    wr_back(A_ADAPT_SAMPLES, 512);
+    wr_back(A_ADAPT_CTRL, 1);
+    foreach (written[k]) begin
+      wr_back(A_ADAPT_STEP, written[k]);
+      want_data(written[k], "ADAPT_STEP");
+      prior = offsets;
+      wait_closures(1);
+      while (cyc < closure_cycle + 60) @(tick);
+      limit = cyc + 1500;
+      do rd(A_ADAPT_STATUS); while (last_op.rdata[5] && cyc < limit);
+      if (last_op.rdata[5]) fail("update scan never ended");
+
+      // offsets against the model and the step in force
+      for (int l = 0; l < 4; l++) begin
+        logic [63:0] value;
+        for (int h = 0; h < 2; h++) begin
+          rd(a_offset(l, h));
+          want_data(offsets[l][32*h +: 32], "OFFSET");
+          value[32*h +: 32] = last_op.rdata;
+        end
+        for (int v = 0; v < 8; v++) begin
+          int expected;
+          int change;
+          expected = v % 2 ? -moved[k] : moved[k];
+          change = int'($signed(value[8*v +: 8])) - int'($signed(seen[l][8*v +: 8]));
+          if (offsets[l][8*v +: 8] == prior[l][8*v +: 8])
+            fail($sformatf("bench: lane %0d level %0d drew no sample in the update", l, v));
+          else if (change != expected)
+            fail($sformatf("ADAPT_STEP %0d moves lane %0d level %0d offset by %0d, expected %0d", written[k], l, v,
+                           change, expected));
+        end
+        seen[l] = value;
+      end
+    end
+    adapt_stop();
+    wait_tables_cleared();
+    wait_quiet();
+  endtask
+
   // target offsets of the adaptation run
   int target [8] = '{5, -3, 4, -6, 3, -4, 6, -5};
 
@@ -2732,6 +2783,7 @@ module gondel_map_tb;
       end
     disable_in_scan();
     enable_in_update();
+    step_sweep();
     check_counters();
     check_rw_registers();
     if (count_sure(E_FULL) != 4) fail("bench: the FIFO burst did not overflow by 4");
diff --git a/tb/gondel_model_pkg.sv b/tb/gondel_model_pkg.sv
index 4fec966..87cfd81 100644
--- a/tb/gondel_model_pkg.sv
+++ b/tb/gondel_model_pkg.sv
@@ -86,7 +86,7 @@ package gondel_model_pkg;
   function automatic logic [7:0] offset_step(logic [7:0] offset, longint level_sum, logic [3:0] step);
     int value;
     int amount;
-    amount = (step == 0) ? 1 : int'(step);
+    amount = (step == 0) ? 1 : (step > 8) ? 8 : int'(step);
     value = int'($signed(offset));
     if (level_sum > 0) value = value - amount;
     else if (level_sum < 0) value = value + amount;
@@ -171,7 +171,7 @@ package gondel_model_pkg;
     return 16'(16'h8000 + 16'h2000 * lane + 16'h400 * sram + 4 * word);
   endfunction
 
-  localparam logic [31:0] ID_VALUE = {24'h474D01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h474D, 8'h02, 8'(LANES)};
 
   typedef enum int {
     R_NONE, R_ID, R_LANE_ENABLE, R_LANE_STATUS, R_ADAPT_CTRL, R_INTERVAL, R_TIMEOUT,
