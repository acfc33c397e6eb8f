include = "signoff/parrotlet_hdr_140_grade.toml"
name = "parrotlet_hdr-140-paced"
design = "build/g140/design.json"

# Power on the paced run: 613 idle cycles in 1,000 pairs, with gaps between
# lines and frames. At 140 MHz that source sends 173.6 Mpixel/s, faster than
# the sensor. A configuration can include no other that sets a name, so the
# grade's files are named again here.
[files]
synth = "build/g140/flow/synth/synth.v"
def = "build/g140/flow/final/final.def"
gds = "build/g140/flow/gds/parrotlet_hdr.gds"

[power]
workload = "test=paced,period_ns=7.142"
