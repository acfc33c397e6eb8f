include = "signoff/parrotlet_hdr.toml"
name = "parrotlet_hdr-paced"

# Power on the sensor-rate run, with gaps between lines and frames
[power]
workload = "test=paced"
