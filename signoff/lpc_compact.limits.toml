# Release 3.0 is release 2.1 built into a smaller L for the cost-reduced die, so every limit and goal of 2.1 holds
# unchanged, the power goal among them.
include = "signoff/lpc_4800_lp.limits.toml"

# OUTLINE
# A 270 x 270 um bounding box whose north-east 135 x 135 um quarter is the notch, 19% below the 90,000 um2 of
# releases 1.0 to 2.1.
[[goal]]
figure = "die_area_um2"
max = 72900
