include = "signoff/parrotlet_hdr_common.toml"
name = "parrotlet_hdr-eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final/final.def"
gds = "build/eco/gds/parrotlet_hdr.gds"

# FAULTS
# The frozen RTL in the copy must fail the patched bench.
[[fault]]
name = "frozen_rtl"
build = "make eco-copy && cp rtl/hdr_level_memory.sv rtl/hdr_regbank.sv build/eco/src/rtl/"
fails = "bench"
