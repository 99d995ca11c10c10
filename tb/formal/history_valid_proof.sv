// ============================================================================
// history_valid_proof.sv
// History unit with and without the valid_3 reset
// ============================================================================

// Lane 0's history unit twice, the second with valid_3 left without its
// reset by the proof script, behind the tile's reset synchronizers and
// solver clock gate. The host follows the specification: rst_n is low for
// at least 8 clk cycles, the solver clock stops only after the host has
// seen the solver idle, or through a register port reset, which sets
// solver_rst in the same cycle, and solver_rst is cleared only after it was
// held with the clock running for 4 aclk cycles. The host reads the idle
// flag at least one cycle before its write takes effect, and with
// solver_run clear no step starts in between. solver_idle stands for the
// sequencer's flag, which holds only with the lane's history pipeline empty
// (the idle proof).
module history_valid_proof (
  input logic         clk,
  input logic         rst_n_next,
  input logic         solver_rst_next,
  input logic         solver_clk_en_next,
  input logic         solver_idle_next,
  input logic         branch_valid_next,
  input logic [2:0]   branch_lane_next,
  input logic [2:0]   branch_slot,
  input logic [23:0]  branch_value,
  input logic [119:0] history,
  input logic [4:0]   switch_state,
  input logic         table_write,
  input logic [2:0]   table_entry,
  input logic [2:0]   table_field,
  input logic [15:0]  table_data
);

  localparam int RESET_HOLD = 8;

  // The reset pin, the power register, the idle flag and the branch
  // broadcast change at clk edges, as they come from registers.
  logic       rst_n = 1'b0;
  logic       solver_rst = 1'b1;
  logic       solver_clk_en = 1'b0;
  logic       solver_idle = 1'b1;
  logic       branch_valid = 1'b0;
  logic [2:0] branch_lane = '0;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    solver_rst <= solver_rst_next;
    solver_clk_en <= solver_clk_en_next;
    solver_idle <= solver_idle_next;
    branch_valid <= branch_valid_next;
    branch_lane <= branch_lane_next;
  end

  logic core_rst_n;
  logic solver_rst_n;
  logic clk_solver;

  reset_sync u_rst_core (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .test_mode    (1'b0),
    .test_reset_n (rst_n),
    .reset_out_n  (core_rst_n)
  );

  reset_sync u_rst_solver (
    .clk          (clk),
    .reset_in_n   (core_rst_n & ~solver_rst),
    .test_mode    (1'b0),
    .test_reset_n (rst_n),
    .reset_out_n  (solver_rst_n)
  );

  clock_gate u_clk_sw (
    .clk       (clk),
    .enable    (solver_clk_en),
    .test_mode (1'b0),
    .gated_clk (clk_solver)
  );

  logic [15:0] gold_read_data;
  logic [15:0] mutant_read_data;
  logic        gold_update_valid;
  logic        mutant_update_valid;
  logic [2:0]  gold_update_slot;
  logic [2:0]  mutant_update_slot;
  logic [23:0] gold_update_value;
  logic [23:0] mutant_update_value;

  history_unit #(
    .LANES (4),
    .LANE  (0)
  ) u_gold (
    .clk             (clk_solver),
    .rst_n           (solver_rst_n),
    .test_mode       (1'b0),
    .branch_valid    (branch_valid),
    .branch_lane     (branch_lane),
    .branch_slot     (branch_slot),
    .branch_value    (branch_value),
    .history         (history),
    .switch_state    (switch_state),
    .table_write     (table_write),
    .table_entry     (table_entry),
    .table_field     (table_field),
    .table_data      (table_data),
    .table_read_data (gold_read_data),
    .update_valid    (gold_update_valid),
    .update_slot     (gold_update_slot),
    .update_value    (gold_update_value)
  );

  history_unit #(
    .LANES (4),
    .LANE  (0)
  ) u_mutant (
    .clk             (clk_solver),
    .rst_n           (solver_rst_n),
    .test_mode       (1'b0),
    .branch_valid    (branch_valid),
    .branch_lane     (branch_lane),
    .branch_slot     (branch_slot),
    .branch_value    (branch_value),
    .history         (history),
    .switch_state    (switch_state),
    .table_write     (table_write),
    .table_entry     (table_entry),
    .table_field     (table_field),
    .table_data      (table_data),
    .table_read_data (mutant_read_data),
    .update_valid    (mutant_update_valid),
    .update_slot     (mutant_update_slot),
    .update_value    (mutant_update_value)
  );

  // Host and power-on. rst_n is low for at least its minimum of 8 clk
  // cycles, at power-on with POWER at its reset value.
  logic [3:0] power_on = '0;
  logic       solver_rst_before = 1'b1;
  logic       solver_clk_en_before = 1'b0;
  logic       solver_idle_before = 1'b1;
  logic [3:0] held = '0;
  logic [3:0] rst_low = '0;

  always_ff @(posedge clk) begin
    if (power_on != 4'(RESET_HOLD))
      power_on <= power_on + 4'd1;
    solver_rst_before <= solver_rst;
    solver_clk_en_before <= solver_clk_en;
    solver_idle_before <= solver_idle;
    if (solver_rst && solver_clk_en)
      held <= (held == 4'(RESET_HOLD)) ? held : held + 4'd1;
    else
      held <= '0;
    if (!rst_n)
      rst_low <= (rst_low == 4'(RESET_HOLD)) ? rst_low : rst_low + 4'd1;
    else
      rst_low <= '0;
  end

  always @* begin
    if (power_on != 4'(RESET_HOLD))
      assume (!rst_n && solver_rst && !solver_clk_en);
    if (!rst_n && rst_n_next)
      assume (rst_low >= 4'(RESET_HOLD - 1));
    if (solver_clk_en_before && !solver_clk_en)
      assume ((solver_idle && solver_idle_before) || (solver_rst && !solver_rst_before));
`ifndef RELEASE_UNCLOCKED
    if (solver_rst_before && !solver_rst)
      assume (held == 4'(RESET_HOLD));
`endif
    if (solver_idle)
      assume (!u_gold.receive_valid && !u_gold.valid_1 && !u_gold.valid_2 && !u_gold.valid_3);
  end

  // Reached under the same assumptions: a history write, and after it a
  // mutant valid_3 held at 1 through a solver reset
  logic written = 1'b0;

  always @(posedge clk_solver)
    if (power_on == 4'(RESET_HOLD) && solver_rst_n && gold_update_valid) begin
      written <= 1'b1;
      cover (1'b1);
    end

  always @*
    cover (written && !solver_rst_n && u_mutant.valid_3 && !u_gold.valid_3);

  // Both copies enable the same history writes. update_valid is valid_3.
  always @(posedge clk_solver)
    if (power_on == 4'(RESET_HOLD) && solver_rst_n)
      assert (gold_update_valid == mutant_update_valid);

endmodule
