include = "signoff/parrotlet_hdr_140_grade.toml"
name = "parrotlet_hdr-140"
# The frozen design with this grade's clocks and the bench at 7.142 ns
# (make GRADE=140 grade-files writes it).
design = "build/g140/design.json"

[files]
synth = "build/g140/flow/synth/synth.v"
def = "build/g140/flow/final/final.def"
gds = "build/g140/flow/gds/parrotlet_hdr.gds"
