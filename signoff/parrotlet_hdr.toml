include = "signoff/parrotlet_hdr_120_grade.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final/final.def"
gds = "build/flow/gds/parrotlet_hdr.gds"
