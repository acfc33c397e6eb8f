include = "signoff/parrotlet_hdr_compact_variant.toml"
name = "parrotlet_hdr-compact-paced"
design = "build/compact/design.json"

# Power on the sensor-rate run, with gaps between lines and frames. A
# configuration can include no other that sets a name, so the derivative's
# files are named again here.
[files]
synth = "build/compact/flow/synth/synth.v"
def = "build/compact/flow/final/final.def"
gds = "build/compact/flow/gds/parrotlet_hdr.gds"

[power]
workload = "test=paced,period_ns=8.333"
