// ============================================================================
// register_dump.sv
// Value dump of the tile under the testbench
// ============================================================================

module register_dump;

  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "registers.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, mullein_hil_tb.dut);
  end

endmodule
