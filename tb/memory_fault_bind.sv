// ============================================================================
// memory_fault_bind.sv
// Faults and pin checks bound into the macro models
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

bind SRAM_1P_behavioral_bm_bist bist_quiet_check u_quiet (
  .clock             (A_CLK),
  .bist_enable       (A_BIST_EN),
  .functional_enable (A_MEN)
);
