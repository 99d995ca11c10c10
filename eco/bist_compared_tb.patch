--- a/tb/memory_fault_bind.sv
+++ b/tb/memory_fault_bind.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // memory_fault_bind.sv
-// Faults and pin checks bound into the macro models
+// Faults and pin checks bound into the memory macros and wrappers
 // ============================================================================
 
 // ----------------------------------------------------------------------------
@@ -16,6 +16,9 @@
   // Pin check failures, counted into the testbench's verdict
   int pin_errors = 0;
 
+  // Wrappers whose test commands are held off
+  int held_wrappers = 0;
+
   function automatic bit name_holds(string name, string part);
     for (int i = 0; i + part.len() <= name.len(); i++)
       if (name.substr(i, i + part.len() - 1) == part)
@@ -110,6 +113,53 @@
 endmodule
 
 // ----------------------------------------------------------------------------
+// Wrapper that test commands never reach
+// ----------------------------------------------------------------------------
+
+// The command valid is held low inside the selected wrapper (g_lane[N] for
+// +unreached_lane=N, g_buffer[N] for +unreached_buffer=N), so its macro is
+// never accessed and its compare never runs. The force acts on the first
+// signals behind the valid input and not on the port itself, because a
+// simulator that collapses ports then forces the command net shared by every
+// wrapper. The wrappers exist only in the RTL hierarchy, so this fault does
+// not plant in a flattened netlist.
+module bank_command_hold;
+
+  bit selected = 1'b0;
+  int lane;
+
+  initial begin
+    if ($value$plusargs("unreached_lane=%d", lane))
+      selected = memory_fault_pkg::name_holds($sformatf("%m"), $sformatf("g_lane[%0d]", lane));
+    if (selected) begin
+      memory_fault_pkg::held_wrappers++;
+      $display("NOTE fault: test command valid held low in %m");
+      force sram_bank.valid_1 = 1'b0;
+    end
+  end
+
+endmodule
+
+module trace_command_hold;
+
+  bit selected = 1'b0;
+  int buffer;
+
+  initial begin
+    if ($value$plusargs("unreached_buffer=%d", buffer))
+      selected = memory_fault_pkg::name_holds($sformatf("%m"), $sformatf("g_buffer[%0d]", buffer));
+    if (selected) begin
+      memory_fault_pkg::held_wrappers++;
+      $display("NOTE fault: test command valid held low in %m");
+      force sram_trace.access_a = 1'b0;
+      force sram_trace.access_b = 1'b0;
+      force sram_trace.check_issued = 1'b0;
+    end
+  end
+
+endmodule
+
+// ----------------------------------------------------------------------------
 // Quiet cycle around a BIST_EN change
 // ----------------------------------------------------------------------------
 
@@ -170,3 +220,7 @@
   .bist_enable       (A_BIST_EN),
   .functional_enable (A_MEN)
 );
+
+bind sram_bank bank_command_hold u_hold ();
+
+bind sram_trace trace_command_hold u_hold ();
--- a/tb/mullein_hil_fault_tb.sv
+++ b/tb/mullein_hil_fault_tb.sv
@@ -344,6 +344,18 @@
     end
   endtask
 
+  // A held command valid must reach exactly one wrapper. On a flattened
+  // netlist, which has no wrappers, it reaches none.
+  task automatic check_held_wrappers();
+    int index;
+
+    if (!$value$plusargs("unreached_lane=%d", index) && !$value$plusargs("unreached_buffer=%d", index))
+      return;
+    if (memory_fault_pkg::held_wrappers != 1)
+      report_error($sformatf("test commands held off in %0d wrappers, expected 1",
+                             memory_fault_pkg::held_wrappers));
+  endtask
+
   initial begin
     $timeformat(-9, 0, " ns", 0);
     if (!$value$plusargs("test=%s", test_name))
@@ -351,6 +363,7 @@
     $display("NOTE test=%s period_ns=%0.3f", test_name, period_ns);
 
     reset_tile();
+    check_held_wrappers();
     case (test_name)
       "trace": test_trace();
       "bank":  test_bank();
