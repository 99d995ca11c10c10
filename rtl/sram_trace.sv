// ============================================================================
// sram_trace.sv
// Two-port trace macro with memory test expansion
// ============================================================================

module sram_trace (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,

  // Write port (A, clk)
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  // Read port (B, aclk)
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic [31:0] bypass_data,
  output logic [31:0] read_data,

  // Memory test
  input  logic        bist_en,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic [8:0]  bist_cmd_addr,
  input  logic        bist_cmd_data,
  input  logic        bist_cmd_port,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // --------------------------------------------------------------------------
  // Command expansion
  // --------------------------------------------------------------------------

  logic        access_a;
  logic        access_b;
  logic [31:0] pattern;

  assign access_a = bist_cmd_valid & ~bist_cmd_port;
  assign access_b = bist_cmd_valid & bist_cmd_port;
  assign pattern = {32{bist_cmd_data}};

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic [31:0] dout_a;
  logic [31:0] dout_b;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (access_a),
    .A_BIST_WEN  (access_a & bist_cmd_write),
    .A_BIST_REN  (access_a & ~bist_cmd_write),
    .A_BIST_ADDR (bist_cmd_addr),
    .A_BIST_DIN  (pattern),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (aclk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_b),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (access_b),
    .B_BIST_WEN  (access_b & bist_cmd_write),
    .B_BIST_REN  (access_b & ~bist_cmd_write),
    .B_BIST_ADDR (bist_cmd_addr),
    .B_BIST_DIN  (pattern),
    .B_BIST_BM   ({32{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  // The register loads on every clk edge. A port B read issued at an aclk
  // edge is captured one clk period later and sampled by the register port at
  // the following aclk edge, so the loads at the edges in between are never
  // seen. Reading the entry that port A writes on the same edge returns the
  // written word from bypass_data instead of the macro's undefined output.
  logic collision;
  logic collision_seen;
  logic select_a;

  assign collision = write_enable & read_enable & (write_address == read_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collision_seen <= 1'b0;
      select_a <= 1'b0;
      read_data <= '0;
    end else begin
      collision_seen <= collision;
      select_a <= bist_en & access_a;
      if (collision_seen) begin
        read_data <= bypass_data;
      end else if (select_a) begin
        read_data <= dout_a;
      end else begin
        read_data <= dout_b;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sticky compare
  // --------------------------------------------------------------------------

  logic check_issued;
  logic expect_issued;
  logic check_loaded;
  logic expect_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issued <= 1'b0;
      expect_issued <= 1'b0;
      check_loaded <= 1'b0;
      expect_loaded <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_issued <= bist_en & bist_cmd_valid & ~bist_cmd_write;
      expect_issued <= bist_cmd_data;
      check_loaded <= check_issued;
      expect_loaded <= expect_issued;
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (check_loaded && read_data != {32{expect_loaded}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A functional collision must find the written word in bypass_data
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    collision |=> bypass_data == $past(write_data));

  // Memory test never drives both ports at once
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(bist_en && access_a && access_b));

  // Functional enables stay low in test mode and one cycle each side of it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bist_en |-> !write_enable && !read_enable);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $changed(bist_en) |-> $past(!write_enable && !read_enable) && !write_enable && !read_enable);

endmodule
