# Crossings between clk_core and clk_csr, shared by every mode

# Request into the core: the synchronizer's first stage, and the write flag, word and data that the port
# holds from before the request until the acknowledge. The core samples the held fields only after the
# synchronized request, two core cycles on, so one core period bounds every path.
set to_core [get_cells {u_csr.u_sync_request.meta* u_csr.sample_write* u_csr.sample_word* u_csr.sample_data*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_csr] -to $to_core
# The held fields and the synchronizer input have no hold relation to clk_core
set_false_path -hold -from [get_clocks clk_csr] -to $to_core

# Back to the port: the acknowledge synchronizer's first stage, and the read data, which the core holds
# from before its acknowledge until the next request, so one core period bounds it as well
set to_port [get_cells {u_csr.u_port.u_sync_ack.meta* u_csr.u_port.rdata*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $to_port
# The acknowledge and the read data have no hold relation to clk_csr
set_false_path -hold -from [get_clocks clk_core] -to $to_port
