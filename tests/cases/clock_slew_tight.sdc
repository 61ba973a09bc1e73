source constraints/lpc_func.sdc

# Expected to fail: 40 ps lies below the leaf nets of any tree built to the real limit, so the clock slew report
# must list the pins over it and exit 1.
set_max_transition -clock_path 40 [all_clocks]
