set stage_input $::env(FLOW_DIR)/grid/grid.odb
source flow/open_stage.tcl
set out_dir $flow_dir/global_place
file mkdir $out_dir

# GLOBAL PLACEMENT
if {$timing_driven} {
  global_placement -density $place_density -timing_driven
} else {
  global_placement -density $place_density
}

# DESIGN RULES
# Fanout, slew and capacitance limits are mended here, so that the timing at
# placement reflects buffered nets. New buffers need their supply pins.
estimate_parasitics -placement
repair_design
global_connect

write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def
