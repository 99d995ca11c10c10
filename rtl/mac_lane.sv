// ============================================================================
// mac_lane.sv
// One solver lane: bank, sources, multiply-accumulate, histories
// ============================================================================

module mac_lane
  import mullein_pkg::*;
#(
  parameter int LANES = mullein_pkg::DEFAULT_LANES,
  parameter int LANE  = 0,
  parameter int K     = columns_per_lane(LANES),
  parameter int HS    = history_slots(LANES, LANE),
  parameter int XS    = source_slots(LANES, LANE),
  parameter int CS    = column_slots(LANES, LANE),
  parameter int XW    = (XS > 0) ? XS : 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                issue_read,
  input  logic                issue_first,
  input  logic [2:0]          issue_slot,
  input  logic [7:0]          issue_address,

  input  logic                cfg_valid,
  input  logic [2:0]          cfg_lane,
  input  logic                cfg_bank,
  input  logic                cfg_write,
  input  logic [2:0]          cfg_entry,
  input  logic [2:0]          cfg_field,
  input  logic [15:0]         cfg_data,
  output logic [15:0]         read_back,

  input  logic                load_sources,
  input  logic [XW*24-1:0]    step_sources,
  input  logic [HS-1:0]       step_switches,

  input  logic                branch_valid,
  input  logic [2:0]          branch_lane,
  input  logic [2:0]          branch_slot,
  input  logic [23:0]         branch_value,

  output logic [47:0]         lane_sum,

  input  logic                bist_enable,
  input  logic                bist_valid,
  input  logic                bist_write,
  input  logic [7:0]          bist_address,
  input  logic                bist_data,
  input  logic                bist_clear,
  output logic                bist_pass
);

  // --------------------------------------------------------------------------
  // Command register beside the bank
  // --------------------------------------------------------------------------

  logic        selected;
  logic        bank_access;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [15:0] bank_data;

  logic        cmd_read;
  logic        cmd_first;
  logic [2:0]  cmd_slot;
  logic        cmd_config;
  logic        cmd_table_write;
  logic        cmd_table_read;
  logic        cmd_bank_read;
  logic [2:0]  cmd_entry;
  logic [2:0]  cmd_field;

  assign selected = cfg_valid & (cfg_lane == 3'(LANE));

  // Reads of a slot past the last column are not issued to the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_access     <= 1'b0;
      bank_write      <= 1'b0;
      cmd_read        <= 1'b0;
      cmd_config      <= 1'b0;
      cmd_table_write <= 1'b0;
      cmd_table_read  <= 1'b0;
      cmd_bank_read   <= 1'b0;
    end else begin
      bank_access     <= (issue_read & (issue_slot < 3'(CS))) | (selected & cfg_bank);
      bank_write      <= selected & cfg_bank & cfg_write;
      cmd_read        <= issue_read;
      cmd_config      <= cfg_valid;
      cmd_table_write <= selected & ~cfg_bank & cfg_write;
      cmd_table_read  <= selected & ~cfg_bank & ~cfg_write;
      cmd_bank_read   <= selected & cfg_bank & ~cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= issue_address;
    cmd_first    <= issue_first;
    cmd_slot     <= issue_slot;
    cmd_entry    <= cfg_entry;
    cmd_field    <= cfg_field;
  end

  // Configuration data
  logic config_data_clk;

  clock_gate u_gate_config_data (
    .clk       (clk),
    .enable    (cfg_valid),
    .test_mode (test_mode),
    .gated_clk (config_data_clk)
  );

  always_ff @(posedge config_data_clk) begin
    bank_data <= cfg_data;
  end

  // --------------------------------------------------------------------------
  // Bank
  // --------------------------------------------------------------------------

  logic [15:0] coef;
  logic        read_valid;
  logic        read_bank;

  sram_bank u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .access       (bank_access),
    .read_pending (read_valid | read_bank),
    .write        (bank_write),
    .address      (bank_address),
    .write_data   (bank_data),
    .read_data    (coef),
    .bist_enable  (bist_enable),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_pass    (bist_pass)
  );

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  logic       read_first;
  logic [2:0] read_slot;
  logic       data_valid;
  logic       data_start;
  logic       data_bank;
  logic       mult1_valid;
  logic       mult1_start;
  logic       mult2_valid;
  logic       mult2_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_bank   <= 1'b0;
      data_valid  <= 1'b0;
      data_bank   <= 1'b0;
      mult1_valid <= 1'b0;
      mult2_valid <= 1'b0;
    end else begin
      read_valid  <= cmd_read;
      read_bank   <= cmd_bank_read;
      data_valid  <= read_valid;
      data_bank   <= read_bank;
      mult1_valid <= data_valid;
      mult2_valid <= mult1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_first  <= cmd_first;
    read_slot   <= cmd_slot;
    data_start  <= (read_slot == 3'd0);
    mult1_start <= data_start;
    mult2_start <= mult1_start;
  end

  // --------------------------------------------------------------------------
  // Source registers
  // --------------------------------------------------------------------------

  logic [HS*24-1:0] history_packed;
  logic [HS*24-1:0] next_packed;
  logic [HS-1:0]    switch_current;
  logic [HS-1:0]    switch_next;

  logic        update_valid;
  logic [2:0]  update_slot;
  logic [23:0] update_value;

  // A history becomes current at the first read of its slot in a step, so
  // the update of the previous step may land until that read.
  for (genvar j = 0; j < HS; j++) begin : g_history
    logic        history_current_clk;
    logic        history_next_clk;
    logic [23:0] history_current;
    logic [23:0] history_next;
    logic        switch_state;

    clock_gate u_gate_history_current (
      .clk       (clk),
      .enable    (read_valid & read_first & (read_slot == 3'(j))),
      .test_mode (test_mode),
      .gated_clk (history_current_clk)
    );

    clock_gate u_gate_history_next (
      .clk       (clk),
      .enable    (update_valid & (update_slot == 3'(j))),
      .test_mode (test_mode),
      .gated_clk (history_next_clk)
    );

    always_ff @(posedge history_current_clk or negedge rst_n) begin
      if (!rst_n) begin
        history_current <= '0;
        switch_state    <= 1'b0;
      end else begin
        history_current <= history_next;
        switch_state    <= switch_next[j];
      end
    end

    always_ff @(posedge history_next_clk or negedge rst_n) begin
      if (!rst_n)
        history_next <= '0;
      else
        history_next <= update_value;
    end

    assign history_packed[j*24 +: 24] = history_current;
    assign next_packed[j*24 +: 24]    = history_next;
    assign switch_current[j]          = switch_state;
  end

  // External sources are taken after the last read of the previous step,
  // so one register a slot is enough.
  logic [23:0] external [XW];
  logic        sources_clk;

  clock_gate u_gate_sources (
    .clk       (clk),
    .enable    (load_sources),
    .test_mode (test_mode),
    .gated_clk (sources_clk)
  );

  always_ff @(posedge sources_clk or negedge rst_n) begin
    if (!rst_n)
      switch_next <= '0;
    else
      switch_next <= step_switches;
  end

  if (XS > 0) begin : g_external
    always_ff @(posedge sources_clk) begin
      for (int j = 0; j < XS; j++)
        external[j] <= step_sources[j*24 +: 24];
    end
  end else begin : g_no_external
    assign external[0] = '0;
  end

  // Source select
  logic [23:0] source_select;
  logic [23:0] source;

  always_comb begin
    source_select = '0;
    for (int j = 0; j < K; j++) begin
      if (read_slot == 3'(j)) begin
        if (j < HS)
          source_select = read_first ? next_packed[j*24 +: 24] : history_packed[j*24 +: 24];
        else if (j < CS)
          source_select = external[j-HS];
      end
    end
  end

  logic source_clk;

  clock_gate u_gate_source (
    .clk       (clk),
    .enable    (read_valid),
    .test_mode (test_mode),
    .gated_clk (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source <= source_select;
  end

  // --------------------------------------------------------------------------
  // Multiply and accumulate
  // --------------------------------------------------------------------------

  logic signed [39:0] product;

  mac_multiplier u_mult (
    .clk          (clk),
    .test_mode    (test_mode),
    .load_partial (data_valid),
    .load_product (mult1_valid),
    .coef         (coef),
    .source       (source),
    .product      (product)
  );

  logic signed [47:0] accumulate_base;
  logic               accumulator_clk;

  assign accumulate_base = mult2_start ? 48'sd0 : $signed(lane_sum);

  clock_gate u_gate_accumulator (
    .clk       (clk),
    .enable    (mult2_valid),
    .test_mode (test_mode),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    lane_sum <= accumulate_base + 48'(product);
  end

  // --------------------------------------------------------------------------
  // History update
  // --------------------------------------------------------------------------

  logic [15:0] table_read_data;

  history_unit #(
    .LANES (LANES),
    .LANE  (LANE),
    .SLOTS (HS)
  ) u_history (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .branch_valid    (branch_valid),
    .branch_lane     (branch_lane),
    .branch_slot     (branch_slot),
    .branch_value    (branch_value),
    .history         (history_packed),
    .switch_state    (switch_current),
    .table_write     (cmd_table_write),
    .table_entry     (cmd_entry),
    .table_field     (cmd_field),
    .table_data      (bank_data),
    .table_read_data (table_read_data),
    .update_valid    (update_valid),
    .update_slot     (update_slot),
    .update_value    (update_value)
  );

  // --------------------------------------------------------------------------
  // Configuration read-back
  // --------------------------------------------------------------------------

  logic read_back_clk;

  clock_gate u_gate_read_back (
    .clk       (clk),
    .enable    (cmd_config | data_bank),
    .test_mode (test_mode),
    .gated_clk (read_back_clk)
  );

  // Every access clears the register in every lane, then the addressed lane
  // loads its table field or, two cycles later, its bank word.
  always_ff @(posedge read_back_clk or negedge rst_n) begin
    if (!rst_n)
      read_back <= '0;
    else if (cmd_config)
      read_back <= cmd_table_read ? table_read_data : 16'd0;
    else
      read_back <= coef;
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

  // Pipeline stages hold the value of the edge before when it is used
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    data_valid || data_bank |-> $past(u_bank.coefficient_enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    data_valid |-> $past(u_gate_source.enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    mult1_valid |-> $past(u_mult.u_gate_partial.enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    mult2_valid |-> $past(u_mult.u_gate_product.enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    mult2_valid && !mult2_start |-> $past(u_gate_accumulator.enable));

  // Configuration data is written to the bank or the table one edge later
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    bank_write || cmd_table_write |-> $past(u_gate_config_data.enable));

  // Release 1.1 form of the source and read-back registers
  logic [23:0]   model_current [HS];
  logic [23:0]   model_next    [HS];
  logic [HS-1:0] model_switch_current;
  logic [HS-1:0] model_switch_next;
  logic [23:0]   model_external [XW];
  logic [15:0]   model_read_back;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < HS; j++) begin
        model_current[j] <= '0;
        model_next[j]    <= '0;
      end
      model_switch_current <= '0;
      model_switch_next    <= '0;
    end else begin
      for (int j = 0; j < HS; j++) begin
        if (read_valid && read_first && read_slot == 3'(j)) begin
          model_current[j]        <= model_next[j];
          model_switch_current[j] <= model_switch_next[j];
        end
        if (update_valid && update_slot == 3'(j))
          model_next[j] <= update_value;
      end
      if (load_sources)
        model_switch_next <= step_switches;
    end
  end

  always @(posedge clk) begin
    if (load_sources) begin
      for (int j = 0; j < XS; j++)
        model_external[j] <= step_sources[j*24 +: 24];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      model_read_back <= '0;
    else if (cmd_config)
      model_read_back <= cmd_table_read ? table_read_data : 16'd0;
    else if (data_bank)
      model_read_back <= coef;
  end

  for (genvar j = 0; j < HS; j++) begin : g_history_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      g_history[j].history_current == model_current[j] && switch_current[j] == model_switch_current[j]);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      g_history[j].history_next == model_next[j]);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    switch_next == model_switch_next);

  // External sources have no reset, so they are compared where they are read
  for (genvar j = 0; j < XS; j++) begin : g_external_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      read_valid && read_slot == 3'(HS + j) |-> external[j] == model_external[j]);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    read_back == model_read_back);

`endif

endmodule
