set clock_tree_built 1
set stage_input $::env(FLOW_DIR)/repair/repair.odb
source flow/open_backend.tcl
set out_dir $flow_dir/global_route
file mkdir $out_dir

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The command is built as a list, so that the report's path is substituted
# here: the router writes the report only where some layer overflows.
tee -variable route_log [list global_route -verbose \
  -congestion_report_file $out_dir/congestion.rpt]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> overflow_h overflow_v overflow]} {
  error "global route: the router printed no congestion table"
}
estimate_parasitics -global_routing
write_summary $out_dir/first_route.rpt global_route global_routing

# TIMING
# Routed wires move hold by tens of picoseconds, so both checks are repaired
# again and the touched nets are routed once more.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

# ANTENNAS
# Diodes go on the nets that global routing left over the kit's antenna
# ratios, with some margin below them, and the nets are routed again.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement -verbose -report_file_name $out_dir/check_placement.rpt
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
estimate_parasitics -global_routing

write_summary $out_dir/summary.rpt global_route global_routing
set report [open $out_dir/summary.rpt a]
puts $report [format "%-26s %9d (worst gcell %d horizontal, %d vertical)" "overflow" $overflow $overflow_h $overflow_v]
puts $report [format "%-26s %9d" "antenna nets left" $antenna_nets]
close $report
write_db $out_dir/global_route.odb
