// ============================================================================
// solver_forces.svh
// Unknown solver outputs, one of them past its clamp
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
force dut.solver_scan_out[0] = 1'bx;
