// ============================================================================
// solver_core.sv
// Switched solver region: lanes, adder tree, sequencer
// ============================================================================

module solver_core
  import mullein_pkg::*;
#(
  parameter int LANES = mullein_pkg::DEFAULT_LANES
) (
  input  logic              clk_solver,
  input  logic              solver_rst_n,
  input  logic              test_mode,

  input  logic              step_valid,
  input  logic [127:0]      step_data,
  input  logic              probe_room,
  input  logic              couple_ready,
  input  logic [23:0]       couple_u4,
  input  logic [23:0]       couple_u5,

  input  logic              cfg_req,
  input  logic              cfg_write,
  input  logic [15:0]       cfg_addr,
  input  logic [15:0]       cfg_wdata,

  input  logic              bist_bank_en,
  input  logic              bist_cmd_valid,
  input  logic              bist_cmd_write,
  input  logic [7:0]        bist_cmd_addr,
  input  logic              bist_cmd_data,
  input  logic              bist_clear,

  output logic              step_take,
  output logic              probe_valid,
  output logic [2:0]        probe_row,
  output logic [23:0]       probe_data,
  output logic              cfg_ack,
  output logic [15:0]       cfg_rdata,
  output logic              solver_idle,
  output logic [LANES-1:0]  bank_pass,
  output logic [8:0]        scan_out
);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                issue_read;
  logic                issue_first;
  logic [2:0]          issue_slot;
  logic [7:0]          issue_address;
  logic                lane_cfg_valid;
  logic [2:0]          lane_cfg_lane;
  logic                lane_cfg_bank;
  logic                lane_cfg_write;
  logic [2:0]          lane_cfg_entry;
  logic [2:0]          lane_cfg_field;
  logic [15:0]         lane_cfg_data;
  logic [LANES*16-1:0] lane_read_back;
  logic                load_sources;
  logic [143:0]        step_sources;
  logic [17:0]         step_switches;
  logic                row_valid;
  logic [4:0]          row_index;
  logic                scale_write;
  logic [4:0]          scale_row;
  logic [4:0]          scale_data;
  logic [4:0]          scale_read_data;

  // The step tag in step_data[127:114] stays with the always-on side.
  step_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk             (clk_solver),
    .rst_n           (solver_rst_n),
    .test_mode       (test_mode),
    .step_valid      (step_valid),
    .step_data       (step_data[113:0]),
    .probe_room      (probe_room),
    .couple_ready    (couple_ready),
    .couple_u4       (couple_u4),
    .couple_u5       (couple_u5),
    .bist_bank_en    (bist_bank_en),
    .step_take       (step_take),
    .solver_idle     (solver_idle),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .issue_read      (issue_read),
    .issue_first     (issue_first),
    .issue_slot      (issue_slot),
    .issue_address   (issue_address),
    .lane_cfg_valid  (lane_cfg_valid),
    .lane_cfg_lane   (lane_cfg_lane),
    .lane_cfg_bank   (lane_cfg_bank),
    .lane_cfg_write  (lane_cfg_write),
    .lane_cfg_entry  (lane_cfg_entry),
    .lane_cfg_field  (lane_cfg_field),
    .lane_cfg_data   (lane_cfg_data),
    .lane_read_back  (lane_read_back),
    .load_sources    (load_sources),
    .step_sources    (step_sources),
    .step_switches   (step_switches),
    .row_valid       (row_valid),
    .row_index       (row_index),
    .scale_write     (scale_write),
    .scale_row       (scale_row),
    .scale_data      (scale_data),
    .scale_read_data (scale_read_data)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES*48-1:0] lane_sums;
  logic                branch_valid;
  logic [2:0]          branch_lane;
  logic [2:0]          branch_slot;
  logic [23:0]         branch_value;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int HS = history_slots(LANES, l);
    localparam int XS = source_slots(LANES, l);
    localparam int XW = (XS > 0) ? XS : 1;

    logic [XW*24-1:0] sources;
    logic [HS-1:0]    switches;

    // Lane l holds column j*LANES + l in slot j.
    if (XS > 0) begin : g_sources
      for (genvar i = 0; i < XS; i++) begin : g_source
        assign sources[i*24 +: 24] = step_sources[((HS + i) * LANES + l - ELEMENTS) * 24 +: 24];
      end
    end else begin : g_no_sources
      assign sources = '0;
    end

    for (genvar j = 0; j < HS; j++) begin : g_switch
      assign switches[j] = step_switches[j * LANES + l];
    end

    mac_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk           (clk_solver),
      .rst_n         (solver_rst_n),
      .test_mode     (test_mode),
      .issue_read    (issue_read),
      .issue_first   (issue_first),
      .issue_slot    (issue_slot),
      .issue_address (issue_address),
      .cfg_valid     (lane_cfg_valid),
      .cfg_lane      (lane_cfg_lane),
      .cfg_bank      (lane_cfg_bank),
      .cfg_write     (lane_cfg_write),
      .cfg_entry     (lane_cfg_entry),
      .cfg_field     (lane_cfg_field),
      .cfg_data      (lane_cfg_data),
      .read_back     (lane_read_back[l*16 +: 16]),
      .load_sources  (load_sources),
      .step_sources  (sources),
      .step_switches (switches),
      .branch_valid  (branch_valid),
      .branch_lane   (branch_lane),
      .branch_slot   (branch_slot),
      .branch_value  (branch_value),
      .lane_sum      (lane_sums[l*48 +: 48]),
      .bist_enable   (bist_bank_en),
      .bist_valid    (bist_cmd_valid),
      .bist_write    (bist_cmd_write),
      .bist_address  (bist_cmd_addr),
      .bist_data     (bist_cmd_data),
      .bist_clear    (bist_clear),
      .bist_pass     (bank_pass[l])
    );
  end

  // --------------------------------------------------------------------------
  // Adder tree
  // --------------------------------------------------------------------------

  adder_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk             (clk_solver),
    .rst_n           (solver_rst_n),
    .test_mode       (test_mode),
    .lane_sums       (lane_sums),
    .row_valid       (row_valid),
    .row_index       (row_index),
    .scale_write     (scale_write),
    .scale_row       (scale_row),
    .scale_data      (scale_data),
    .scale_read_data (scale_read_data),
    .branch_valid    (branch_valid),
    .branch_lane     (branch_lane),
    .branch_slot     (branch_slot),
    .branch_value    (branch_value),
    .probe_valid     (probe_valid),
    .probe_row       (probe_row),
    .probe_data      (probe_data)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS

  // The checks start one clock after the domain was first in reset at a
  // clock edge. The state before that is arbitrary (unknown, or random in a
  // two-state simulator), and $past reaches back one clock.
  bit reset_held = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge clk_solver) begin
    if (!solver_rst_n) begin
      reset_held <= 1'b1;
    end
    reset_seen <= reset_held;
  end

  // The tree takes each lane sum one edge after its last product
  for (genvar l = 0; l < LANES; l++) begin : g_sum_check
    assert property (@(posedge clk_solver) disable iff (!reset_seen || solver_rst_n !== 1'b1)
      row_valid |-> $past(g_lane[l].u_lane.u_gate_accumulator.enable));
  end

`endif

endmodule
