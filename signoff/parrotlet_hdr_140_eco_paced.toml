include = "signoff/parrotlet_hdr_140_grade.toml"
name = "parrotlet_hdr-140-eco-paced"
design = "build/g140/eco/design.json"

# Power of ECO 1 on the sensor-rate run, with gaps between lines and frames.
# A configuration can include no other that sets a name, so the ECO's files
# are named again here.
[files]
synth = "build/g140/eco/synth/synth.v"
def = "build/g140/eco/final/final.def"
gds = "build/g140/eco/gds/parrotlet_hdr.gds"

[power]
workload = "test=paced,cases=cases,period_ns=7.142"
