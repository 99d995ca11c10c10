// ============================================================================
// reset_x_tb.sv
// No unknown output after a minimum-length reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  `include "check_harness.svh"

  localparam int RUNNING_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  // Outputs are sampled between edges, where every register has settled.
  bit watching = 1'b0;
  bit solver_unclamped = 1'b0;

  always @(negedge clk) begin
    if (watching) begin
      expect_outputs_known("after reset", solver_unclamped);
    end
  end

  initial begin
    // Clocks run from the unknown start state with both resets released, so
    // the reset below is the only one that the tile sees.
    rst_n = 1'b1;
    aresetn = 1'b1;
    clk_wait(RUNNING_CYCLES);

    // Asserted just after an aclk edge, so that exactly 4 aclk and 8 clk
    // edges see the resets low, the specification's minimum
    aclk_wait(1);
    #1;
    reset_tile();
    watching = 1'b1;
    clk_wait(IDLE_CYCLES);

    // ---------------------------------------------------------------- reset values
    expect_register("ID", ADDRESS_ID, 32'h4D48_4C01);
    expect_register("CONTROL", ADDRESS_CONTROL, 32'h0000_0000);
    expect_register("POWER", ADDRESS_POWER, 32'h0000_0005);
    expect_register("STATUS", ADDRESS_STATUS, 32'h0000_0004);
    expect_register("EVENTS", ADDRESS_EVENTS, 32'h0000_0000);
    expect_register("RING", ADDRESS_RING, 32'h0010_0000);
    expect_register("TRACE_POINTER", ADDRESS_TRACE_POINTER, 32'h0000_0000);
    expect_register("MBIST_CONTROL", ADDRESS_MBIST_CONTROL, 32'h0000_0000);
    expect_register("MBIST_STATUS", ADDRESS_MBIST_STATUS, 32'h0000_0000);
    expect_register("CFG_ADDR", ADDRESS_CFG_ADDR, 32'h0000_0000);
    expect_register("CFG_DATA with the solver isolated", ADDRESS_CFG_DATA, 32'h0000_0000, SLVERR);
    expect_register("unmapped 0x001C", 16'h001C, 32'h0000_0000, SLVERR);

    // ---------------------------------------------------------------- solver after its reset
    // The clamps open, so the solver's reset state reaches the register port.
    solver_unclamped = 1'b1;
    power_up();
    expect_register("STATUS after power-up", ADDRESS_STATUS, 32'h0000_0011);
    expect_register("MBIST_STATUS after power-up", ADDRESS_MBIST_STATUS, 32'h0000_0000);
    write_expect_okay(ADDRESS_CFG_ADDR, 32'h0000_0800);
    expect_register("CFG_DATA row scale 0", ADDRESS_CFG_DATA, 32'h0000_0000);
    write_expect_okay(ADDRESS_CFG_ADDR, 32'h0000_0C00);
    expect_register("CFG_DATA element 0 alpha", ADDRESS_CFG_DATA, 32'h0000_0000);
    clk_wait(20);
    finish_bench("reset_x");
  end

`ifdef RESET_FAULTS
  `include "reset_faults.svh"
`endif

endmodule
