// ============================================================================
// sram_bank.sv
// Coefficient bank macro with memory test expansion
// ============================================================================

module sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        access,
  input  logic        read_pending,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_pass
);

  // --------------------------------------------------------------------------
  // Test command pipeline
  // --------------------------------------------------------------------------

  logic       enable_1;
  logic       enable_2;
  logic       enable_3;
  logic       valid_1;
  logic       valid_2;
  logic       write_1;
  logic       write_2;
  logic [7:0] address_1;
  logic [7:0] address_2;
  logic       data_1;
  logic       data_2;
  logic       expect_1;
  logic       expect_2;

  // The enable and the commands both take two stages, so a command may come
  // in the first cycle of bist_enable and in its last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_1 <= 1'b0;
      enable_2 <= 1'b0;
      enable_3 <= 1'b0;
      valid_1  <= 1'b0;
      valid_2  <= 1'b0;
    end else begin
      enable_1 <= bist_enable;
      enable_2 <= enable_1;
      enable_3 <= enable_2;
      valid_1  <= bist_valid;
      valid_2  <= valid_1;
    end
  end

  // Commands come only while bist_enable is set, and the last one leaves
  // stage 2 and the expected data while enable_3 is still set.
  logic test_command_enable;
  logic test_command_clk;

  assign test_command_enable = bist_enable | enable_1 | enable_2 | enable_3;

  clock_gate u_gate_test_command (
    .clk       (clk),
    .enable    (test_command_enable),
    .test_mode (test_mode),
    .gated_clk (test_command_clk)
  );

  always_ff @(posedge test_command_clk) begin
    write_1   <= bist_write;
    write_2   <= write_1;
    address_1 <= bist_address;
    address_2 <= address_1;
    data_1    <= bist_data;
    data_2    <= data_1;
    expect_1  <= data_2;
    expect_2  <= expect_1;
  end

  // Functional enable is held low in the cycle before BIST_EN changes and in
  // the cycle after, as the macro requires.
  logic quiet;
  logic access_enable;

  assign quiet         = enable_1 | enable_2 | enable_3;
  assign access_enable = access & ~quiet;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic [15:0] macro_dout;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (access_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (16'hFFFF),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (enable_2),
    .A_BIST_MEN  (valid_2),
    .A_BIST_WEN  (write_2),
    .A_BIST_REN  (~write_2),
    .A_BIST_ADDR (address_2),
    .A_BIST_DIN  ({16{data_2}}),
    .A_BIST_BM   (16'hFFFF)
  );

  // --------------------------------------------------------------------------
  // Read data register beside the macro
  // --------------------------------------------------------------------------

  logic check_1;
  logic coefficient_enable;
  logic coefficient_clk;

  assign coefficient_enable = read_pending | check_1;

  clock_gate u_gate_coefficient (
    .clk       (clk),
    .enable    (coefficient_enable),
    .test_mode (test_mode),
    .gated_clk (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    read_data <= macro_dout;
  end

  // --------------------------------------------------------------------------
  // Sticky compare
  // --------------------------------------------------------------------------

  logic check_2;
  logic failed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
    end else begin
      check_1 <= valid_2 & ~write_2 & enable_2;
      check_2 <= check_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      failed <= 1'b0;
    else if (bist_clear)
      failed <= 1'b0;
    else if (check_2 && read_data != {16{expect_2}})
      failed <= 1'b1;
  end

  // A macro that no read command reached made no compare, so it must not
  // read as passed.
  logic compared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      compared <= 1'b0;
    else if (bist_clear)
      compared <= 1'b0;
    else if (check_2)
      compared <= 1'b1;
  end

  // The memory test controller qualifies this with its own done flag.
  assign bist_pass = compared & ~failed;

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

  // A compare uses the word read at the edge before
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    check_2 |-> $past(coefficient_enable));

  // A test access uses stage 2, loaded over the two edges before
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    valid_2 && enable_2 |-> $past(test_command_enable) && $past(test_command_enable, 2));

  // Expected data follows its read into the compare
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    check_1 || check_2 |-> $past(test_command_enable));

`endif

endmodule
