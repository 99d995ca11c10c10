// ============================================================================
// iso_clamps.sv
// AND clamps on every solver output bit
// ============================================================================

module iso_clamps #(
  parameter int WIDTH = 1
) (
  input  logic             iso_en,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Scan shift is never clamped
  logic clamp_enable;
  logic pass;

  assign clamp_enable = iso_en & ~test_mode;
  assign pass = ~clamp_enable;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sg13g2_and2_1 u_clamp (
      .A (data_in[bit_index]),
      .B (pass),
      .X (data_out[bit_index])
    );
  end

endmodule
