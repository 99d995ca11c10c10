// ============================================================================
// reset_x_tb.sv
// No unknown control output after a minimum-length reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  `include "check_harness.svh"

  localparam int WATCH_CYCLES = 400;

  wire [7:0] control = {hub_in_ready, hub_out_valid, ring_out_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                        s_axi_bvalid, s_axi_rvalid};
  string names [8] = '{"hub_in_ready", "hub_out_valid", "ring_out_valid", "s_axi_awready", "s_axi_wready",
                       "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};
  bit watching = 1'b0;

  // Outputs are sampled between edges, where every register has settled.
  always @(negedge clk) begin
    if (watching) begin
      foreach (names[index]) begin
        if ($isunknown(control[7 - index])) begin
          miss($sformatf("%s is %b after reset", names[index], control[7 - index]));
        end
      end
    end
  end

  initial begin
    clk_wait(3);
    reset_tile();
    watching = 1'b1;
    clk_wait(WATCH_CYCLES);
    finish_bench("reset_x");
  end

endmodule
