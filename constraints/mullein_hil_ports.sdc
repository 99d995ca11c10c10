# ==============================================================================
# mullein_hil_ports.sdc
# Port drive, load, budgets and reset inputs
# ==============================================================================
# Read after a grade or mode file has set clk_period, aclk_period, hub_delay,
# ring_delay, axi_delay and scan_share.
# ==============================================================================

# ---------------------------------------------------------------- electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020 [all_outputs]
set_max_fanout   8     [current_design]

# ---------------------------------------------------------------- port budgets
# Budgets count from the mean clock arrival at the registers, once a tree exists.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival aclk]

# ---------------------------------------------------------------- hub interface (clk)
set hub_inputs  [get_ports {hub_in_valid hub_in_data[*] hub_out_ready}]
set hub_outputs [get_ports {hub_in_ready hub_out_valid hub_out_data[*]}]

set_input_delay  {*}$core_clock -max $hub_delay $hub_inputs
set_input_delay  {*}$core_clock -min 0          $hub_inputs
set_output_delay {*}$core_clock -max $hub_delay $hub_outputs
set_output_delay {*}$core_clock -min 0          $hub_outputs

# ---------------------------------------------------------------- coupling ring (clk)
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$core_clock -max $ring_delay $ring_inputs
set_input_delay  {*}$core_clock -min 0           $ring_inputs
set_output_delay {*}$core_clock -max $ring_delay $ring_outputs
set_output_delay {*}$core_clock -min 0           $ring_outputs

# ---------------------------------------------------------------- register port (aclk)
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$axi_clock -max $axi_delay $axi_inputs
set_input_delay  {*}$axi_clock -min 0          $axi_inputs
set_output_delay {*}$axi_clock -max $axi_delay $axi_outputs
set_output_delay {*}$axi_clock -min 0          $axi_outputs

# ---------------------------------------------------------------- scan ports
# Chains 0 to 10 shift on clk and chain 11 on aclk.
set scan_core_chains {0 1 2 3 4 5 6 7 8 9 10}
set scan_core_inputs  [get_ports [lmap chain $scan_core_chains {format {scan_in[%d]} $chain}]]
set scan_core_outputs [get_ports [lmap chain $scan_core_chains {format {scan_out[%d]} $chain}]]
set scan_core_delay   [expr {$scan_share * $clk_period}]

set_input_delay  {*}$core_clock -max $scan_core_delay $scan_core_inputs
set_input_delay  {*}$core_clock -min 0                $scan_core_inputs
set_output_delay {*}$core_clock -max $scan_core_delay $scan_core_outputs
set_output_delay {*}$core_clock -min 0                $scan_core_outputs

set scan_axi_inputs  [get_ports {scan_in[11]}]
set scan_axi_outputs [get_ports {scan_out[11]}]
set scan_axi_delay   [expr {$scan_share * $aclk_period}]

set_input_delay  {*}$axi_clock -max $scan_axi_delay $scan_axi_inputs
set_input_delay  {*}$axi_clock -min 0               $scan_axi_inputs
set_output_delay {*}$axi_clock -max $scan_axi_delay $scan_axi_outputs
set_output_delay {*}$axi_clock -min 0               $scan_axi_outputs

# ---------------------------------------------------------------- reset inputs
# rst_n and aresetn change at any time and, in functional modes, reach only the
# first stage of their two-flop synchronizers, so they carry no input delay.
set reset_inputs [get_ports {rst_n aresetn}]

# Asynchronous reset pins: bounded to one core period from the pin, so a reset
# edge reaches its synchronizer, or in test mode every flop, within one cycle.
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs

# Asynchronous reset pins: no hold or removal check, because the edge is sampled
# by a synchronizer in functional modes and held still during scan shift.
set_false_path -hold -from $reset_inputs
