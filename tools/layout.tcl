# Settings of the layout tool, sourced by every layout stage after its design and constraints are read

# Repair keeps working on the ends that can still meet the clock where others cannot
set_opt_config -close_reachable 1
