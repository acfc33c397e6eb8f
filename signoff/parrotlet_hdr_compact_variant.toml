# The compact derivative: its locked limits (the 120 MHz grade's with the
# kept setup margin, the workload power ceiling and its own die area), the
# settings all variants share, and its functional constraints, written from
# the one constraint source with its clocks.
include = ["signoff/parrotlet_hdr_compact.limits.toml", "signoff/parrotlet_hdr_common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["build/compact/constraints/parrotlet_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/parrotlet_hdr_shift.sdc"]
