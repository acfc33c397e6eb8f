# The 140 MHz grade: its locked limits (energy per pixel among them), the
# settings both grades share, and its functional constraints, written from the
# one constraint source with this grade's clocks.
include = ["signoff/parrotlet_hdr_140.limits.toml", "signoff/parrotlet_hdr_common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["build/g140/constraints/parrotlet_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/parrotlet_hdr_shift.sdc"]
