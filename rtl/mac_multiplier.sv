// ============================================================================
// mac_multiplier.sv
// Signed 16x24 multiplier in two registered stages
// ============================================================================

module mac_multiplier (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               load_partial,
  input  logic               load_product,
  input  logic signed [15:0] coef,
  input  logic signed [23:0] source,
  output logic signed [39:0] product
);

  // Stage 1, source split into a signed upper and an unsigned lower half
  logic signed [12:0] source_low;
  logic signed [11:0] source_high;
  logic signed [28:0] partial_low;
  logic signed [27:0] partial_high;
  logic               partial_clk;

  assign source_low  = $signed({1'b0, source[11:0]});
  assign source_high = source[23:12];

  clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (load_partial),
    .test_mode (test_mode),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low  <= coef * source_low;
    partial_high <= coef * source_high;
  end

  // Stage 2, halves joined
  logic signed [39:0] high_aligned;
  logic signed [39:0] low_extended;
  logic               product_clk;

  assign high_aligned = {partial_high, 12'd0};
  assign low_extended = 40'(partial_low);

  clock_gate u_gate_product (
    .clk       (clk),
    .enable    (load_product),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= high_aligned + low_extended;
  end

endmodule
