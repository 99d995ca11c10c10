// ============================================================================
// two_tile.v
// Two tiles joined by one ring hop
// ============================================================================

// Tile a's ring output drives tile b's ring input, east edge to west edge,
// with no register of the chip in between. Both tiles take clk and aclk
// from one pin each, and test_mode and scan_en are held at 0 as in
// functional use. Every other port is left open, because it faces a block
// outside this top (the hub, the host bus, the tester, or the tiles before a
// and after b), and the tile's own sign-off times it against its budget.

module two_tile (clk, aclk, rst_n, aresetn);
  input clk;
  input aclk;
  input rst_n;
  input aresetn;

  wire        ring_valid;
  wire [63:0] ring_data;

  mullein_hil tile_a (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .ring_out_valid (ring_valid),
    .ring_out_data  (ring_data)
  );

  mullein_hil tile_b (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .ring_in_valid  (ring_valid),
    .ring_in_data   (ring_data)
  );
endmodule
