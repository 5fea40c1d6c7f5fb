# Scan shift at 100 MHz on both clock ports (ps, fF)

# Shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester drives both resets straight past their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Clocks
set core_period 10000
set csr_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_csr -period $csr_period [get_ports clk_csr]
set_clock_uncertainty -setup 150 [get_clocks {clk_core clk_csr}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_csr}]

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set csr [at_mean_arrival clk_csr]

# Every port takes 4 ns outside the block
set core_inputs [get_ports {rst_core_n lane_valid[*] lane_data[*] lane_tag[*] rpt_ready}]
set core_outputs [get_ports {lane_ready[*] rpt_valid rpt_data[*]}]
set csr_inputs [get_ports {rst_csr_n csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# Core clock interfaces
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register port
set_input_delay {*}$csr -max 4000 $csr_inputs
set_input_delay {*}$csr -min 0 $csr_inputs
set_output_delay {*}$csr -max 4000 $csr_outputs
set_output_delay {*}$csr -min 0 $csr_outputs

# Test ports
set_input_delay {*}$core -max 4000 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 4000 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

source constraints/crossings.sdc
