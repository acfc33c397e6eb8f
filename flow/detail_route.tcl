set clock_tree_built 1
set stage_input $::env(FLOW_DIR)/global_route/global_route.odb
source flow/open_backend.tcl
set out_dir $flow_dir/detail_route
file mkdir $out_dir

# DETAILED ROUTE
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]

# The router's metal patches are lost in extraction, so the database is
# written first.
write_db $out_dir/detail_route.odb

# TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/detail_route.spef
read_spef $out_dir/detail_route.spef

write_summary $out_dir/summary.rpt detail_route extracted
set report [open $out_dir/summary.rpt a]
puts $report [format "%-26s %9d" "router violations" $violations]
puts $report [format "%-26s %9d" "antenna nets left" $antenna_nets]
close $report
