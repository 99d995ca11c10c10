// ============================================================================
// reset_sync.sv
// Two-flop reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_out_n
);

  // The flops carry no reset, so the domain reset both asserts and releases
  // at a clock edge two cycles after reset_in_n changes.
  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first <= reset_in_n;
    stage_second <= stage_first;
  end

  // Scan shift must never reset a chain, so test mode takes the pin
  assign reset_out_n = test_mode ? test_reset_n : stage_second;

endmodule
