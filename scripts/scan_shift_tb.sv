// ============================================================================
// scan_shift_tb.sv
// Random flush through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  TAIL_BITS = 16;
  localparam logic [3:0] LEAD = 4'b0110;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  mullein_hil dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .hub_in_valid  (1'b0),
    .hub_in_ready  (),
    .hub_in_data   (128'd0),
    .hub_out_valid (),
    .hub_out_ready (1'b0),
    .hub_out_data  (),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (64'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------ shift
  // Both clocks shift at the same rate and edge. The chains are first
  // filled with zeros, then each chain gets 0110 and its own random bits,
  // so a bit that leaves the wrong port or after the wrong number of shifts
  // is seen even between chains of equal length.

  int longest;
  int errors = 0;
  int ones [12];
  int zeros [12];
  bit sent [12][$];

  task automatic shift_edge();
    #(SHIFT_PERIOD / 2) {clk, aclk} = 2'b11;
    #(SHIFT_PERIOD / 2) {clk, aclk} = 2'b00;
  endtask

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[index]) begin
      longest = (CHAIN_LENGTH[index] > longest) ? CHAIN_LENGTH[index] : longest;
    end

    for (int cycle = 0; cycle < longest + 2; cycle++) begin
      scan_in = '0;
      shift_edge();
    end

    for (int cycle = 0; cycle < longest + TAIL_BITS; cycle++) begin
      foreach (CHAIN_LENGTH[index]) begin
        sent[index].push_back(cycle < 4 ? LEAD[3 - cycle] : 1'($urandom));
        scan_in[index] = sent[index][cycle];
      end
      #1;
      foreach (CHAIN_LENGTH[index]) begin
        logic expected;
        int   entered;
        entered = cycle - CHAIN_LENGTH[index];
        expected = (entered < 0) ? 1'b0 : sent[index][entered];
        if (entered >= 0) begin
          ones[index] += expected;
          zeros[index] += !expected;
        end
        expected ^= CHAIN_INVERTS[index];
        if (scan_out[index] !== expected) begin
          if (errors < 20) begin
            $display("FAIL chain %0d (length %0d): shift %0d gave %b, expected %b", index, CHAIN_LENGTH[index], cycle,
                     scan_out[index], expected);
          end
          errors++;
        end
      end
      shift_edge();
    end

    foreach (CHAIN_LENGTH[index]) begin
      $display("chain %0d: %0d flops, %0d ones and %0d zeros checked", index, CHAIN_LENGTH[index], ones[index],
               zeros[index]);
    end
    if (errors == 0) begin
      $display("SIM PASS");
    end else begin
      $display("SIM FAIL (%0d mismatches)", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
