include = "signoff/parrotlet_hdr_compact_variant.toml"
name = "parrotlet_hdr-compact"
design = "build/compact/design.json"

[files]
synth = "build/compact/flow/synth/synth.v"
def = "build/compact/flow/final/final.def"
gds = "build/compact/flow/gds/parrotlet_hdr.gds"
