# Functional mode as the flow's steps time it: the shared constraints, scan_en and scan_mode left free

source constraints/func.sdc

# scan_en changes only while both clocks are stopped or shift at 100 MHz (interface document, Test
# ports), so at least 10 ns pass before the next core edge; the flow gives its paths to scan flops and
# clock gates two core periods. Sign-off holds it constant in each mode.
set_multicycle_path -setup 2 -from [get_ports scan_en]
# Hold stays at the launch edge, as for a single-cycle path
set_multicycle_path -hold 1 -from [get_ports scan_en]
