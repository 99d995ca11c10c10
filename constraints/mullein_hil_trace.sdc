# ==============================================================================
# mullein_hil_trace.sdc
# Two-cycle read path of the trace buffers
# ==============================================================================

# ---------------------------------------------------------------- trace read data
# Every trace macro read, on either port and from either clock, is captured in
# its wrapper's read_data at the second clk edge after the macro's read edge.
# The output pins drive nothing but the select in front of read_data, so the
# exception names them and the capture clock. The registers themselves are
# not named, because scan insertion replaces them after this file is read.
set trace_outputs [get_pins {u_trace.g_buffer[*].u_buffer.u_mem/A_DOUT[*] u_trace.g_buffer[*].u_buffer.u_mem/B_DOUT[*]}]

# Reason: read_data loads only at the second clk edge after its macro's read
# edge (the aclk edge after a register port read, X + 2 after a test read), and
# no port of the macro reads in between, so its output has two clk periods.
# Assertions in the wrapper hold both rules in every testbench run.
set_multicycle_path 2 -setup -end -through $trace_outputs -to [get_clocks clk]

# Reason: the hold check stays at the launch edge, because the next read of the
# same port comes at the capture edge at the earliest.
set_multicycle_path 1 -hold -end -through $trace_outputs -to [get_clocks clk]
