# Release 2.1 is the DDR5-4800 grade at lower power, so every limit and goal of the grade holds unchanged.
include = "signoff/lpc_4800.limits.toml"

# POWER
# The figure of record is sign-off's power at TT in the functional mode, on the testbench's sustained workload over
# its whole run, as for release 2.0 (156.1 mW). The macros' assumed power stays as the grade's limits set it.
[power]
corner = "TT"
mode = "func"
workload = "test=workload,seed=1"

[[goal]]
figure = "power_mw"
max = 130
