// ============================================================================
// scan_tile.v
// Small scan netlist with the tile's ports
// ============================================================================

module mullein_hil (clk, aclk, rst_n, aresetn, hub_in_valid, hub_in_ready, hub_in_data, hub_out_valid,
    hub_out_ready, hub_out_data, s_axi_awaddr, s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb, s_axi_wvalid,
    s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_arready, s_axi_rdata,
    s_axi_rresp, s_axi_rvalid, s_axi_rready, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, test_mode,
    scan_en, scan_in, scan_out);
  input clk;
  input aclk;
  input rst_n;
  input aresetn;
  input hub_in_valid;
  output hub_in_ready;
  input [127:0] hub_in_data;
  output hub_out_valid;
  input hub_out_ready;
  output [143:0] hub_out_data;
  input [15:0] s_axi_awaddr;
  input s_axi_awvalid;
  output s_axi_awready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  input s_axi_wvalid;
  output s_axi_wready;
  output [1:0] s_axi_bresp;
  output s_axi_bvalid;
  input s_axi_bready;
  input [15:0] s_axi_araddr;
  input s_axi_arvalid;
  output s_axi_arready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  output s_axi_rvalid;
  input s_axi_rready;
  input ring_in_valid;
  input [63:0] ring_in_data;
  output ring_out_valid;
  output [63:0] ring_out_data;
  input test_mode;
  input scan_en;
  input [11:0] scan_in;
  output [11:0] scan_out;

  wire clk_solver;
  wire core_rst_n;
  wire axi_rst_n;
  wire tie_high;
  wire tie_low;
  wire clamp_pass;
  wire iso_en_n;
  wire core_first;
  wire core_second;
  wire axi_first;
  wire axi_second;
  wire step_take;
  wire step_take_clamped;
  wire hub_taken;
  wire ring_first;
  wire ring_second;

  // Ties, clock gate and clamp enable
  sg13g2_tiehi u_tie_high (.L_HI(tie_high));
  sg13g2_tielo u_tie_low (.L_LO(tie_low));
  sg13g2_slgcp_1 \u_clk_sw.u_icg  (.GCLK(clk_solver), .GATE(tie_low), .CLK(clk), .SCE(test_mode));
  sg13g2_or2_1 \u_iso.u_enable  (.X(clamp_pass), .A(iso_en_n), .B(test_mode));

  // Reset synchronizers with test bypass
  sg13g2_sdfrbpq_1 \u_rst_core.stage_first$_DFF_P_  (.Q(core_first), .CLK(clk), .D(rst_n), .RESET_B(tie_high), .SCD(scan_in[9]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_rst_core.stage_second$_DFF_P_  (.Q(core_second), .CLK(clk), .D(core_first), .RESET_B(tie_high), .SCD(core_first), .SCE(scan_en));
  sg13g2_mux2_1 \u_rst_core.u_bypass  (.X(core_rst_n), .A0(core_second), .A1(rst_n), .S(test_mode));
  sg13g2_sdfrbpq_1 \u_rst_axi.stage_first$_DFF_P_  (.Q(axi_first), .CLK(aclk), .D(aresetn), .RESET_B(tie_high), .SCD(scan_in[11]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_rst_axi.stage_second$_DFF_P_  (.Q(axi_second), .CLK(aclk), .D(axi_first), .RESET_B(tie_high), .SCD(axi_first), .SCE(scan_en));
  sg13g2_mux2_1 \u_rst_axi.u_bypass  (.X(axi_rst_n), .A0(axi_second), .A1(aresetn), .S(test_mode));

  // Always-on registers
  // iso_en resets to 1, so its register holds the complement
  sg13g2_sdfrbpq_1 \u_regs.iso_en$_DFF_PN1_  (.Q(iso_en_n), .CLK(aclk), .D(s_axi_wdata[0]), .RESET_B(axi_rst_n), .SCD(axi_second), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_hub.taken$_DFF_PN0_  (.Q(hub_taken), .CLK(clk), .D(step_take_clamped), .RESET_B(core_rst_n), .SCD(core_second), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_ring.first$_DFF_PN0_  (.Q(ring_first), .CLK(clk), .D(ring_in_valid), .RESET_B(core_rst_n), .SCD(scan_in[10]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_ring.second$_DFF_PN0_  (.Q(ring_second), .CLK(clk), .D(ring_first), .RESET_B(core_rst_n), .SCD(ring_first), .SCE(scan_en));
  sg13g2_buf_1 u_scan_out_9 (.X(scan_out[9]), .A(hub_taken));
  sg13g2_buf_1 u_scan_out_10 (.X(scan_out[10]), .A(ring_second));
  sg13g2_buf_1 u_scan_out_11 (.X(scan_out[11]), .A(iso_en_n));
  sg13g2_buf_1 u_ring_valid (.X(ring_out_valid), .A(ring_second));

  // Solver chain 0
  wire \u_solver.chain_0_0.q ;
  wire \u_solver.chain_0_0.d ;
  sg13g2_inv_1 \u_solver.chain_0_0.u_inv  (.Y(\u_solver.chain_0_0.d ), .A(\u_solver.chain_0_0.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_0_0$_DFF_PN0_  (.Q(\u_solver.chain_0_0.q ), .CLK(clk_solver), .D(\u_solver.chain_0_0.d ), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  wire \u_solver.chain_0_1.q ;
  wire \u_solver.chain_0_1.d ;
  sg13g2_inv_1 \u_solver.chain_0_1.u_inv  (.Y(\u_solver.chain_0_1.d ), .A(\u_solver.chain_0_1.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_0_1$_DFF_PN0_  (.Q(\u_solver.chain_0_1.q ), .CLK(clk_solver), .D(\u_solver.chain_0_1.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_0_0.q ), .SCE(scan_en));
  sg13g2_and2_1 \u_iso.g_clamp[0].u_clamp  (.X(scan_out[0]), .A(\u_solver.chain_0_1.q ), .B(clamp_pass));

  // Solver chain 1
  wire \u_solver.chain_1_0.q ;
  wire \u_solver.chain_1_0.d ;
  sg13g2_inv_1 \u_solver.chain_1_0.u_inv  (.Y(\u_solver.chain_1_0.d ), .A(\u_solver.chain_1_0.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_1_0$_DFF_PN0_  (.Q(\u_solver.chain_1_0.q ), .CLK(clk_solver), .D(\u_solver.chain_1_0.d ), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  wire \u_solver.chain_1_1.q ;
  wire \u_solver.chain_1_1.d ;
  sg13g2_inv_1 \u_solver.chain_1_1.u_inv  (.Y(\u_solver.chain_1_1.d ), .A(\u_solver.chain_1_1.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_1_1$_DFF_PN0_  (.Q(\u_solver.chain_1_1.q ), .CLK(clk_solver), .D(\u_solver.chain_1_1.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_1_0.q ), .SCE(scan_en));
  wire \u_solver.chain_1_2.q ;
  wire \u_solver.chain_1_2.d ;
  sg13g2_inv_1 \u_solver.chain_1_2.u_inv  (.Y(\u_solver.chain_1_2.d ), .A(\u_solver.chain_1_2.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_1_2$_DFF_PN0_  (.Q(\u_solver.chain_1_2.q ), .CLK(clk_solver), .D(\u_solver.chain_1_2.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_1_1.q ), .SCE(scan_en));
  sg13g2_and2_1 \u_iso.g_clamp[1].u_clamp  (.X(scan_out[1]), .A(\u_solver.chain_1_2.q ), .B(clamp_pass));

  // Solver chain 2
  wire \u_solver.chain_2_0.q ;
  wire \u_solver.chain_2_0.d ;
  sg13g2_inv_1 \u_solver.chain_2_0.u_inv  (.Y(\u_solver.chain_2_0.d ), .A(\u_solver.chain_2_0.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_2_0$_DFF_PN0_  (.Q(\u_solver.chain_2_0.q ), .CLK(clk_solver), .D(\u_solver.chain_2_0.d ), .RESET_B(core_rst_n), .SCD(scan_in[2]), .SCE(scan_en));
  wire \u_solver.chain_2_1.q ;
  wire \u_solver.chain_2_1.d ;
  sg13g2_inv_1 \u_solver.chain_2_1.u_inv  (.Y(\u_solver.chain_2_1.d ), .A(\u_solver.chain_2_1.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_2_1$_DFF_PN0_  (.Q(\u_solver.chain_2_1.q ), .CLK(clk_solver), .D(\u_solver.chain_2_1.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_2_0.q ), .SCE(scan_en));
  wire \u_solver.chain_2_2.q ;
  wire \u_solver.chain_2_2.d ;
  sg13g2_inv_1 \u_solver.chain_2_2.u_inv  (.Y(\u_solver.chain_2_2.d ), .A(\u_solver.chain_2_2.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_2_2$_DFF_PN0_  (.Q(\u_solver.chain_2_2.q ), .CLK(clk_solver), .D(\u_solver.chain_2_2.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_2_1.q ), .SCE(scan_en));
  wire \u_solver.chain_2_3.q ;
  wire \u_solver.chain_2_3.d ;
  sg13g2_inv_1 \u_solver.chain_2_3.u_inv  (.Y(\u_solver.chain_2_3.d ), .A(\u_solver.chain_2_3.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_2_3$_DFF_PN0_  (.Q(\u_solver.chain_2_3.q ), .CLK(clk_solver), .D(\u_solver.chain_2_3.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_2_2.q ), .SCE(scan_en));
  sg13g2_and2_1 \u_iso.g_clamp[2].u_clamp  (.X(scan_out[2]), .A(\u_solver.chain_2_3.q ), .B(clamp_pass));

  // Solver chain 3
  wire \u_solver.chain_3_0.q ;
  wire \u_solver.chain_3_0.d ;
  sg13g2_inv_1 \u_solver.chain_3_0.u_inv  (.Y(\u_solver.chain_3_0.d ), .A(\u_solver.chain_3_0.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_3_0$_DFF_PN0_  (.Q(\u_solver.chain_3_0.q ), .CLK(clk_solver), .D(\u_solver.chain_3_0.d ), .RESET_B(core_rst_n), .SCD(scan_in[3]), .SCE(scan_en));
  wire \u_solver.chain_3_1.q ;
  wire \u_solver.chain_3_1.d ;
  sg13g2_inv_1 \u_solver.chain_3_1.u_inv  (.Y(\u_solver.chain_3_1.d ), .A(\u_solver.chain_3_1.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_3_1$_DFF_PN0_  (.Q(\u_solver.chain_3_1.q ), .CLK(clk_solver), .D(\u_solver.chain_3_1.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_3_0.q ), .SCE(scan_en));
  sg13g2_and2_1 \u_iso.g_clamp[3].u_clamp  (.X(scan_out[3]), .A(\u_solver.chain_3_1.q ), .B(clamp_pass));

  // Solver chain 4
  wire \u_solver.chain_4_0.q ;
  wire \u_solver.chain_4_0.d ;
  sg13g2_inv_1 \u_solver.chain_4_0.u_inv  (.Y(\u_solver.chain_4_0.d ), .A(\u_solver.chain_4_0.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_4_0$_DFF_PN0_  (.Q(\u_solver.chain_4_0.q ), .CLK(clk_solver), .D(\u_solver.chain_4_0.d ), .RESET_B(core_rst_n), .SCD(scan_in[4]), .SCE(scan_en));
  wire \u_solver.chain_4_1.q ;
  wire \u_solver.chain_4_1.d ;
  sg13g2_inv_1 \u_solver.chain_4_1.u_inv  (.Y(\u_solver.chain_4_1.d ), .A(\u_solver.chain_4_1.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_4_1$_DFF_PN0_  (.Q(\u_solver.chain_4_1.q ), .CLK(clk_solver), .D(\u_solver.chain_4_1.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_4_0.q ), .SCE(scan_en));
  wire \u_solver.chain_4_2.q ;
  wire \u_solver.chain_4_2.d ;
  sg13g2_inv_1 \u_solver.chain_4_2.u_inv  (.Y(\u_solver.chain_4_2.d ), .A(\u_solver.chain_4_2.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_4_2$_DFF_PN0_  (.Q(\u_solver.chain_4_2.q ), .CLK(clk_solver), .D(\u_solver.chain_4_2.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_4_1.q ), .SCE(scan_en));
  sg13g2_and2_1 \u_iso.g_clamp[4].u_clamp  (.X(scan_out[4]), .A(\u_solver.chain_4_2.q ), .B(clamp_pass));

  // Solver chain 5
  wire \u_solver.chain_5_0.q ;
  wire \u_solver.chain_5_0.d ;
  sg13g2_inv_1 \u_solver.chain_5_0.u_inv  (.Y(\u_solver.chain_5_0.d ), .A(\u_solver.chain_5_0.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_5_0$_DFF_PN0_  (.Q(\u_solver.chain_5_0.q ), .CLK(clk_solver), .D(\u_solver.chain_5_0.d ), .RESET_B(core_rst_n), .SCD(scan_in[5]), .SCE(scan_en));
  wire \u_solver.chain_5_1.q ;
  wire \u_solver.chain_5_1.d ;
  sg13g2_inv_1 \u_solver.chain_5_1.u_inv  (.Y(\u_solver.chain_5_1.d ), .A(\u_solver.chain_5_1.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_5_1$_DFF_PN0_  (.Q(\u_solver.chain_5_1.q ), .CLK(clk_solver), .D(\u_solver.chain_5_1.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_5_0.q ), .SCE(scan_en));
  wire \u_solver.chain_5_2.q ;
  wire \u_solver.chain_5_2.d ;
  sg13g2_inv_1 \u_solver.chain_5_2.u_inv  (.Y(\u_solver.chain_5_2.d ), .A(\u_solver.chain_5_2.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_5_2$_DFF_PN0_  (.Q(\u_solver.chain_5_2.q ), .CLK(clk_solver), .D(\u_solver.chain_5_2.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_5_1.q ), .SCE(scan_en));
  wire \u_solver.chain_5_3.q ;
  wire \u_solver.chain_5_3.d ;
  sg13g2_inv_1 \u_solver.chain_5_3.u_inv  (.Y(\u_solver.chain_5_3.d ), .A(\u_solver.chain_5_3.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_5_3$_DFF_PN0_  (.Q(\u_solver.chain_5_3.q ), .CLK(clk_solver), .D(\u_solver.chain_5_3.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_5_2.q ), .SCE(scan_en));
  sg13g2_and2_1 \u_iso.g_clamp[5].u_clamp  (.X(scan_out[5]), .A(\u_solver.chain_5_3.q ), .B(clamp_pass));

  // Solver chain 6
  wire \u_solver.chain_6_0.q ;
  wire \u_solver.chain_6_0.d ;
  sg13g2_inv_1 \u_solver.chain_6_0.u_inv  (.Y(\u_solver.chain_6_0.d ), .A(\u_solver.chain_6_0.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_6_0$_DFF_PN0_  (.Q(\u_solver.chain_6_0.q ), .CLK(clk_solver), .D(\u_solver.chain_6_0.d ), .RESET_B(core_rst_n), .SCD(scan_in[6]), .SCE(scan_en));
  wire \u_solver.chain_6_1.q ;
  wire \u_solver.chain_6_1.d ;
  sg13g2_inv_1 \u_solver.chain_6_1.u_inv  (.Y(\u_solver.chain_6_1.d ), .A(\u_solver.chain_6_1.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_6_1$_DFF_PN0_  (.Q(\u_solver.chain_6_1.q ), .CLK(clk_solver), .D(\u_solver.chain_6_1.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_6_0.q ), .SCE(scan_en));
  sg13g2_and2_1 \u_iso.g_clamp[6].u_clamp  (.X(scan_out[6]), .A(\u_solver.chain_6_1.q ), .B(clamp_pass));

  // Solver chain 7
  wire \u_solver.chain_7_0.q ;
  wire \u_solver.chain_7_0.d ;
  sg13g2_inv_1 \u_solver.chain_7_0.u_inv  (.Y(\u_solver.chain_7_0.d ), .A(\u_solver.chain_7_0.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_7_0$_DFF_PN0_  (.Q(\u_solver.chain_7_0.q ), .CLK(clk_solver), .D(\u_solver.chain_7_0.d ), .RESET_B(core_rst_n), .SCD(scan_in[7]), .SCE(scan_en));
  wire \u_solver.chain_7_1.q ;
  wire \u_solver.chain_7_1.d ;
  sg13g2_inv_1 \u_solver.chain_7_1.u_inv  (.Y(\u_solver.chain_7_1.d ), .A(\u_solver.chain_7_1.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_7_1$_DFF_PN0_  (.Q(\u_solver.chain_7_1.q ), .CLK(clk_solver), .D(\u_solver.chain_7_1.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_7_0.q ), .SCE(scan_en));
  wire \u_solver.chain_7_2.q ;
  wire \u_solver.chain_7_2.d ;
  sg13g2_inv_1 \u_solver.chain_7_2.u_inv  (.Y(\u_solver.chain_7_2.d ), .A(\u_solver.chain_7_2.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_7_2$_DFF_PN0_  (.Q(\u_solver.chain_7_2.q ), .CLK(clk_solver), .D(\u_solver.chain_7_2.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_7_1.q ), .SCE(scan_en));
  sg13g2_and2_1 \u_iso.g_clamp[7].u_clamp  (.X(scan_out[7]), .A(\u_solver.chain_7_2.q ), .B(clamp_pass));

  // Solver chain 8
  wire \u_solver.chain_8_0.q ;
  wire \u_solver.chain_8_0.d ;
  sg13g2_inv_1 \u_solver.chain_8_0.u_inv  (.Y(\u_solver.chain_8_0.d ), .A(\u_solver.chain_8_0.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_8_0$_DFF_PN0_  (.Q(\u_solver.chain_8_0.q ), .CLK(clk_solver), .D(\u_solver.chain_8_0.d ), .RESET_B(core_rst_n), .SCD(scan_in[8]), .SCE(scan_en));
  wire \u_solver.chain_8_1.q ;
  wire \u_solver.chain_8_1.d ;
  sg13g2_inv_1 \u_solver.chain_8_1.u_inv  (.Y(\u_solver.chain_8_1.d ), .A(\u_solver.chain_8_1.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_8_1$_DFF_PN0_  (.Q(\u_solver.chain_8_1.q ), .CLK(clk_solver), .D(\u_solver.chain_8_1.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_8_0.q ), .SCE(scan_en));
  wire \u_solver.chain_8_2.q ;
  wire \u_solver.chain_8_2.d ;
  sg13g2_inv_1 \u_solver.chain_8_2.u_inv  (.Y(\u_solver.chain_8_2.d ), .A(\u_solver.chain_8_2.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_8_2$_DFF_PN0_  (.Q(\u_solver.chain_8_2.q ), .CLK(clk_solver), .D(\u_solver.chain_8_2.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_8_1.q ), .SCE(scan_en));
  wire \u_solver.chain_8_3.q ;
  wire \u_solver.chain_8_3.d ;
  sg13g2_inv_1 \u_solver.chain_8_3.u_inv  (.Y(\u_solver.chain_8_3.d ), .A(\u_solver.chain_8_3.q ));
  sg13g2_sdfrbpq_1 \u_solver.chain_8_3$_DFF_PN0_  (.Q(\u_solver.chain_8_3.q ), .CLK(clk_solver), .D(\u_solver.chain_8_3.d ), .RESET_B(core_rst_n), .SCD(\u_solver.chain_8_2.q ), .SCE(scan_en));
  sg13g2_and2_1 \u_iso.g_clamp[8].u_clamp  (.X(scan_out[8]), .A(\u_solver.chain_8_3.q ), .B(clamp_pass));

  // Solver step flag and its clamp
  sg13g2_and2_1 \u_solver.u_step  (.X(step_take), .A(\u_solver.chain_8_0.q ), .B(hub_in_valid));
  sg13g2_and2_1 \u_iso.g_clamp[9].u_clamp  (.X(step_take_clamped), .A(step_take), .B(clamp_pass));

endmodule
