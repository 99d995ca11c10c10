--- a/rtl/sram_bank.sv
+++ b/rtl/sram_bank.sv
@@ -138,7 +138,20 @@
       failed <= 1'b1;
   end
 
+  // A macro that no read command reached made no compare, so it must not
+  // read as passed.
+  logic compared;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      compared <= 1'b0;
+    else if (bist_clear)
+      compared <= 1'b0;
+    else if (check_2)
+      compared <= 1'b1;
+  end
+
   // The memory test controller qualifies this with its own done flag.
-  assign bist_pass = ~failed;
+  assign bist_pass = compared & ~failed;
 
 endmodule
--- a/rtl/sram_trace.sv
+++ b/rtl/sram_trace.sv
@@ -127,6 +127,8 @@
   logic expect_issued;
   logic check_loaded;
   logic expect_loaded;
+  logic failed;
+  logic compared;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -134,20 +136,30 @@
       expect_issued <= 1'b0;
       check_loaded <= 1'b0;
       expect_loaded <= 1'b0;
-      bist_fail <= 1'b0;
+      failed <= 1'b0;
+      compared <= 1'b0;
     end else begin
       check_issued <= bist_en & bist_cmd_valid & ~bist_cmd_write;
       expect_issued <= bist_cmd_data;
       check_loaded <= check_issued;
       expect_loaded <= expect_issued;
       if (bist_clear) begin
-        bist_fail <= 1'b0;
+        failed <= 1'b0;
       end else if (check_loaded && read_data != {32{expect_loaded}}) begin
-        bist_fail <= 1'b1;
+        failed <= 1'b1;
+      end
+      if (bist_clear) begin
+        compared <= 1'b0;
+      end else if (check_loaded) begin
+        compared <= 1'b1;
       end
     end
   end
 
+  // A macro that no read command reached made no compare, so it reads as
+  // failed.
+  assign bist_fail = failed | ~compared;
+
   // --------------------------------------------------------------------------
   // Assertions
   // --------------------------------------------------------------------------
