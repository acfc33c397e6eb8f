include = "signoff/parrotlet_hdr_common.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final/final.def"
gds = "build/flow/gds/parrotlet_hdr.gds"

# RELEASE VIEWS
# make release-views commits these copies of the hand-off views, and the
# build writes them again before each sign-off run.
[[rebuilt]]
committed = "views/parrotlet_hdr.lef"
built = "build/flow/release_views/parrotlet_hdr.lef"

[[rebuilt]]
committed = "views/parrotlet_hdr_*.sdc"
built = "build/flow/release_views/parrotlet_hdr_*.sdc"

[[rebuilt]]
committed = "views/parrotlet_hdr_pins.csv"
built = "build/flow/release_views/parrotlet_hdr_pins.csv"

[[rebuilt]]
committed = "views/parrotlet_hdr_*.lib"
built = "build/flow/release_views/parrotlet_hdr_*.lib"
