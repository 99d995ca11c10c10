--- a/rtl/hub_port.sv
+++ b/rtl/hub_port.sv
@@ -145,11 +145,11 @@
     end
   end
 
-  // bypass and move never meet, because bypass needs an empty entry
-  always_ff @(posedge head_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      head_data <= '0;
-    end else if (bypass) begin
+  // bypass and move never meet, because bypass needs an empty entry. The
+  // head word has no reset, since head_full covers it and every reader of
+  // the word and its tag waits for a step.
+  always_ff @(posedge head_clk) begin
+    if (bypass) begin
       head_data <= capture_data;
     end else if (move) begin
       head_data <= entry_data;
@@ -259,7 +259,9 @@
       .gated_clk (output_clk)
     );
 
-    always_ff @(posedge output_clk or negedge rst_n) begin
+    // The output word takes the core reset at the next edge, one cycle
+    // after hub_out_valid, so that its pins change only at clock edges.
+    always_ff @(posedge output_clk) begin
       if (!rst_n) begin
         hub_out_data[36*part +: 36] <= '0;
       end else begin
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -319,7 +319,9 @@
     .gated_clk (command_clk)
   );
 
-  always_ff @(posedge command_clk or negedge rst_n) begin
+  // The commands reach the banks and trace buffers, so they take the core
+  // reset at the next edge, for which the gate stands open in reset.
+  always_ff @(posedge command_clk) begin
     if (!rst_n) begin
       bank_cmd_write <= 1'b0;
       bank_cmd_addr <= '0;
