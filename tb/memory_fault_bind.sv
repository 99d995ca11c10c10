// ============================================================================
// memory_fault_bind.sv
// Faults and pin checks bound into the memory macros and wrappers
// ============================================================================

// ----------------------------------------------------------------------------
// Instance selection
// ----------------------------------------------------------------------------

// Every model instance gets a fault module, and only the one whose name holds
// the selected generate block (g_buffer[N] or g_lane[N]) plants its fault.
// That part of the name is the same in the RTL hierarchy and in a flattened
// netlist, where the macro instance name carries it as an escaped name.
package memory_fault_pkg;

  // Pin check failures, counted into the testbench's verdict
  int pin_errors = 0;

  // Wrappers whose test commands are held off
  int held_wrappers = 0;

  // Memory tests started by the testbench, and trace test accesses whose
  // port was checked
  int test_starts = 0;
  int port_checks = 0;

  function automatic bit name_holds(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Trace buffer: stuck bit
// ----------------------------------------------------------------------------

module trace_stuck_fault (
  input logic clock
);

  localparam int WORD     = 300;
  localparam int POSITION = 21;

  bit selected = 1'b0;
  bit value = 1'b1;
  int buffer;
  int stuck;

  initial begin
    if ($value$plusargs("fault_buffer=%d", buffer))
      selected = memory_fault_pkg::name_holds($sformatf("%m"), $sformatf("g_buffer[%0d]", buffer));
    if ($value$plusargs("stuck_at=%d", stuck))
      value = stuck[0];
    if (selected)
      $display("NOTE fault: word %0d bit %0d stuck at %0d in %m", WORD, POSITION, value);
  end

  // The model writes only at rising edges, so the bit is restored at every
  // falling edge and every read sees the stuck value.
  always @(negedge clock)
    if (selected)
      SRAM_2P_behavioral_bm_bist.mem_arr[WORD][POSITION] = value;

endmodule

// ----------------------------------------------------------------------------
// Coefficient bank: coupling of the last two words
// ----------------------------------------------------------------------------

// Writing 0 over a 1 in word 254 sets the same bit of word 255. In March C-
// only the descending r1 w0 element writes word 254 after word 255 holds 0,
// so the fault is found by the final read element alone, at the last
// compare of the bank test.
module bank_coupling_fault #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int WIDTH = 16
) (
  input logic                     clock,
  input logic                     enable,
  input logic                     write,
  input logic [ADDRESS_WIDTH-1:0] address,
  input logic [WIDTH-1:0]         data,
  input logic [WIDTH-1:0]         mask
);

  localparam int AGGRESSOR = 2 ** ADDRESS_WIDTH - 2;
  localparam int VICTIM    = 2 ** ADDRESS_WIDTH - 1;
  localparam int POSITION  = 9;

  bit selected = 1'b0;
  bit coupled = 1'b0;
  int lane;

  initial begin
    if ($value$plusargs("fault_lane=%d", lane))
      selected = memory_fault_pkg::name_holds($sformatf("%m"), $sformatf("g_lane[%0d]", lane));
    if (selected)
      $display("NOTE fault: word %0d bit %0d set by writing 0 over 1 in word %0d in %m",
               VICTIM, POSITION, AGGRESSOR);
  end

  // The model's own write lands in the non-blocking region, so the old bit
  // of the aggressor is still in the array here.
  always @(posedge clock)
    if (selected && enable && write && address == ADDRESS_WIDTH'(AGGRESSOR) && mask[POSITION]
        && !data[POSITION] && SRAM_1P_behavioral_bm_bist.memory[AGGRESSOR][POSITION])
      coupled = 1'b1;

  always @(negedge clock)
    if (coupled) begin
      SRAM_1P_behavioral_bm_bist.memory[VICTIM][POSITION] = 1'b1;
      coupled = 1'b0;
    end

endmodule

// ----------------------------------------------------------------------------
// Wrapper that test commands never reach
// ----------------------------------------------------------------------------

// The command valid is held low inside the selected wrapper (g_lane[N] for
// +unreached_lane=N, g_buffer[N] for +unreached_buffer=N), so its macro is
// never accessed and its compare never runs. The force acts on the first
// signals behind the valid input and not on the port itself, because a
// simulator that collapses ports then forces the command net shared by every
// wrapper. The wrappers exist only in the RTL hierarchy, so this fault does
// not plant in a flattened netlist.
module bank_command_hold;

  bit selected = 1'b0;
  int lane;

  initial begin
    if ($value$plusargs("unreached_lane=%d", lane))
      selected = memory_fault_pkg::name_holds($sformatf("%m"), $sformatf("g_lane[%0d]", lane));
    if (selected) begin
      memory_fault_pkg::held_wrappers++;
      $display("NOTE fault: test command valid held low in %m");
      force sram_bank.valid_1 = 1'b0;
    end
  end

endmodule

module trace_command_hold;

  bit selected = 1'b0;
  int buffer;

  initial begin
    if ($value$plusargs("unreached_buffer=%d", buffer))
      selected = memory_fault_pkg::name_holds($sformatf("%m"), $sformatf("g_buffer[%0d]", buffer));
    if (selected) begin
      memory_fault_pkg::held_wrappers++;
      $display("NOTE fault: test command valid held low in %m");
      force sram_trace.access_a = 1'b0;
      force sram_trace.access_b = 1'b0;
      force sram_trace.check_issued = 1'b0;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Quiet cycle around a BIST_EN change
// ----------------------------------------------------------------------------

// Checked at the macro pins, because the wrappers' own assertions are left
// out of mutant runs. The first clock edges are skipped, since some runs
// start the tile's registers at random and the reset takes a few edges.
module bist_quiet_check (
  input logic clock,
  input logic bist_enable,
  input logic functional_enable
);

  int   edges = 0;
  logic bist_enable_seen = 1'b0;
  logic functional_enable_seen = 1'b0;

  always @(posedge clock) begin
    if (edges < 8)
      edges++;
    else if (bist_enable !== bist_enable_seen && (functional_enable || functional_enable_seen)) begin
      memory_fault_pkg::pin_errors++;
      $display("ERROR %t: functional enable high in the cycle before or after a BIST_EN change in %m", $realtime);
    end
    bist_enable_seen <= bist_enable;
    functional_enable_seen <= functional_enable;
  end

endmodule

// ----------------------------------------------------------------------------
// Port order of a trace buffer test
// ----------------------------------------------------------------------------

// The first phase of a trace test runs March C- on port A and the second on
// port B. In each phase the final element (up r0) reads even addresses
// through the phase's own port and odd addresses through the other. Its
// reads follow the 2,560 writes of elements 0 to 4. The phases are counted
// from the testbench's last start of a test.
module trace_port_check (
  input logic       clock,
  input logic       bist_enable,
  input logic       a_enable,
  input logic       a_write,
  input logic       b_enable,
  input logic       b_write,
  input logic [8:0] a_address,
  input logic [8:0] b_address
);

  localparam int PHASE_WRITES = 5 * 512;

  int         starts_seen = 0;
  int         phase = 0;
  int         writes = 0;
  int         errors = 0;
  logic       bist_enable_seen = 1'b0;
  bit         own_b;
  bit         expect_b;
  bit         port_b;
  bit         write;
  logic [8:0] address;

  always @(posedge clock) begin
    if (memory_fault_pkg::test_starts != starts_seen) begin
      starts_seen = memory_fault_pkg::test_starts;
      phase = 0;
    end
    if (starts_seen > 0 && bist_enable === 1'b1 && bist_enable_seen !== 1'b1) begin
      phase++;
      writes = 0;
    end
    if (starts_seen > 0 && bist_enable === 1'b1 && (a_enable || b_enable)) begin
      own_b = (phase == 2);
      port_b = b_enable;
      write = port_b ? b_write : a_write;
      address = port_b ? b_address : a_address;
      expect_b = (!write && writes >= PHASE_WRITES) ? own_b ^ address[0] : own_b;
      memory_fault_pkg::port_checks++;
      if (phase < 1 || phase > 2 || (a_enable && b_enable) || port_b != expect_b) begin
        memory_fault_pkg::pin_errors++;
        errors++;
        if (errors <= 4)
          $display("ERROR %t: test %s of address %0d on port %s in trace phase %0d after %0d writes, expected port %s in %m",
                   $realtime, write ? "write" : "read", address, port_b ? "B" : "A", phase, writes,
                   expect_b ? "B" : "A");
      end
      if (write)
        writes++;
    end
    bist_enable_seen <= bist_enable;
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind SRAM_2P_behavioral_bm_bist trace_stuck_fault u_fault (
  .clock (A_CLK)
);

bind SRAM_1P_behavioral_bm_bist bank_coupling_fault #(
  .ADDRESS_WIDTH (P_ADDR_WIDTH),
  .WIDTH         (P_DATA_WIDTH)
) u_fault (
  .clock   (CLK_MUX),
  .enable  (MEN_MUX),
  .write   (WEN_MUX),
  .address (ADDR_MUX),
  .data    (DIN_MUX),
  .mask    (BM_MUX)
);

bind SRAM_2P_behavioral_bm_bist bist_quiet_check u_quiet (
  .clock             (A_CLK),
  .bist_enable       (A_BIST_EN),
  .functional_enable (A_MEN | B_MEN)
);

bind SRAM_2P_behavioral_bm_bist trace_port_check u_port (
  .clock       (A_BIST_CLK),
  .bist_enable (A_BIST_EN),
  .a_enable    (A_BIST_MEN),
  .a_write     (A_BIST_WEN),
  .b_enable    (B_BIST_MEN),
  .b_write     (B_BIST_WEN),
  .a_address   (A_BIST_ADDR),
  .b_address   (B_BIST_ADDR)
);

bind SRAM_1P_behavioral_bm_bist bist_quiet_check u_quiet (
  .clock             (A_CLK),
  .bist_enable       (A_BIST_EN),
  .functional_enable (A_MEN)
);

bind sram_bank bank_command_hold u_hold ();

bind sram_trace trace_command_hold u_hold ();
