# The 120 MHz grade: its locked limits, the settings both grades share, its
# functional constraints (written from the one constraint source with this
# grade's clocks) and its power goal.
include = ["signoff/parrotlet_hdr.limits.toml", "signoff/parrotlet_hdr_common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["build/constraints/parrotlet_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/parrotlet_hdr_shift.sdc"]

# POWER
# Release 1.2 is held 8 % below release 1.1's 54.46 mW at the workload.
[[goal]]
figure = "power_mw"
max = 50.0
