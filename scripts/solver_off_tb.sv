// ============================================================================
// solver_off_tb.sv
// Unknown solver outputs behind the clamps
// ============================================================================

`timescale 1ns / 1ps

module solver_off_tb;

  `include "check_harness.svh"

  localparam int STEPS = 8;
  localparam int PROBES = 6;
  localparam int RING_WORDS = 200;
  localparam int RING_BURST = 64;
  localparam int RING_LATENCY = 3;
  localparam logic [1:0] OWN_TILE = 2'd2;

  // ------------------------------------------------------------------ outputs

  bit watching = 1'b0;

  always @(negedge clk) begin
    if (watching) begin
      expect_outputs_known("with the solver off");
    end
  end

  task automatic force_solver_outputs();
    `include "solver_forces.svh"
  endtask

  // ------------------------------------------------------------------ probes
  // Probe rows 18 to 21 take the hub samples u0 to u3 with a coefficient of
  // 1, and rows 22 and 23 take -u0 and -u1. Every other coefficient is 0
  // after the bank test and the solver reset clears the row scales and
  // element tables, so each probe is exact and each trace entry holds
  // random data.

  int lanes = 0;
  int columns;
  logic [23:0] sample [STEPS][4];
  logic [7:0]  stamp [STEPS];

  function automatic logic [23:0] probe_value(int step, int probe);
    return probe < 4 ? sample[step][probe] : -sample[step][probe - 4];
  endfunction

  function automatic logic [31:0] trace_entry(int step, int probe);
    return {stamp[step], probe_value(step, probe)};
  endfunction

  function automatic logic [15:0] coefficient_address(int row, int column);
    return 16'((column % lanes) * 'h100 + columns * row + column / lanes);
  endfunction

  task automatic load_probe_rows();
    logic [31:0] status;
    int polls = 0;
    write_expect_okay(ADDRESS_MBIST_CONTROL, 32'd1);
    do begin
      aclk_wait(50);
      read_register(ADDRESS_MBIST_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 2000);
    if (status[1] !== 1'b1 || status[2] !== 1'b0) begin
      miss($sformatf("the bank test did not end (status %h)", status));
    end

    for (int probe = 0; probe < PROBES; probe++) begin
      logic [15:0] coefficient = probe < 4 ? 16'h0001 : 16'hFFFF;
      int column = 18 + probe % 4;
      config_write(coefficient_address(18 + probe, column), coefficient);
      config_expect($sformatf("coefficient of probe %0d", probe), coefficient_address(18 + probe, column), coefficient);
    end
  endtask

  // ------------------------------------------------------------------ steps

  int probe_words = 0;

  always @(posedge clk) begin
    if (hub_out_valid === 1'b1 && hub_out_ready === 1'b1) begin
      probe_words++;
    end
  end

  task automatic run_steps();
    write_expect_okay(ADDRESS_CONTROL, 32'b11);
    hub_out_ready = 1'b1;
    for (int step = 0; step < STEPS; step++) begin
      @(posedge clk);
      #1;
      hub_in_valid = 1'b1;
      hub_in_data = {$urandom, $urandom, $urandom, $urandom};
      for (int index = 0; index < 4; index++) begin
        // -2^23 has no negative within 24 bits
        do sample[step][index] = 24'($urandom); while (sample[step][index] == 24'h800000);
        hub_in_data[24 * index +: 24] = sample[step][index];
      end
      hub_in_data[127:114] = 14'(step + 1);
      stamp[step] = 8'(step + 1);
      do @(posedge clk); while (hub_in_ready !== 1'b1);
      #1;
      hub_in_valid = 1'b0;
    end
    for (int cycle = 0; cycle < STEPS * 200 && probe_words < STEPS; cycle++) begin
      @(posedge clk);
    end
    if (probe_words != STEPS) begin
      miss($sformatf("%0d probe words left the hub, expected %0d", probe_words, STEPS));
    end
  endtask

  task automatic check_trace(input string phase);
    for (int probe = 0; probe < PROBES; probe++) begin
      for (int step = 0; step < STEPS; step++) begin
        logic [31:0] entry;
        read_register(ADDRESS_TRACE + 16'(probe * 'h800 + step * 4), entry);
        if (entry !== trace_entry(step, probe)) begin
          miss($sformatf("trace %0d entry %0d reads %h %s, expected %h", probe, step, entry, phase,
                         trace_entry(step, probe)));
        end
      end
    end
    expect_register($sformatf("TRACE_POINTER %s", phase), ADDRESS_TRACE_POINTER, 32'(STEPS));
  endtask

  // ------------------------------------------------------------------ ring
  // Random words, back to back for the first RING_BURST cycles. Every word
  // must leave in order, unchanged and exactly RING_LATENCY cycles after it
  // was driven, except the tile's own words while ring_enable is set.

  task automatic check_ring(input bit removing);
    logic [63:0] sent [$];
    longint sent_cycle [$];
    int received = 0;
    int removed = 0;
    fork
      begin
        for (int index = 0; index < RING_WORDS; index++) begin
          logic [63:0] word;
          @(posedge clk);
          #1;
          word = {$urandom, $urandom};
          ring_in_valid = index < RING_BURST || $urandom_range(0, 3) != 0;
          ring_in_data = word;
          if (ring_in_valid && removing && word[61:60] == OWN_TILE) begin
            removed++;
          end else if (ring_in_valid) begin
            sent.push_back(word);
            sent_cycle.push_back(clk_cycles);
          end
        end
        @(posedge clk);
        #1;
        ring_in_valid = 1'b0;
      end
      begin
        repeat (RING_WORDS + RING_LATENCY + 4) begin
          @(negedge clk);
          if (ring_out_valid === 1'b1) begin
            received++;
            if (sent.size() == 0) begin
              miss($sformatf("the ring sent %h, which was never received or was the tile's own", ring_out_data));
            end else begin
              logic [63:0] word = sent.pop_front();
              longint cycle = sent_cycle.pop_front();
              if (ring_out_data !== word || clk_cycles - cycle != RING_LATENCY) begin
                miss($sformatf("ring word %h left as %h after %0d cycles", word, ring_out_data, clk_cycles - cycle));
              end
            end
          end
        end
      end
    join
    $display("ring with ring_enable %b: %0d words forwarded, %0d own words removed", removing, received, removed);
    if (sent.size() != 0 || received == 0 || (removing && removed == 0)) begin
      miss($sformatf("%0d ring words were not forwarded, %0d were", sent.size(), received));
    end
  endtask

  // ------------------------------------------------------------------ run

  initial begin
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes < 4 || lanes > 8) begin
      miss($sformatf("the lane count %0d is not given or not 4 to 8 (+lanes=N)", lanes));
      finish_bench("solver_off");
    end
    columns = (24 + lanes - 1) / lanes;
    clk_wait(3);
    reset_tile();
    power_up();
    load_probe_rows();
    run_steps();
    check_trace("before power-down");

    power_down();
    force_solver_outputs();
    watching = 1'b1;
    clk_wait(20);

    // ---------------------------------------------------------------- solver off
    expect_register("STATUS with the solver off", ADDRESS_STATUS, 32'h0000_0004);
    expect_register("MBIST_STATUS with the solver off", ADDRESS_MBIST_STATUS, 32'h0000_0002);
    expect_register("CFG_DATA with the solver off", ADDRESS_CFG_DATA, 32'h0000_0000, SLVERR);

    check_ring(1'b0);
    write_expect_okay(ADDRESS_RING, 32'h0010_0B00 | 32'(OWN_TILE) | 32'h10);
    check_ring(1'b1);

    check_trace("with the solver off");
    clk_wait(20);
    finish_bench("solver_off");
  end

endmodule
