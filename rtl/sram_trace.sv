// ============================================================================
// sram_trace.sv
// Two-port trace macro with memory test expansion
// ============================================================================

module sram_trace (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Write port (A, clk)
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  // Read port (B, aclk)
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        read_second,
  input  logic [31:0] bypass_data,
  output logic [31:0] read_data,

  // Memory test
  input  logic        bist_en,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic [8:0]  bist_cmd_addr,
  input  logic        bist_cmd_data,
  input  logic        bist_cmd_port,
  input  logic        bist_issued_port,
  input  logic        bist_issued_data,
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

  // The macro needs more than one clk period from its clock to its output, so
  // every read is captured at the second clk edge after the macro's read
  // edge, under a two-cycle exception. A register port read (port B, aclk)
  // is captured at the next aclk edge (read_second), a memory test read two
  // edges after its command (check_held). The port and the collision flag
  // that select the source are those of the read being captured. A read of
  // the entry that port A writes on the same edge returns the written word
  // from bypass_data instead of the macro's undefined output.
  logic collision;
  logic collision_seen;
  logic select_a;
  logic check_issued;
  logic check_held;
  logic capture_enable;
  logic capture_clk;

  assign collision = write_enable & read_enable & (write_address == read_address);

  // Both gates are also open during reset, so that the reset acts at clock
  // edges as it does on a free clock.
  assign capture_enable = check_held | read_second | ~rst_n;

  clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (capture_enable),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  // collision_seen keeps the outcome of the read edge until the capture
  // edge, and the test mode clears it before the first test read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collision_seen <= 1'b0;
      select_a <= 1'b0;
    end else begin
      if (read_enable || bist_en) begin
        collision_seen <= collision;
      end
      select_a <= bist_en & ~bist_issued_port;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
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

  logic expect_issued;
  logic check_loaded;
  logic expect_loaded;
  logic failed;
  logic compared;
  logic compare_enable;
  logic compare_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issued <= 1'b0;
      check_held <= 1'b0;
      check_loaded <= 1'b0;
    end else begin
      check_issued <= bist_en & bist_cmd_valid & ~bist_cmd_write;
      check_held <= check_issued;
      check_loaded <= check_held;
    end
  end

  // The expected bit follows its read one stage behind the shared command
  // stage, so the gate is open at every edge from the command to the compare.
  assign compare_enable = bist_clear | check_issued | check_held | check_loaded | ~rst_n;

  clock_gate u_gate_compare (
    .clk       (clk),
    .enable    (compare_enable),
    .test_mode (test_mode),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_issued <= 1'b0;
      expect_loaded <= 1'b0;
      failed <= 1'b0;
      compared <= 1'b0;
    end else begin
      expect_issued <= bist_issued_data;
      expect_loaded <= expect_issued;
      if (bist_clear) begin
        failed <= 1'b0;
      end else if (check_loaded && read_data != {32{expect_loaded}}) begin
        failed <= 1'b1;
      end
      if (bist_clear) begin
        compared <= 1'b0;
      end else if (check_loaded) begin
        compared <= 1'b1;
      end
    end
  end

  // A macro that no read command reached made no compare, so it reads as
  // failed.
  assign bist_fail = failed | ~compared;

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

  // A functional collision must find the written word in bypass_data
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    collision |=> bypass_data == $past(write_data));

  // Memory test never drives both ports at once
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(bist_en && access_a && access_b));

  // Functional enables stay low in test mode and one cycle each side of it
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    bist_en |-> !write_enable && !read_enable);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $changed(bist_en) |-> $past(!write_enable && !read_enable) && !write_enable && !read_enable);

  // Read edges of the macro. A register port read takes effect at an aclk
  // edge, which is a clk edge at which aclk is sampled low.
  logic test_read_a;
  logic test_read_b;
  logic port_read_b;

  assign test_read_a = bist_en & access_a & ~bist_cmd_write;
  assign test_read_b = bist_en & access_b & ~bist_cmd_write;
  assign port_read_b = read_enable & ~aclk;

  // Two-cycle read path. read_data loads only at the second clk edge after a
  // read edge of its own macro, and every test read is captured there.
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    capture_enable && rst_n && !test_mode |-> $past(test_read_a || test_read_b || port_read_b, 2));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(test_read_a || test_read_b, 2) |-> capture_enable);

  // No port reads in the cycle after its own read, so its output holds
  // until the capture
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    test_read_a |=> !test_read_a);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    test_read_b || port_read_b |=> !(test_read_b || port_read_b));

  // The capture takes the source of the read two edges before, and that
  // port's output has not changed since the edge after the read
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    capture_enable && rst_n && !test_mode |-> select_a == $past(test_read_a, 2)
      && collision_seen == $past(collision, 2));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(test_read_a, 2) |-> dout_a === $past(dout_a));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(test_read_b || port_read_b, 2) |-> dout_b === $past(dout_b));

  // A colliding read is captured two edges later, from the written word
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(collision, 2) |-> bypass_data == $past(write_data, 2));

  // The expected bit reaches the compare with its read
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    check_loaded |-> expect_loaded == $past(bist_cmd_data, 3));

  // Clock gates
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    check_loaded |-> $past(capture_enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    bist_clear || check_loaded |-> compare_enable);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    check_held |-> $past(compare_enable));

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    check_loaded |-> $past(compare_enable));

`endif

endmodule
