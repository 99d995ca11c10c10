// ============================================================================
// solver_idle_proof.sv
// Idle solver with every history pipeline empty
// ============================================================================

// The solver core with free inputs from its first reset on. Whenever the
// sequencer reads idle, no lane holds a branch voltage in its history
// pipeline, so a solver clock stopped at idle freezes no history update.
module solver_idle_proof (
  input logic         clk,
  input logic         solver_rst_n,
  input logic         step_valid,
  input logic [127:0] step_data,
  input logic         probe_room,
  input logic         couple_ready,
  input logic [23:0]  couple_u4,
  input logic [23:0]  couple_u5,
  input logic         cfg_req,
  input logic         cfg_write,
  input logic [15:0]  cfg_addr,
  input logic [15:0]  cfg_wdata,
  input logic         bist_bank_en,
  input logic         bist_cmd_valid,
  input logic         bist_cmd_write,
  input logic [7:0]   bist_cmd_addr,
  input logic         bist_cmd_data,
  input logic         bist_clear
);

  localparam int LANES = 4;

  logic             step_take;
  logic             probe_valid;
  logic [2:0]       probe_row;
  logic [23:0]      probe_data;
  logic             cfg_ack;
  logic [15:0]      cfg_rdata;
  logic             solver_idle;
  logic [LANES-1:0] bank_pass;
  logic [8:0]       scan_out;

  solver_core #(
    .LANES (LANES)
  ) u_solver (
    .clk_solver     (clk),
    .solver_rst_n   (solver_rst_n),
    .test_mode      (1'b0),
    .step_valid     (step_valid),
    .step_data      (step_data),
    .probe_room     (probe_room),
    .couple_ready   (couple_ready),
    .couple_u4      (couple_u4),
    .couple_u5      (couple_u5),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .bist_bank_en   (bist_bank_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_data  (bist_cmd_data),
    .bist_clear     (bist_clear),
    .step_take      (step_take),
    .probe_valid    (probe_valid),
    .probe_row      (probe_row),
    .probe_data     (probe_data),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .solver_idle    (solver_idle),
    .bank_pass      (bank_pass),
    .scan_out       (scan_out)
  );

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!solver_rst_n);

  // History pipelines of every lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always @*
      if (solver_idle)
        assert (!u_solver.g_lane[l].u_lane.u_history.receive_valid && !u_solver.g_lane[l].u_lane.u_history.valid_1
                && !u_solver.g_lane[l].u_lane.u_history.valid_2 && !u_solver.g_lane[l].u_lane.u_history.valid_3);
  end

endmodule
