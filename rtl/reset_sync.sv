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

  // Scan shift must never reset a chain, so test mode takes the pin. The mux
  // is a kit cell because a mux built from gates keeps a consensus term that
  // lets the pin reach the domain reset with test_mode low.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage_second),
    .A1 (test_reset_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
