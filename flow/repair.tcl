set clock_tree_built 1
set stage_input $::env(FLOW_DIR)/cts/cts.odb
source flow/open_backend.tcl
set out_dir $flow_dir/repair
file mkdir $out_dir

estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a buffer of its own, so the SoC sees one known
# pin load and the logic behind it one known driver.
buffer_ports -inputs -outputs

# DESIGN RULES
# The tree and the port buffers moved cells, so slew, capacitance and fanout
# are mended first.
repair_design

# TIMING
# Setup binds at the slow corner and hold at the fast one, in both modes. The
# hold margin covers the SRAM inputs, whose hold times are the longest on the
# die.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
detailed_placement
global_connect
check_placement -verbose -report_file_name $out_dir/check_placement.rpt
estimate_parasitics -placement

write_summary $out_dir/summary.rpt repair placement
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format end > $out_dir/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format end > $out_dir/hold_fast.rpt
write_db $out_dir/repair.odb
