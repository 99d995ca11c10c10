// ============================================================================
// reset_faults.svh
// Reset faults of the RTL, one chosen by +fault=
// ============================================================================

// A register without its reset keeps the unknown start value until it is
// written, so each of these faults is released once its domain reset has
// ended: the register port reset two aclk cycles after the pin, the solver
// reset when the power-up sequence clears solver_rst.
initial begin
  string fault;
  void'($value$plusargs("fault=%s", fault));
  case (fault)
    "regs_reset_lost": force dut.u_regs.rst_n = 1'b1;
    "hub_reset_lost": force dut.u_hub.rst_n = 1'b1;
    "couple_mask_unknown": begin
      force dut.u_regs.couple_mask = 4'b0x00;
      wait (watching);
      aclk_wait(4);
      release dut.u_regs.couple_mask;
    end
    "row_scale_unknown": begin
      force dut.u_solver.u_tree.scale[0] = 5'b00x00;
      wait (solver_unclamped);
      wait (dut.solver_rst_n === 1'b1);
      clk_wait(2);
      release dut.u_solver.u_tree.scale[0];
    end
    default: $fatal(1, "unknown reset fault '%s' (+fault=)", fault);
  endcase
end
