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

  // Turnaround bound
  // The count is 0 at t0, the cycle after issue_read in which the lanes'
  // command registers hold the last read of a step. The bound is checked for
  // every step whose other start inputs were ready in the cycle that the
  // turnaround first allows, and in every cycle of the wait, so a start
  // that comes late for any reason fails.
  localparam int TURNAROUND_BOUND = 17;

  logic        last_read_issued;
  logic        turnaround_counting;
  logic        start_expected;
  logic [5:0]  turnaround_count;
  logic        first_accumulate;
  int unsigned bound_checks;

  assign first_accumulate = g_lane[0].u_lane.mult2_valid & g_lane[0].u_lane.mult2_start;

  always @(posedge clk_solver or negedge solver_rst_n) begin
    if (!solver_rst_n) begin
      last_read_issued    <= 1'b0;
      turnaround_counting <= 1'b0;
      start_expected      <= 1'b0;
      turnaround_count    <= '0;
    end else begin
      last_read_issued <= u_seq.issue_now & u_seq.last_read;

      if (turnaround_count != 6'd63)
        turnaround_count <= turnaround_count + 6'd1;

      if (last_read_issued) begin
        turnaround_counting <= 1'b1;
        start_expected      <= 1'b0;
        turnaround_count    <= '0;
      end else if (turnaround_counting && start_expected && first_accumulate) begin
        turnaround_counting <= 1'b0;
      end else if (turnaround_counting && u_seq.start_allowed) begin
        start_expected <= u_seq.start_inputs;
      end
    end
  end

  assert property (@(posedge clk_solver) disable iff (!reset_seen || solver_rst_n !== 1'b1)
    turnaround_counting && start_expected |-> turnaround_count <= 6'(TURNAROUND_BOUND));

  initial bound_checks = 0;

  always @(posedge clk_solver) begin
    if (reset_seen && solver_rst_n === 1'b1 && turnaround_counting && start_expected && first_accumulate)
      bound_checks <= bound_checks + 1;
  end

  // Drain count against the loop
  // The last element's history write ends the loop of the pipeline table,
  // and the sequencer's drain count must end with it. A stage added in the
  // tree, scale, broadcast or history path moves the write, not the count.
  localparam int LAST_LANE = (ELEMENTS - 1) % LANES;
  localparam int LAST_SLOT = (ELEMENTS - 1) / LANES;

  logic        last_history_write;
  int unsigned drain_checks;

  assign last_history_write = g_lane[LAST_LANE].u_lane.update_valid
                            & (g_lane[LAST_LANE].u_lane.update_slot == 3'(LAST_SLOT));

  assert property (@(posedge clk_solver) disable iff (!reset_seen || solver_rst_n !== 1'b1)
    last_history_write == (u_seq.drain == 5'd1));

  initial drain_checks = 0;

  always @(posedge clk_solver) begin
    if (reset_seen && solver_rst_n === 1'b1 && last_history_write)
      drain_checks <= drain_checks + 1;
  end

  // Source freshness
  // Each history slot must be written by the previous step's update before
  // the first read of the step takes it. The reset value counts as written.
  int unsigned fresh_checks [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_fresh_check
    localparam int HS = history_slots(LANES, l);

    logic          first_read;
    logic [HS-1:0] written;

    assign first_read = g_lane[l].u_lane.read_valid & g_lane[l].u_lane.read_first;

    always @(posedge clk_solver or negedge solver_rst_n) begin
      if (!solver_rst_n) begin
        written <= '1;
      end else begin
        for (int j = 0; j < HS; j++) begin
          if (g_lane[l].u_lane.update_valid && g_lane[l].u_lane.update_slot == 3'(j))
            written[j] <= 1'b1;
          else if (first_read && g_lane[l].u_lane.read_slot == 3'(j))
            written[j] <= 1'b0;
        end
      end
    end

    for (genvar j = 0; j < HS; j++) begin : g_slot
      assert property (@(posedge clk_solver) disable iff (!reset_seen || solver_rst_n !== 1'b1)
        first_read && g_lane[l].u_lane.read_slot == 3'(j) |-> written[j]);
    end

    initial fresh_checks[l] = 0;

    always @(posedge clk_solver) begin
      if (reset_seen && solver_rst_n === 1'b1 && first_read && g_lane[l].u_lane.read_slot < 3'(HS))
        fresh_checks[l] <= fresh_checks[l] + 1;
    end
  end

  // Check counts
  // Printed when the solver falls idle and the steps checked have at least
  // doubled since the last note, so that every run shows the checks reached.
  logic        idle_before;
  int unsigned drain_noted;

  initial drain_noted = 0;

  always @(posedge clk_solver) begin
    idle_before <= solver_idle;
    if (reset_seen && solver_rst_n === 1'b1 && solver_idle && !idle_before && drain_checks >= 2 * drain_noted
        && drain_checks != 0) begin
      int unsigned fresh_total;
      fresh_total = 0;
      for (int l = 0; l < LANES; l++)
        fresh_total += fresh_checks[l];
      drain_noted <= drain_checks;
      $display("NOTE turnaround checks: bound %0d, start %0d, drain %0d, source slots %0d",
               bound_checks, u_seq.start_checks, drain_checks, fresh_total);
    end
  end

`endif

endmodule
