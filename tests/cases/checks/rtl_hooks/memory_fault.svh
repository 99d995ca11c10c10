// ============================================================================
// memory_fault.svh
// Faulty bank of lane 2 in the RTL
// ============================================================================

`define FAULT_MEMORY dut.u_solver.g_lane[2].u_lane.u_bank.u_mem.i_SRAM_1P_behavioral_bm_bist.memory
