# Functional mode (ps, fF), shared by the flow and sign-off
# scan_en and scan_mode stay free here, so every clock gate is timed and the shift paths get hold repair

# Clocks
set core_period 714
set csr_period 5000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_csr -period $csr_period [get_ports clk_csr]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks clk_csr]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_csr}]

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set csr [at_mean_arrival clk_csr]

# Lanes
set lane_inputs [get_ports {lane_valid[*] lane_data[*] lane_tag[*]}]
set_input_delay {*}$core -max 290 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 320 [get_ports {lane_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {lane_ready[*]}]

# Mismatch report
set_input_delay {*}$core -max 390 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 390 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data[*]}]

# Register port
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$csr -max 2000 $csr_inputs
set_input_delay {*}$csr -min 0 $csr_inputs
set_output_delay {*}$csr -max 2000 $csr_outputs
set_output_delay {*}$csr -min 0 $csr_outputs

# Test ports, half the period of the clock they belong to
# scan_out[15] ends the register port's chain, so it is timed in clk_csr like its last flop.
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set csr_test_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_output_delay {*}$csr -max [expr {0.5 * $csr_period}] $csr_test_outputs
set_output_delay {*}$csr -min 0 $csr_test_outputs
# The register port's chain, its clock gates and its reset bypass take the test inputs in clk_csr,
# which the tester drives in step with clk_core; half a clk_csr period bounds those paths
set_max_delay [expr {0.5 * $csr_period}] -ignore_clock_latency -from $test_inputs -to [get_clocks clk_csr]
# No hold relation between the clk_core test budget and clk_csr registers
set_false_path -hold -from $test_inputs -to [get_clocks clk_csr]

# Resets
# rst_core_n asserts asynchronously and is released by a two-flop synchronizer in each domain, so one period
# of the receiving clock bounds it
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_core]
# rst_core_n also resets the register port's side of the handshake, through its own synchronizer
set_max_delay $csr_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_csr]
# An asynchronous reset input has no hold requirement at its synchronizers
set_false_path -hold -from [get_ports rst_core_n]
# rst_csr_n likewise, within one register-port period
set_max_delay $csr_period -ignore_clock_latency -from [get_ports rst_csr_n] -to [get_clocks clk_csr]
# No hold requirement on the asynchronous register-port reset
set_false_path -hold -from [get_ports rst_csr_n]

source constraints/crossings.sdc
