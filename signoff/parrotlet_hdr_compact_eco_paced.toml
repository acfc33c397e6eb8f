include = "signoff/parrotlet_hdr_compact_variant.toml"
name = "parrotlet_hdr-compact-eco-paced"
design = "build/compact/eco/design.json"

# Power of ECO 1 on the sensor-rate run, with gaps between lines and frames.
# A configuration can include no other that sets a name, so the ECO's files
# are named again here.
[files]
synth = "build/compact/eco/synth/synth.v"
def = "build/compact/eco/final/final.def"
gds = "build/compact/eco/gds/parrotlet_hdr.gds"

[power]
workload = "test=paced,cases=cases,period_ns=8.333"
