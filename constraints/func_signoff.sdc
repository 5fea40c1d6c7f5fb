# Functional mode for sign-off: the shared functional constraints with the test inputs held inactive

# Functional mode: no shift, so scan flops take their functional inputs and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use rather than bypassed for the tester
set_case_analysis 0 [get_ports scan_mode]

source constraints/func.sdc
