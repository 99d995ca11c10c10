// ============================================================================
// memory_macros.svh
// Banks and trace buffers of the RTL at four lanes
// ============================================================================

localparam int BANK_MACROS = 4;
localparam int TRACE_MACROS = 6;
string bank_macro [BANK_MACROS] = '{
  "u_solver.g_lane[0].u_lane.u_bank.u_mem",
  "u_solver.g_lane[1].u_lane.u_bank.u_mem",
  "u_solver.g_lane[2].u_lane.u_bank.u_mem",
  "u_solver.g_lane[3].u_lane.u_bank.u_mem"
};
string trace_macro [TRACE_MACROS] = '{
  "u_trace.g_buffer[0].u_buffer.u_mem",
  "u_trace.g_buffer[1].u_buffer.u_mem",
  "u_trace.g_buffer[2].u_buffer.u_mem",
  "u_trace.g_buffer[3].u_buffer.u_mem",
  "u_trace.g_buffer[4].u_buffer.u_mem",
  "u_trace.g_buffer[5].u_buffer.u_mem"
};

task automatic stick_bank_bit(input int lane, input int word, input int position, input logic value);
  case (lane)
    0: dut.u_solver.g_lane[0].u_lane.u_bank.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[word][position] = value;
    1: dut.u_solver.g_lane[1].u_lane.u_bank.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[word][position] = value;
    2: dut.u_solver.g_lane[2].u_lane.u_bank.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[word][position] = value;
    3: dut.u_solver.g_lane[3].u_lane.u_bank.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[word][position] = value;
    default: $fatal(1, "no bank macro in lane %0d", lane);
  endcase
endtask

task automatic stick_trace_bit(input int buffer, input int word, input int position, input logic value);
  case (buffer)
    0: dut.u_trace.g_buffer[0].u_buffer.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[word][position] = value;
    1: dut.u_trace.g_buffer[1].u_buffer.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[word][position] = value;
    2: dut.u_trace.g_buffer[2].u_buffer.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[word][position] = value;
    3: dut.u_trace.g_buffer[3].u_buffer.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[word][position] = value;
    4: dut.u_trace.g_buffer[4].u_buffer.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[word][position] = value;
    5: dut.u_trace.g_buffer[5].u_buffer.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[word][position] = value;
    default: $fatal(1, "no trace macro %0d", buffer);
  endcase
endtask

task automatic lose_bank_commands(input int lane);
  case (lane)
    0: force dut.u_solver.g_lane[0].u_lane.u_bank.valid_2 = 1'b0;
    1: force dut.u_solver.g_lane[1].u_lane.u_bank.valid_2 = 1'b0;
    2: force dut.u_solver.g_lane[2].u_lane.u_bank.valid_2 = 1'b0;
    3: force dut.u_solver.g_lane[3].u_lane.u_bank.valid_2 = 1'b0;
    default: $fatal(1, "no bank macro in lane %0d", lane);
  endcase
endtask

task automatic lose_trace_commands(input int buffer);
  case (buffer)
    0: begin
      force dut.u_trace.g_buffer[0].u_buffer.u_mem.A_BIST_MEN = 1'b0;
      force dut.u_trace.g_buffer[0].u_buffer.u_mem.B_BIST_MEN = 1'b0;
    end
    1: begin
      force dut.u_trace.g_buffer[1].u_buffer.u_mem.A_BIST_MEN = 1'b0;
      force dut.u_trace.g_buffer[1].u_buffer.u_mem.B_BIST_MEN = 1'b0;
    end
    2: begin
      force dut.u_trace.g_buffer[2].u_buffer.u_mem.A_BIST_MEN = 1'b0;
      force dut.u_trace.g_buffer[2].u_buffer.u_mem.B_BIST_MEN = 1'b0;
    end
    3: begin
      force dut.u_trace.g_buffer[3].u_buffer.u_mem.A_BIST_MEN = 1'b0;
      force dut.u_trace.g_buffer[3].u_buffer.u_mem.B_BIST_MEN = 1'b0;
    end
    4: begin
      force dut.u_trace.g_buffer[4].u_buffer.u_mem.A_BIST_MEN = 1'b0;
      force dut.u_trace.g_buffer[4].u_buffer.u_mem.B_BIST_MEN = 1'b0;
    end
    5: begin
      force dut.u_trace.g_buffer[5].u_buffer.u_mem.A_BIST_MEN = 1'b0;
      force dut.u_trace.g_buffer[5].u_buffer.u_mem.B_BIST_MEN = 1'b0;
    end
    default: $fatal(1, "no trace macro %0d", buffer);
  endcase
endtask

task automatic hold_trace_read_b(input int buffer);
  case (buffer)
    0: force dut.u_trace.g_buffer[0].u_buffer.u_mem.B_DOUT[13] = 1'b1;
    1: force dut.u_trace.g_buffer[1].u_buffer.u_mem.B_DOUT[13] = 1'b1;
    2: force dut.u_trace.g_buffer[2].u_buffer.u_mem.B_DOUT[13] = 1'b1;
    3: force dut.u_trace.g_buffer[3].u_buffer.u_mem.B_DOUT[13] = 1'b1;
    4: force dut.u_trace.g_buffer[4].u_buffer.u_mem.B_DOUT[13] = 1'b1;
    5: force dut.u_trace.g_buffer[5].u_buffer.u_mem.B_DOUT[13] = 1'b1;
    default: $fatal(1, "no trace macro %0d", buffer);
  endcase
endtask
