// ============================================================================
// history_unit.sv
// Element table and history update of one lane
// ============================================================================

module history_unit
  import mullein_pkg::*;
#(
  parameter int LANES = mullein_pkg::DEFAULT_LANES,
  parameter int LANE  = 0,
  parameter int SLOTS = history_slots(LANES, LANE)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic                     branch_valid,
  input  logic [2:0]               branch_lane,
  input  logic [2:0]               branch_slot,
  input  logic [23:0]              branch_value,

  input  logic [SLOTS*24-1:0]      history,
  input  logic [SLOTS-1:0]         switch_state,

  input  logic                     table_write,
  input  logic [2:0]               table_entry,
  input  logic [2:0]               table_field,
  input  logic [15:0]              table_data,
  output logic [15:0]              table_read_data,

  output logic                     update_valid,
  output logic [2:0]               update_slot,
  output logic [23:0]              update_value
);

  // --------------------------------------------------------------------------
  // Element table
  // --------------------------------------------------------------------------

  logic [15:0] alpha_table [SLOTS][2];
  logic [15:0] beta_table  [SLOTS][2];
  logic [4:0]  shift_table [SLOTS][2];

  // Field 4 s + 0 is alpha, 4 s + 1 beta and 4 s + 2 shift of switch state s.
  for (genvar e = 0; e < SLOTS; e++) begin : g_entry
    logic       entry_write;
    logic       shift_clk;
    logic [4:0] shift [2];

    assign entry_write = table_write & (table_entry == 3'(e));

    for (genvar s = 0; s < 2; s++) begin : g_state
      logic        alpha_clk;
      logic        beta_clk;
      logic [15:0] alpha;
      logic [15:0] beta;

      clock_gate u_gate_alpha (
        .clk       (clk),
        .enable    (entry_write & (table_field == 3'(4 * s))),
        .test_mode (test_mode),
        .gated_clk (alpha_clk)
      );

      clock_gate u_gate_beta (
        .clk       (clk),
        .enable    (entry_write & (table_field == 3'(4 * s + 1))),
        .test_mode (test_mode),
        .gated_clk (beta_clk)
      );

      always_ff @(posedge alpha_clk or negedge rst_n) begin
        if (!rst_n)
          alpha <= '0;
        else
          alpha <= table_data;
      end

      always_ff @(posedge beta_clk or negedge rst_n) begin
        if (!rst_n)
          beta <= '0;
        else
          beta <= table_data;
      end

      assign alpha_table[e][s] = alpha;
      assign beta_table[e][s]  = beta;
      assign shift_table[e][s] = shift[s];
    end

    clock_gate u_gate_shift (
      .clk       (clk),
      .enable    (entry_write & (table_field[1:0] == 2'd2)),
      .test_mode (test_mode),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        shift[0] <= '0;
        shift[1] <= '0;
      end else if (table_field[2]) begin
        shift[1] <= table_data[4:0];
      end else begin
        shift[0] <= table_data[4:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane receive register
  // --------------------------------------------------------------------------

  logic        receive_valid;
  logic [2:0]  receive_slot;
  logic [23:0] receive_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      receive_valid <= 1'b0;
    else
      receive_valid <= branch_valid & (branch_lane == 3'(LANE));
  end

  logic receive_clk;

  clock_gate u_gate_receive (
    .clk       (clk),
    .enable    (branch_valid & (branch_lane == 3'(LANE))),
    .test_mode (test_mode),
    .gated_clk (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    receive_slot  <= branch_slot;
    receive_value <= branch_value;
  end

  // --------------------------------------------------------------------------
  // Operand selection
  // --------------------------------------------------------------------------

  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic [2:0]  slot;
  logic        state;
  logic [4:0]  shift_amount;

  logic [2:0]  first_slot;
  logic        first_state;
  logic [2:0]  second_slot;
  logic        second_state;
  logic [15:0] alpha_select;
  logic [4:0]  shift_select;
  logic [15:0] beta_select;
  logic [23:0] history_select;

  // Configuration reads, which only come while no update is under way, use
  // the operand selects with the entry and switch state of the address.
  always_comb begin
    first_slot  = receive_valid ? receive_slot : table_entry;
    first_state = table_field[2];
    for (int e = 0; e < SLOTS; e++) begin
      if (receive_valid && receive_slot == 3'(e))
        first_state = switch_state[e];
    end
    second_slot  = valid_1 ? slot : table_entry;
    second_state = valid_1 ? state : table_field[2];
  end

  always_comb begin
    alpha_select = '0;
    shift_select = '0;
    for (int e = 0; e < SLOTS; e++) begin
      if (first_slot == 3'(e)) begin
        alpha_select = alpha_table[e][first_state];
        shift_select = shift_table[e][first_state];
      end
    end
  end

  always_comb begin
    beta_select    = '0;
    history_select = '0;
    for (int e = 0; e < SLOTS; e++) begin
      if (second_slot == 3'(e)) begin
        beta_select    = beta_table[e][second_state];
        history_select = history[e*24 +: 24];
      end
    end
  end

  always_comb begin
    case (table_field[1:0])
      2'd0:    table_read_data = alpha_select;
      2'd1:    table_read_data = beta_select;
      2'd2:    table_read_data = {11'd0, shift_select};
      default: table_read_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= receive_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // The slot drives the history write enables of the lane, so it stays on
  // the lane clock.
  always_ff @(posedge clk) begin
    if (receive_valid)
      slot <= receive_slot;
  end

  // --------------------------------------------------------------------------
  // Shared multiplier, alpha*v first and beta*h second
  // --------------------------------------------------------------------------

  logic signed [15:0] operand_coef;
  logic signed [23:0] operand_value;
  logic signed [39:0] product;
  logic signed [39:0] first_product;
  logic               operand_clk;
  logic               product_clk;

  clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (receive_valid | valid_1),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (receive_valid) begin
      state         <= first_state;
      shift_amount  <= shift_select;
      operand_coef  <= alpha_select;
      operand_value <= receive_value;
    end else begin
      operand_coef  <= beta_select;
      operand_value <= history_select;
    end
  end

  // The first product is also loaded at the valid_1 edge and overwritten at
  // the valid_2 edge before it is used.
  clock_gate u_gate_product (
    .clk       (clk),
    .enable    (valid_1 | valid_2),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product       <= operand_coef * operand_value;
    first_product <= product;
  end

  // --------------------------------------------------------------------------
  // Sum, round half-up, shift and saturate
  // --------------------------------------------------------------------------

  logic signed [41:0] half;
  logic signed [41:0] rounded;
  logic signed [41:0] shifted;
  logic               overflow;

  assign half     = (shift_amount == 5'd0) ? 42'sd0 : (42'sd1 <<< (shift_amount - 5'd1));
  assign rounded  = 42'(first_product) + 42'(product) + half;
  assign shifted  = rounded >>> shift_amount;
  assign overflow = (shifted[41:23] != {19{1'b0}}) && (shifted[41:23] != {19{1'b1}});

  assign update_valid = valid_3;
  assign update_slot  = slot;

  always_comb begin
    if (!overflow)
      update_value = shifted[23:0];
    else if (shifted[41])
      update_value = 24'h80_0000;
    else
      update_value = 24'h7F_FFFF;
  end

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

  // Shift pair and operand state load on their own conditions
  for (genvar e = 0; e < SLOTS; e++) begin : g_shift_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      table_write && table_entry == 3'(e) && (table_field == 3'd2 || table_field == 3'd6)
      |-> g_entry[e].u_gate_shift.enable);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    receive_valid |-> u_gate_operand.enable);

  // Receive, operand and product registers hold the value of the edge before
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    receive_valid |-> $past(u_gate_receive.enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    valid_1 || valid_2 |-> $past(u_gate_operand.enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    valid_2 || valid_3 |-> $past(u_gate_product.enable));

  // Release 1.1 form of the alpha and beta registers
  logic [15:0] model_alpha [SLOTS][2];
  logic [15:0] model_beta  [SLOTS][2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < SLOTS; e++) begin
        for (int s = 0; s < 2; s++) begin
          model_alpha[e][s] <= '0;
          model_beta[e][s]  <= '0;
        end
      end
    end else if (table_write) begin
      for (int e = 0; e < SLOTS; e++) begin
        if (table_entry == 3'(e)) begin
          case (table_field)
            3'd0: model_alpha[e][0] <= table_data;
            3'd1: model_beta[e][0]  <= table_data;
            3'd4: model_alpha[e][1] <= table_data;
            3'd5: model_beta[e][1]  <= table_data;
            default: ;
          endcase
        end
      end
    end
  end

  for (genvar e = 0; e < SLOTS; e++) begin : g_table_check
    for (genvar s = 0; s < 2; s++) begin : g_state
      assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        alpha_table[e][s] == model_alpha[e][s] && beta_table[e][s] == model_beta[e][s]);
    end
  end

`endif

endmodule
