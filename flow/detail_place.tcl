set stage_input $::env(FLOW_DIR)/spares/spares.odb
source flow/open_stage.tcl
set out_dir $flow_dir/placed
file mkdir $out_dir

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out_dir/check_placement.rpt

# CHECKS
check_power_grid -net VDD -error_file $out_dir/VDD.errors
check_power_grid -net VSS -error_file $out_dir/VSS.errors

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
