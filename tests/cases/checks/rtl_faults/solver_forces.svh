// ============================================================================
// solver_forces.svh
// Unknown solver outputs in the RTL with one fault
// ============================================================================

force dut.u_solver.step_take = 1'bx;
force dut.u_solver.probe_valid = 1'bx;
force dut.u_solver.probe_row = 'x;
force dut.u_solver.probe_data = 'x;
force dut.u_solver.cfg_ack = 1'bx;
force dut.u_solver.cfg_rdata = 'x;
force dut.u_solver.solver_idle = 1'bx;
force dut.u_solver.bank_pass = 'x;
force dut.u_solver.scan_out = 'x;

// ------------------------------------------------------------------ fault
// The forces apply with the solver reset asserted, so a register wrongly
// reset by it is held at its reset value from here on.

begin
  string fault;
  void'($value$plusargs("fault=%s", fault));
  case (fault)
    "scan_out_unclamped": force dut.solver_scan_out[0] = 1'bx;
    "idle_unclamped": force dut.solver_idle = 1'bx;
    "trace_on_solver_reset": force dut.u_trace.g_buffer[3].u_buffer.read_data = '0;
    "ring_on_solver_reset": force dut.u_ring.ring_out_valid = 1'b0;
    default: $fatal(1, "unknown solver fault '%s' (+fault=)", fault);
  endcase
end
