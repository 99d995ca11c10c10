// ============================================================================
// scan_capture_tb.sv
// Scan capture of gate enable faults against a fault-free copy
// ============================================================================

`timescale 1ns / 1ps

module scan_capture_tb;

  `include "chains.svh"
  `include "capture_gates.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  MACHINES = 3;
  localparam int  ALL_GATES = -1;

  // ------------------------------------------------------------------ patterns
  // Every bit of a pattern is a hash of the seed, the pattern and its place,
  // so a pattern reads the same in every run and in any slice of the set.

  int unsigned seed;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic logic [31:0] pattern_word(input int pattern, input int place, input int word);
    return mix(seed ^ mix(pattern * 32'h9e3779b9 ^ mix(place * 32'h85ebca6b ^ word * 32'hc2b2ae35)));
  endfunction

  function automatic logic [31:0] read_word(input int pattern, input int port);
    return pattern_word(pattern, 100000 + port, 0);
  endfunction

  // ------------------------------------------------------------------ machines
  // Machine 0 is fault-free. Machines 1 and 2 each carry the fault that
  // their plusargs name: one gate's pin, or every gate's pin at once.

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [11:0]  scan_in = '0;
  logic         hub_in_valid = 1'b0;
  logic [127:0] hub_in_data = '0;
  logic         hub_out_ready = 1'b0;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  wire  [11:0]  scan_out [MACHINES];
  int           machine_gate [MACHINES];
  logic         machine_value [MACHINES];
  logic [GATE_COUNT-1:0] enable_at_capture;

  for (genvar machine = 0; machine < MACHINES; machine++) begin : g_machine
    mullein_hil dut (
      .clk           (clk),
      .aclk          (aclk),
      .rst_n         (1'b1),
      .aresetn       (1'b1),
      .hub_in_valid  (hub_in_valid),
      .hub_in_ready  (),
      .hub_in_data   (hub_in_data),
      .hub_out_valid (),
      .hub_out_ready (hub_out_ready),
      .hub_out_data  (),
      .s_axi_awaddr  (s_axi_awaddr),
      .s_axi_awvalid (s_axi_awvalid),
      .s_axi_awready (),
      .s_axi_wdata   (s_axi_wdata),
      .s_axi_wstrb   (s_axi_wstrb),
      .s_axi_wvalid  (s_axi_wvalid),
      .s_axi_wready  (),
      .s_axi_bresp   (),
      .s_axi_bvalid  (),
      .s_axi_bready  (s_axi_bready),
      .s_axi_araddr  (s_axi_araddr),
      .s_axi_arvalid (s_axi_arvalid),
      .s_axi_arready (),
      .s_axi_rdata   (),
      .s_axi_rresp   (),
      .s_axi_rvalid  (),
      .s_axi_rready  (s_axi_rready),
      .ring_in_valid (ring_in_valid),
      .ring_in_data  (ring_in_data),
      .ring_out_valid(),
      .ring_out_data (),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out[machine])
    );

    `include "capture_macros.svh"

    initial begin
      int gate;
      int value;
      gate = -2;
      value = 0;
      if (machine > 0) begin
        if (!$value$plusargs($sformatf("gate%0d=%%d", machine), gate) ||
            !$value$plusargs($sformatf("value%0d=%%d", machine), value)) begin
          $fatal(1, "machine %0d needs +gate%0d= and +value%0d=", machine, machine, machine);
        end
        if (gate < ALL_GATES || gate >= GATE_COUNT || value < 0 || value > 1) begin
          $fatal(1, "machine %0d: no gate %0d or value %0d", machine, gate, value);
        end
        for (int index = 0; index < GATE_COUNT; index++) begin
          dut.fault_force[index] = (gate == ALL_GATES) || (gate == index);
        end
        dut.fault_value = 1'(value);
      end
      machine_gate[machine] = gate;
      machine_value[machine] = 1'(value);
    end
  end

  // ------------------------------------------------------------------ aimed patterns
  // Patterns after the random set may come from capture proofs. They set
  // some registers and inputs, and the hash fills the rest.

  task automatic check_load(input int pattern, input string flop, input logic seen, input logic expected);
    if (seen !== expected) begin
      $error("AIMED LOAD pattern %0d: %s holds %b, not %b", pattern, flop, seen, expected);
    end
  endtask

  `include "capture_aims.svh"

  // ------------------------------------------------------------------ steps

  int longest;
  int first_pattern;
  int pattern_count;
  int detected [MACHINES][GATE_COUNT];
  int enabled [GATE_COUNT];
  int unknown_enables;
  int unknown_bits;
  int unknown_differences;
  int stray_differences;

  task automatic shift_edge();
    #(SHIFT_PERIOD / 2) {clk, aclk} = 2'b11;
    #(SHIFT_PERIOD / 2) {clk, aclk} = 2'b00;
  endtask

  // Shifted in at cycle t, a bit ends at place longest - 1 - t of its chain
  function automatic logic load_bit(input int pattern, input int chain, input int cycle);
    int          place;
    int          aimed;
    logic [31:0] word;
    place = longest - 1 - cycle;
    if (pattern < 0 || place >= CHAIN_LENGTH[chain]) begin
      return 1'b0;
    end
    aimed = aimed_bit(pattern, CHAIN_START[chain] + place);
    if (aimed >= 0) begin
      return 1'(aimed);
    end
    word = pattern_word(pattern, CHAIN_START[chain] + place, 1);
    return word[0];
  endfunction

  task automatic set_inputs(input int pattern);
    {hub_in_valid, hub_out_ready, s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready,
     ring_in_valid} = pattern_word(pattern, 200000, 0);
    hub_in_data = {pattern_word(pattern, 200001, 0), pattern_word(pattern, 200001, 1),
                   pattern_word(pattern, 200001, 2), pattern_word(pattern, 200001, 3)};
    ring_in_data = {pattern_word(pattern, 200002, 0), pattern_word(pattern, 200002, 1)};
    s_axi_wdata = pattern_word(pattern, 200003, 0);
    {s_axi_awaddr, s_axi_araddr} = pattern_word(pattern, 200004, 0);
    s_axi_wstrb = pattern_word(pattern, 200005, 0);
    aim_inputs(pattern);
  endtask

  // The unload of one pattern is the load of the next. The bits of each
  // machine are compared with machine 0 where both are known.
  task automatic unload(input int pattern, input int next_pattern);
    for (int cycle = 0; cycle < longest; cycle++) begin
      foreach (CHAIN_LENGTH[chain]) begin
        scan_in[chain] = load_bit(next_pattern, chain, cycle);
      end
      #1;
      if (pattern >= 0) begin
        foreach (CHAIN_LENGTH[chain]) begin
          if (cycle < CHAIN_LENGTH[chain]) begin
            compare(pattern, chain, CHAIN_LENGTH[chain] - 1 - cycle);
          end
        end
      end
      shift_edge();
    end
  endtask

  // With every gate faulted at once, a difference is credited to the gate
  // of the flop that shows it. One capture edge lies between load and
  // unload, so a faulted pin changes no flop but those of its own gate.
  task automatic compare(input int pattern, input int chain, input int place);
    logic good;
    int   owner;
    good = scan_out[0][chain];
    owner = FLOP_GATE[CHAIN_START[chain] + place];
    if ($isunknown(good)) begin
      unknown_bits++;
    end
    for (int machine = 1; machine < MACHINES; machine++) begin
      logic seen;
      seen = scan_out[machine][chain];
      if (seen === good) begin
        continue;
      end
      if ($isunknown(seen) || $isunknown(good)) begin
        unknown_differences++;
      end else if (owner < 0 || (machine_gate[machine] != ALL_GATES && machine_gate[machine] != owner)) begin
        if (stray_differences < 10) begin
          $display("STRAY machine %0d pattern %0d chain %0d place %0d gate %0d", machine, pattern, chain, place,
                   owner);
        end
        stray_differences++;
      end else if (detected[machine][owner] < 0) begin
        detected[machine][owner] = pattern;
      end
    end
  endtask

  task automatic capture(input int pattern);
    check_aimed_load(pattern);
    set_inputs(pattern);
    g_machine[0].set_read_data(pattern);
    g_machine[1].set_read_data(pattern);
    g_machine[2].set_read_data(pattern);
    #(SHIFT_PERIOD / 4) scan_en = 1'b0;
    #(SHIFT_PERIOD / 4) enable_at_capture = g_machine[0].dut.fault_gate;
    {clk, aclk} = 2'b11;
    #(SHIFT_PERIOD / 2) {clk, aclk} = 2'b00;
    #(SHIFT_PERIOD / 4) scan_en = 1'b1;
    for (int gate = 0; gate < GATE_COUNT; gate++) begin
      if ($isunknown(enable_at_capture[gate])) begin
        unknown_enables++;
      end else begin
        enabled[gate] += enable_at_capture[gate];
      end
    end
  endtask

  // ------------------------------------------------------------------ run

  initial begin
    if (!$value$plusargs("seed=%d", seed) || !$value$plusargs("first=%d", first_pattern) ||
        !$value$plusargs("patterns=%d", pattern_count) || pattern_count < 1) begin
      $fatal(1, "the run needs +seed=, +first= and +patterns=");
    end
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    foreach (detected[machine, gate]) begin
      detected[machine][gate] = -1;
    end
    #1;

    unload(-1, first_pattern);
    for (int pattern = first_pattern; pattern < first_pattern + pattern_count; pattern++) begin
      capture(pattern);
      unload(pattern, (pattern + 1 < first_pattern + pattern_count) ? pattern + 1 : -1);
    end

    $display("CAPTURE seed %0d first %0d patterns %0d", seed, first_pattern, pattern_count);
    for (int machine = 1; machine < MACHINES; machine++) begin
      $display("MACHINE %0d gate %0d value %0d", machine, machine_gate[machine], machine_value[machine]);
      for (int gate = 0; gate < GATE_COUNT; gate++) begin
        if (detected[machine][gate] >= 0) begin
          $display("DETECTED gate %0d value %0d pattern %0d", gate, machine_value[machine], detected[machine][gate]);
        end
      end
    end
    for (int gate = 0; gate < GATE_COUNT; gate++) begin
      $display("ENABLED gate %0d captures %0d", gate, enabled[gate]);
    end
    $display("UNKNOWN enables %0d bits %0d differences %0d", unknown_enables, unknown_bits, unknown_differences);
    $display("STRAY differences %0d", stray_differences);
    $display("SIM PASS");
    $finish;
  end

endmodule
