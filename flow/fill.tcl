set clock_tree_built 1
set stage_input $::env(FLOW_DIR)/detail_route/detail_route.odb
source flow/open_backend.tcl
set out_dir $flow_dir/fill
file mkdir $out_dir

# FILL
filler_placement $fill_cells
check_placement -verbose -report_file_name $out_dir/check_placement.rpt

write_summary $out_dir/summary.rpt fill none
write_db $out_dir/fill.odb
