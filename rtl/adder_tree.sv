// ============================================================================
// adder_tree.sv
// Row sum over the lanes, row scale and broadcast root
// ============================================================================

module adder_tree
  import mullein_pkg::*;
#(
  parameter int LANES = mullein_pkg::DEFAULT_LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [LANES*48-1:0]   lane_sums,
  input  logic                  row_valid,
  input  logic [4:0]            row_index,

  input  logic                  scale_write,
  input  logic [4:0]            scale_row,
  input  logic [4:0]            scale_data,
  output logic [4:0]            scale_read_data,

  output logic                  branch_valid,
  output logic [2:0]            branch_lane,
  output logic [2:0]            branch_slot,
  output logic [23:0]           branch_value,

  output logic                  probe_valid,
  output logic [2:0]            probe_row,
  output logic [23:0]           probe_data
);

  localparam int N1 = (LANES + 1) / 2;
  localparam int N2 = (N1 + 1) / 2;

  // --------------------------------------------------------------------------
  // Row scale table
  // --------------------------------------------------------------------------

  logic [4:0] scale [ROWS];
  logic       scale_clk;

  clock_gate u_gate_scale (
    .clk       (clk),
    .enable    (scale_write),
    .test_mode (test_mode),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++)
        scale[r] <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (scale_row == 5'(r))
          scale[r] <= scale_data;
      end
    end
  end

  always_comb begin
    scale_read_data = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (scale_row == 5'(r))
        scale_read_data = scale[r];
    end
  end

  // --------------------------------------------------------------------------
  // Row tags
  // --------------------------------------------------------------------------

  logic       valid_0;
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic [4:0] row_0;
  logic [4:0] row_1;
  logic [4:0] row_2;
  logic       branch_3;
  logic [2:0] lane_3;
  logic [2:0] slot_3;
  logic [2:0] probe_3;
  logic [4:0] shift_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_0 <= row_valid;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  logic [4:0] scale_select;

  always_comb begin
    scale_select = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (row_2 == 5'(r))
        scale_select = scale[r];
    end
  end

  // --------------------------------------------------------------------------
  // Adder levels
  // --------------------------------------------------------------------------

  // Each level and its row tag load only when the level before holds a row.
  logic signed [47:0] level_0 [LANES];
  logic signed [48:0] level_1 [N1];
  logic signed [49:0] level_2 [N2];
  logic signed [50:0] level_3;
  logic               level_0_clk;
  logic               level_1_clk;
  logic               level_2_clk;
  logic               level_3_clk;

  clock_gate u_gate_level_0 (
    .clk       (clk),
    .enable    (row_valid),
    .test_mode (test_mode),
    .gated_clk (level_0_clk)
  );

  clock_gate u_gate_level_1 (
    .clk       (clk),
    .enable    (valid_0),
    .test_mode (test_mode),
    .gated_clk (level_1_clk)
  );

  clock_gate u_gate_level_2 (
    .clk       (clk),
    .enable    (valid_1),
    .test_mode (test_mode),
    .gated_clk (level_2_clk)
  );

  clock_gate u_gate_level_3 (
    .clk       (clk),
    .enable    (valid_2),
    .test_mode (test_mode),
    .gated_clk (level_3_clk)
  );

  always_ff @(posedge level_0_clk) begin
    row_0 <= row_index;
    for (int l = 0; l < LANES; l++)
      level_0[l] <= lane_sums[l*48 +: 48];
  end

  always_ff @(posedge level_1_clk) begin
    row_1 <= row_0;
    for (int i = 0; i < N1; i++) begin
      if (2*i + 1 < LANES)
        level_1[i] <= 49'(level_0[2*i]) + 49'(level_0[2*i+1]);
      else
        level_1[i] <= 49'(level_0[2*i]);
    end
  end

  always_ff @(posedge level_2_clk) begin
    row_2 <= row_1;
    for (int i = 0; i < N2; i++) begin
      if (2*i + 1 < N1)
        level_2[i] <= 50'(level_1[2*i]) + 50'(level_1[2*i+1]);
      else
        level_2[i] <= 50'(level_1[2*i]);
    end
  end

  always_ff @(posedge level_3_clk) begin
    branch_3 <= (row_2 < 5'(ELEMENTS));
    lane_3   <= 3'(row_2 % 5'(LANES));
    slot_3   <= 3'(row_2 / 5'(LANES));
    probe_3  <= 3'(row_2 - 5'(ELEMENTS));
    shift_3  <= scale_select;
    if (N2 > 1)
      level_3 <= 51'(level_2[0]) + 51'(level_2[N2-1]);
    else
      level_3 <= 51'(level_2[0]);
  end

  // --------------------------------------------------------------------------
  // Row scale, round half-up, saturate
  // --------------------------------------------------------------------------

  logic signed [51:0] half;
  logic signed [51:0] rounded;
  logic signed [51:0] shifted;
  logic               overflow;
  logic [23:0]        result_next;

  assign half     = (shift_3 == 5'd0) ? 52'sd0 : (52'sd1 <<< (shift_3 - 5'd1));
  assign rounded  = 52'(level_3) + half;
  assign shifted  = rounded >>> shift_3;
  assign overflow = (shifted[51:23] != {29{1'b0}}) && (shifted[51:23] != {29{1'b1}});

  always_comb begin
    if (!overflow)
      result_next = shifted[23:0];
    else if (shifted[51])
      result_next = 24'h80_0000;
    else
      result_next = 24'h7F_FFFF;
  end

  // --------------------------------------------------------------------------
  // Broadcast root and probe bus
  // --------------------------------------------------------------------------

  logic [23:0] result;
  logic        broadcast_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      probe_valid  <= 1'b0;
    end else begin
      branch_valid <= valid_3 & branch_3;
      probe_valid  <= valid_3 & ~branch_3;
    end
  end

  // The lane field drives the lane receive enables, so it stays on the tree
  // clock.
  always_ff @(posedge clk) begin
    branch_lane <= lane_3;
  end

  // The result, slot and probe row hold the last row between rows.
  clock_gate u_gate_broadcast (
    .clk       (clk),
    .enable    (valid_3),
    .test_mode (test_mode),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk or negedge rst_n) begin
    if (!rst_n)
      probe_row <= '0;
    else
      probe_row <= probe_3;
  end

  always_ff @(posedge broadcast_clk) begin
    branch_slot <= slot_3;
    result      <= result_next;
  end

  assign branch_value = result;
  assign probe_data   = result;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS

  // The checks start one clock after the domain was first in reset at a
  // clock edge. The state before that is arbitrary (unknown, or random in a
  // two-state simulator), and $past reaches back one clock.
  bit reset_held = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_held <= 1'b1;
    end
    reset_seen <= reset_held;
  end

  // A row scale write opens the scale gate
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    scale_write |-> u_gate_scale.enable);

  // A level that holds a row took it at the edge before
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    valid_0 |-> $past(u_gate_level_0.enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    valid_1 |-> $past(u_gate_level_1.enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    valid_2 |-> $past(u_gate_level_2.enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    valid_3 |-> $past(u_gate_level_3.enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    branch_valid || probe_valid |-> $past(u_gate_broadcast.enable));

`endif

endmodule
