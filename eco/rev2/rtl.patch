--- a/rtl/cfg_bridge.sv
+++ b/rtl/cfg_bridge.sv
@@ -54,7 +54,7 @@
 );
 
   localparam logic [3:0] GROUP_COUNT = 4'(GROUPS);
-  localparam logic [31:0] ID_VALUE = {24'h474D01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {24'h474D02, 8'(LANES)};
   localparam logic [7:0][7:0] BASE_RESET = {8'hFF, 8'hDB, 8'hB6, 8'h92, 8'h6D, 8'h49, 8'h24, 8'h00};
 
   typedef enum logic [2:0] {
@@ -351,7 +351,7 @@
 
   assign adapt_interval = interval_value < 16'd8 ? 16'd8 : interval_value;
   assign adapt_timeout = timeout_value < 16'd16 ? 16'd16 : timeout_value;
-  assign adapt_step = step_value == 4'd0 ? 4'd1 : step_value;
+  assign adapt_step = step_value == 4'd0 ? 4'd1 : step_value > 4'd8 ? 4'd8 : step_value;
   assign adapt_samples = samples_value == 16'd0 ? 16'd1 : samples_value;
 
   // table push
