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
    bank_data    <= cfg_data;
    cmd_first    <= issue_first;
    cmd_slot     <= issue_slot;
    cmd_entry    <= cfg_entry;
    cmd_field    <= cfg_field;
  end

  // --------------------------------------------------------------------------
  // Bank
  // --------------------------------------------------------------------------

  logic [15:0] coef;

  sram_bank u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .access       (bank_access),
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

  logic       read_valid;
  logic       read_first;
  logic [2:0] read_slot;
  logic       read_bank;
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

  logic [23:0] history_current [HS];
  logic [23:0] history_next    [HS];
  logic [HS-1:0] switch_current;
  logic [HS-1:0] switch_next;
  logic [HS*24-1:0] history_packed;

  logic        update_valid;
  logic [2:0]  update_slot;
  logic [23:0] update_value;

  // A history becomes current at the first read of its slot in a step, so
  // the update of the previous step may land until that read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < HS; j++) begin
        history_current[j] <= '0;
        history_next[j]    <= '0;
      end
      switch_current <= '0;
      switch_next    <= '0;
    end else begin
      for (int j = 0; j < HS; j++) begin
        if (read_valid && read_first && read_slot == 3'(j)) begin
          history_current[j] <= history_next[j];
          switch_current[j]  <= switch_next[j];
        end
        if (update_valid && update_slot == 3'(j))
          history_next[j] <= update_value;
      end
      if (load_sources)
        switch_next <= step_switches;
    end
  end

  always_comb begin
    for (int j = 0; j < HS; j++)
      history_packed[j*24 +: 24] = history_current[j];
  end

  // External sources are taken after the last read of the previous step,
  // so one register a slot is enough.
  logic [23:0] external [XW];

  if (XS > 0) begin : g_external
    always_ff @(posedge clk) begin
      if (load_sources) begin
        for (int j = 0; j < XS; j++)
          external[j] <= step_sources[j*24 +: 24];
      end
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
          source_select = read_first ? history_next[j] : history_current[j];
        else if (j < CS)
          source_select = external[j-HS];
      end
    end
  end

  always_ff @(posedge clk) begin
    source <= source_select;
  end

  // --------------------------------------------------------------------------
  // Multiply and accumulate
  // --------------------------------------------------------------------------

  logic signed [39:0] product;

  mac_multiplier u_mult (
    .clk     (clk),
    .coef    (coef),
    .source  (source),
    .product (product)
  );

  logic signed [47:0] accumulate_base;

  assign accumulate_base = mult2_start ? 48'sd0 : $signed(lane_sum);

  always_ff @(posedge clk) begin
    if (mult2_valid)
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

  // Every access clears the register in every lane, then the addressed lane
  // loads its table field or, two cycles later, its bank word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_back <= '0;
    else if (cmd_config)
      read_back <= cmd_table_read ? table_read_data : 16'd0;
    else if (data_bank)
      read_back <= coef;
  end

endmodule
