--- a/rtl/adder_tree.sv
+++ b/rtl/adder_tree.sv
@@ -10,7 +10,7 @@
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
-  input  logic                  test_mode,
+  input  logic                  scan_en,
 
   input  logic [LANES*48-1:0]   lane_sums,
   input  logic                  row_valid,
@@ -44,7 +44,7 @@
   clock_gate u_gate_scale (
     .clk       (clk),
     .enable    (scale_write),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (scale_clk)
   );
 
@@ -126,28 +126,28 @@
   clock_gate u_gate_level_0 (
     .clk       (clk),
     .enable    (row_valid),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (level_0_clk)
   );
 
   clock_gate u_gate_level_1 (
     .clk       (clk),
     .enable    (valid_0),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (level_1_clk)
   );
 
   clock_gate u_gate_level_2 (
     .clk       (clk),
     .enable    (valid_1),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (level_2_clk)
   );
 
   clock_gate u_gate_level_3 (
     .clk       (clk),
     .enable    (valid_2),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (level_3_clk)
   );
 
@@ -240,7 +240,7 @@
   clock_gate u_gate_broadcast (
     .clk       (clk),
     .enable    (valid_3),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (broadcast_clk)
   );
 
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -8,7 +8,7 @@
 ) (
   input  logic             aclk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
 
   // AXI4-Lite slave
   input  logic [15:0]      s_axi_awaddr,
@@ -220,7 +220,7 @@
   clock_gate u_gate_register (
     .clk       (aclk),
     .enable    (register_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (register_clk)
   );
 
@@ -490,7 +490,7 @@
   clock_gate u_gate_config (
     .clk       (aclk),
     .enable    (config_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (config_clk)
   );
 
--- a/rtl/clock_gate.sv
+++ b/rtl/clock_gate.sv
@@ -6,13 +6,13 @@
 module clock_gate (
   input  logic clk,
   input  logic enable,
-  input  logic test_mode,
+  input  logic test_en,
   output logic gated_clk
 );
 
   sg13g2_slgcp_1 u_icg (
     .GATE (enable),
-    .SCE  (test_mode),
+    .SCE  (test_en),
     .CLK  (clk),
     .GCLK (gated_clk)
   );
--- a/rtl/history_unit.sv
+++ b/rtl/history_unit.sv
@@ -12,7 +12,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst_n,
-  input  logic                     test_mode,
+  input  logic                     scan_en,
 
   input  logic                     branch_valid,
   input  logic [2:0]               branch_lane,
@@ -58,14 +58,14 @@
       clock_gate u_gate_alpha (
         .clk       (clk),
         .enable    (entry_write & (table_field == 3'(4 * s))),
-        .test_mode (test_mode),
+        .test_en   (scan_en),
         .gated_clk (alpha_clk)
       );
 
       clock_gate u_gate_beta (
         .clk       (clk),
         .enable    (entry_write & (table_field == 3'(4 * s + 1))),
-        .test_mode (test_mode),
+        .test_en   (scan_en),
         .gated_clk (beta_clk)
       );
 
@@ -91,7 +91,7 @@
     clock_gate u_gate_shift (
       .clk       (clk),
       .enable    (entry_write & (table_field[1:0] == 2'd2)),
-      .test_mode (test_mode),
+      .test_en   (scan_en),
       .gated_clk (shift_clk)
     );
 
@@ -127,7 +127,7 @@
   clock_gate u_gate_receive (
     .clk       (clk),
     .enable    (branch_valid & (branch_lane == 3'(LANE))),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (receive_clk)
   );
 
@@ -233,7 +233,7 @@
   clock_gate u_gate_operand (
     .clk       (clk),
     .enable    (receive_valid | valid_1),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (operand_clk)
   );
 
@@ -254,7 +254,7 @@
   clock_gate u_gate_product (
     .clk       (clk),
     .enable    (valid_1 | valid_2),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (product_clk)
   );
 
--- a/rtl/hub_port.sv
+++ b/rtl/hub_port.sv
@@ -6,7 +6,7 @@
 module hub_port (
   input  logic         clk,
   input  logic         rst_n,
-  input  logic         test_mode,
+  input  logic         scan_en,
 
   // Hub step input
   input  logic         hub_in_valid,
@@ -100,7 +100,7 @@
   clock_gate u_gate_head (
     .clk       (clk),
     .enable    (head_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (head_clk)
   );
 
@@ -113,7 +113,7 @@
     clock_gate u_gate_capture (
       .clk       (clk),
       .enable    (capture_enable),
-      .test_mode (test_mode),
+      .test_en   (scan_en),
       .gated_clk (capture_clk)
     );
 
@@ -132,7 +132,7 @@
     clock_gate u_gate_entry (
       .clk       (clk),
       .enable    (entry_enable),
-      .test_mode (test_mode),
+      .test_en   (scan_en),
       .gated_clk (entry_clk)
     );
 
@@ -198,7 +198,7 @@
     clock_gate u_gate_slot (
       .clk       (clk),
       .enable    (slot_enable),
-      .test_mode (test_mode),
+      .test_en   (scan_en),
       .gated_clk (slot_clk)
     );
 
@@ -255,7 +255,7 @@
     clock_gate u_gate_output (
       .clk       (clk),
       .enable    (output_enable),
-      .test_mode (test_mode),
+      .test_en   (scan_en),
       .gated_clk (output_clk)
     );
 
--- a/rtl/mac_lane.sv
+++ b/rtl/mac_lane.sv
@@ -16,7 +16,7 @@
 ) (
   input  logic                clk,
   input  logic                rst_n,
-  input  logic                test_mode,
+  input  logic                scan_en,
 
   input  logic                issue_read,
   input  logic                issue_first,
@@ -109,7 +109,7 @@
   clock_gate u_gate_config_data (
     .clk       (clk),
     .enable    (cfg_valid),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (config_data_clk)
   );
 
@@ -128,7 +128,7 @@
   sram_bank u_bank (
     .clk          (clk),
     .rst_n        (rst_n),
-    .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .access       (bank_access),
     .read_pending (read_valid | read_bank),
     .write        (bank_write),
@@ -209,14 +209,14 @@
     clock_gate u_gate_history_current (
       .clk       (clk),
       .enable    (read_valid & read_first & (read_slot == 3'(j))),
-      .test_mode (test_mode),
+      .test_en   (scan_en),
       .gated_clk (history_current_clk)
     );
 
     clock_gate u_gate_history_next (
       .clk       (clk),
       .enable    (update_valid & (update_slot == 3'(j))),
-      .test_mode (test_mode),
+      .test_en   (scan_en),
       .gated_clk (history_next_clk)
     );
 
@@ -250,7 +250,7 @@
   clock_gate u_gate_sources (
     .clk       (clk),
     .enable    (load_sources),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (sources_clk)
   );
 
@@ -291,7 +291,7 @@
   clock_gate u_gate_source (
     .clk       (clk),
     .enable    (read_valid),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (source_clk)
   );
 
@@ -307,7 +307,7 @@
 
   mac_multiplier u_mult (
     .clk          (clk),
-    .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .load_partial (data_valid),
     .load_product (mult1_valid),
     .coef         (coef),
@@ -323,7 +323,7 @@
   clock_gate u_gate_accumulator (
     .clk       (clk),
     .enable    (mult2_valid),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (accumulator_clk)
   );
 
@@ -344,7 +344,7 @@
   ) u_history (
     .clk             (clk),
     .rst_n           (rst_n),
-    .test_mode       (test_mode),
+    .scan_en         (scan_en),
     .branch_valid    (branch_valid),
     .branch_lane     (branch_lane),
     .branch_slot     (branch_slot),
@@ -370,7 +370,7 @@
   clock_gate u_gate_read_back (
     .clk       (clk),
     .enable    (cmd_config | data_bank),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (read_back_clk)
   );
 
--- a/rtl/mac_multiplier.sv
+++ b/rtl/mac_multiplier.sv
@@ -5,7 +5,7 @@
 
 module mac_multiplier (
   input  logic               clk,
-  input  logic               test_mode,
+  input  logic               scan_en,
   input  logic               load_partial,
   input  logic               load_product,
   input  logic signed [15:0] coef,
@@ -26,7 +26,7 @@
   clock_gate u_gate_partial (
     .clk       (clk),
     .enable    (load_partial),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (partial_clk)
   );
 
@@ -46,7 +46,7 @@
   clock_gate u_gate_product (
     .clk       (clk),
     .enable    (load_product),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (product_clk)
   );
 
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -8,7 +8,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
 
   // Request from the register port
   input  logic [1:0]       start_request,
@@ -164,7 +164,7 @@
   clock_gate u_gate_sequence (
     .clk       (clk),
     .enable    (sequence_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (sequence_clk)
   );
 
@@ -315,7 +315,7 @@
   clock_gate u_gate_command (
     .clk       (clk),
     .enable    (command_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (command_clk)
   );
 
--- a/rtl/mullein_hil.sv
+++ b/rtl/mullein_hil.sv
@@ -97,7 +97,7 @@
   clock_gate u_clk_sw (
     .clk       (clk),
     .enable    (solver_clk_en),
-    .test_mode (test_mode),
+    .test_en   (test_mode),
     .gated_clk (clk_solver)
   );
 
@@ -141,7 +141,7 @@
   ) u_solver (
     .clk_solver     (clk_solver),
     .solver_rst_n   (solver_rst_n),
-    .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .step_valid     (step_valid),
     .step_data      (step_data),
     .probe_room     (probe_room),
@@ -208,7 +208,7 @@
   hub_port u_hub (
     .clk            (clk),
     .rst_n          (core_rst_n),
-    .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .hub_in_valid   (hub_in_valid),
     .hub_in_ready   (hub_in_ready),
     .hub_in_data    (hub_in_data),
@@ -267,7 +267,7 @@
   ) u_regs (
     .aclk               (aclk),
     .rst_n              (axi_rst_n),
-    .test_mode          (test_mode),
+    .scan_en            (scan_en),
     .s_axi_awaddr       (s_axi_awaddr),
     .s_axi_awvalid      (s_axi_awvalid),
     .s_axi_awready      (s_axi_awready),
@@ -335,7 +335,7 @@
   ) u_ring (
     .clk            (clk),
     .rst_n          (core_rst_n),
-    .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .ring_in_valid  (ring_in_valid),
     .ring_in_data   (ring_in_data),
     .ring_out_valid (ring_out_valid),
@@ -378,6 +378,7 @@
     .aclk           (aclk),
     .rst_n          (core_rst_n),
     .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .trace_enable   (trace_enable),
     .probe_valid    (probe_valid),
     .probe_row      (probe_row),
@@ -409,7 +410,7 @@
   ) u_mbist (
     .clk             (clk),
     .rst_n           (core_rst_n),
-    .test_mode       (test_mode),
+    .scan_en         (scan_en),
     .start_request   (mbist_start),
     .solver_clk_en   (solver_clk_en),
     .solver_rst      (solver_rst),
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -8,7 +8,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   // Ring
   input  logic        ring_in_valid,
@@ -91,7 +91,7 @@
   clock_gate u_gate_collect (
     .clk       (clk),
     .enable    (collect_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (collect_clk)
   );
 
@@ -156,7 +156,7 @@
   clock_gate u_gate_waiting (
     .clk       (clk),
     .enable    (waiting_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (waiting_clk)
   );
 
@@ -191,14 +191,14 @@
   clock_gate u_gate_middle (
     .clk       (clk),
     .enable    (middle_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (middle_clk)
   );
 
   clock_gate u_gate_ring_out (
     .clk       (clk),
     .enable    (ring_out_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (ring_out_clk)
   );
 
@@ -260,7 +260,7 @@
   clock_gate u_gate_capture (
     .clk       (clk),
     .enable    (capture_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (capture_clk)
   );
 
--- a/rtl/solver_core.sv
+++ b/rtl/solver_core.sv
@@ -10,7 +10,7 @@
 ) (
   input  logic              clk_solver,
   input  logic              solver_rst_n,
-  input  logic              test_mode,
+  input  logic              scan_en,
 
   input  logic              step_valid,
   input  logic [127:0]      step_data,
@@ -74,7 +74,7 @@
   ) u_seq (
     .clk             (clk_solver),
     .rst_n           (solver_rst_n),
-    .test_mode       (test_mode),
+    .scan_en         (scan_en),
     .step_valid      (step_valid),
     .step_data       (step_data[113:0]),
     .probe_room      (probe_room),
@@ -150,7 +150,7 @@
     ) u_lane (
       .clk           (clk_solver),
       .rst_n         (solver_rst_n),
-      .test_mode     (test_mode),
+      .scan_en       (scan_en),
       .issue_read    (issue_read),
       .issue_first   (issue_first),
       .issue_slot    (issue_slot),
@@ -190,7 +190,7 @@
   ) u_tree (
     .clk             (clk_solver),
     .rst_n           (solver_rst_n),
-    .test_mode       (test_mode),
+    .scan_en         (scan_en),
     .lane_sums       (lane_sums),
     .row_valid       (row_valid),
     .row_index       (row_index),
--- a/rtl/sram_bank.sv
+++ b/rtl/sram_bank.sv
@@ -6,7 +6,7 @@
 module sram_bank (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        access,
   input  logic        read_pending,
@@ -70,7 +70,7 @@
   clock_gate u_gate_test_command (
     .clk       (clk),
     .enable    (test_command_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (test_command_clk)
   );
 
@@ -132,7 +132,7 @@
   clock_gate u_gate_coefficient (
     .clk       (clk),
     .enable    (coefficient_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (coefficient_clk)
   );
 
--- a/rtl/sram_trace.sv
+++ b/rtl/sram_trace.sv
@@ -8,6 +8,7 @@
   input  logic        aclk,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   // Write port (A, clk)
   input  logic        write_enable,
@@ -119,7 +120,7 @@
   clock_gate u_gate_capture (
     .clk       (clk),
     .enable    (capture_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (capture_clk)
   );
 
@@ -182,7 +183,7 @@
   clock_gate u_gate_compare (
     .clk       (clk),
     .enable    (compare_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (compare_clk)
   );
 
--- a/rtl/step_seq.sv
+++ b/rtl/step_seq.sv
@@ -11,7 +11,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
-  input  logic                 test_mode,
+  input  logic                 scan_en,
 
   input  logic                 step_valid,
   input  logic [113:0]         step_data,
@@ -163,7 +163,7 @@
   clock_gate u_gate_step_input (
     .clk       (clk),
     .enable    (~issuing),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (step_input_clk)
   );
 
@@ -231,7 +231,7 @@
   clock_gate u_gate_config_command (
     .clk       (clk),
     .enable    (cfg_req),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (config_command_clk)
   );
 
@@ -320,7 +320,7 @@
   clock_gate u_gate_config_read (
     .clk       (clk),
     .enable    (cfg_last),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (config_read_clk)
   );
 
--- a/rtl/trace_buffers.sv
+++ b/rtl/trace_buffers.sv
@@ -8,6 +8,7 @@
   input  logic        aclk,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   // Probe rows
   input  logic        trace_enable,
@@ -73,21 +74,21 @@
   clock_gate u_gate_data (
     .clk       (clk),
     .enable    (data_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (data_clk)
   );
 
   clock_gate u_gate_bypass (
     .clk       (clk),
     .enable    (bypass_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (bypass_clk)
   );
 
   clock_gate u_gate_pointer (
     .clk       (clk),
     .enable    (pointer_enable),
-    .test_mode (test_mode),
+    .test_en   (scan_en),
     .gated_clk (pointer_clk)
   );
 
@@ -168,6 +169,7 @@
       .aclk             (aclk),
       .rst_n            (rst_n),
       .test_mode        (test_mode),
+      .scan_en          (scan_en),
       .write_enable     (write_select),
       .write_address    (write_pointer),
       .write_data       (write_word),
