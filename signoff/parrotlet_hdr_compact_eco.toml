include = "signoff/parrotlet_hdr_compact_variant.toml"
name = "parrotlet_hdr-compact-eco"
design = "build/compact/eco/design.json"

[files]
synth = "build/compact/eco/synth/synth.v"
def = "build/compact/eco/final/final.def"
gds = "build/compact/eco/gds/parrotlet_hdr.gds"

# FAULTS
# The frozen RTL in the copy must fail the patched bench.
[[fault]]
name = "frozen_rtl"
build = "make VARIANT=compact eco-copy && cp rtl/hdr_level_memory.sv rtl/hdr_regbank.sv build/eco/src/rtl/"
fails = "bench"

# FROZEN BASE
# ECO 1 is made in metal on the final layout of the compact derivative's
# base. Every cell keeps its master and place, and the ports, pins, their
# order and the outline stay as the base left them. The command holds the
# layers listed here unchanged, so the list names the two top metals and
# their vias, which carry the power straps and the chip's wiring. Metal1 to
# Metal5 and Via1 to Via4 are free for the change.
[frozen]
start = "build/compact/flow/final/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 1 (the inclusive ghost test and GHOST_THRESHOLD reset to 9) is a metal-only change on spare cells of the compact derivative's routed layout"

# RELEASE VIEWS
# The derivative's release views are its ECO's. make VARIANT=compact
# eco-release-views commits these copies of its hand-off views, and the
# build writes them again before each sign-off run.
[[rebuilt]]
committed = "views/compact/parrotlet_hdr.lef"
built = "build/compact/eco/release_views/parrotlet_hdr.lef"

[[rebuilt]]
committed = "views/compact/parrotlet_hdr_*.sdc"
built = "build/compact/eco/release_views/parrotlet_hdr_*.sdc"

[[rebuilt]]
committed = "views/compact/parrotlet_hdr_pins.csv"
built = "build/compact/eco/release_views/parrotlet_hdr_pins.csv"

[[rebuilt]]
committed = "views/compact/parrotlet_hdr_*.lib"
built = "build/compact/eco/release_views/parrotlet_hdr_*.lib"
