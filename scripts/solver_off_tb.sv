// ============================================================================
// solver_off_tb.sv
// Unknown solver outputs behind the clamps
// ============================================================================

`timescale 1ns / 1ps

module solver_off_tb;

  `include "check_harness.svh"

  localparam int STEPS       = 4;
  localparam int RING_WORDS  = 200;
  localparam int PROBES      = 6;

  // ------------------------------------------------------------------ outputs

  bit watching = 1'b0;

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown({hub_in_ready, hub_out_valid, hub_out_data})) begin
        miss("a hub output is unknown");
      end
      if ($isunknown({ring_out_valid, ring_out_data})) begin
        miss("a ring output is unknown");
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp,
                      s_axi_rvalid})) begin
        miss("a register port output is unknown");
      end
      if ($isunknown(scan_out)) begin
        miss("scan_out is unknown");
      end
    end
  end

  task automatic force_solver_outputs();
    `include "solver_forces.svh"
  endtask

  // ------------------------------------------------------------------ steps
  // The bank test leaves every coefficient 0, so each probe is 0 and
  // each trace entry holds its step's tag.

  task automatic run_steps();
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

    write_expect_okay(ADDRESS_CONTROL, 32'b11);
    hub_out_ready = 1'b1;
    for (int step = 0; step < STEPS; step++) begin
      @(posedge clk);
      #1;
      hub_in_valid = 1'b1;
      hub_in_data = '0;
      hub_in_data[127:114] = 14'(step + 1);
      do @(posedge clk); while (hub_in_ready !== 1'b1);
      #1;
      hub_in_valid = 1'b0;
    end
    clk_wait(STEPS * 150);
  endtask

  // ------------------------------------------------------------------ ring

  task automatic check_ring();
    logic [63:0] sent [$];
    logic [63:0] word;
    int received = 0;
    fork
      begin
        for (int index = 0; index < RING_WORDS; index++) begin
          @(posedge clk);
          #1;
          ring_in_valid = $urandom_range(0, 3) != 0;
          word = {$urandom, $urandom};
          word[61:60] = 2'd1 + 2'($urandom_range(0, 2));
          ring_in_data = word;
          if (ring_in_valid) begin
            sent.push_back(word);
          end
        end
        @(posedge clk);
        #1;
        ring_in_valid = 1'b0;
      end
      begin
        repeat (RING_WORDS + 8) begin
          @(negedge clk);
          if (ring_out_valid === 1'b1) begin
            if (sent.size() == 0) begin
              miss("the ring sent a word that was never received");
            end else begin
              word = sent.pop_front();
              if (ring_out_data !== word) begin
                miss($sformatf("ring word %h left as %h", word, ring_out_data));
              end
            end
            received++;
          end
        end
      end
    join
    if (sent.size() != 0 || received == 0) begin
      miss($sformatf("%0d ring words were not forwarded, %0d were", sent.size(), received));
    end
  endtask

  // ------------------------------------------------------------------ run

  logic [31:0] stored [PROBES][STEPS];
  logic [31:0] reread;

  initial begin
    clk_wait(3);
    reset_tile();
    power_up();
    run_steps();

    for (int probe = 0; probe < PROBES; probe++) begin
      for (int entry = 0; entry < STEPS; entry++) begin
        read_register(ADDRESS_TRACE + 16'(probe * 'h800 + entry * 4), stored[probe][entry]);
        if (stored[probe][entry][31:24] !== 8'(entry + 1) || $isunknown(stored[probe][entry])) begin
          miss($sformatf("trace %0d entry %0d reads %h before power-down", probe, entry, stored[probe][entry]));
        end
      end
    end

    $display("trace before power-down: probe 0 entries 0 to %0d: %p", STEPS - 1, stored[0]);
    power_down();
    write_expect_okay(ADDRESS_POWER, 32'b101);
    force_solver_outputs();
    watching = 1'b1;
    clk_wait(20);

    check_ring();

    for (int probe = 0; probe < PROBES; probe++) begin
      for (int entry = 0; entry < STEPS; entry++) begin
        read_register(ADDRESS_TRACE + 16'(probe * 'h800 + entry * 4), reread);
        if (reread !== stored[probe][entry]) begin
          miss($sformatf("trace %0d entry %0d reads %h, was %h", probe, entry, reread, stored[probe][entry]));
        end
      end
    end
    clk_wait(20);
    finish_bench("solver_off");
  end

endmodule
