set stage_input $::env(FLOW_DIR)/placed/placed.odb
source flow/open_stage.tcl
set out_dir $flow_dir/timing
file mkdir $out_dir

# Clocks stay ideal until the tree is built, so these figures hold the slow
# corner, the derates and the uncertainty, but no clock skew.
estimate_parasitics -placement

# SUMMARY
set summary [open $out_dir/summary.rpt w]
puts $summary "mode func, slow corner, ideal clocks, wires estimated from placement"
puts $summary [format "setup wns %.3f ns" [worst_slack -max]]
puts $summary [format "setup tns %.3f ns" [total_negative_slack -max]]
puts $summary "worst endpoints:"
set ends [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack]
foreach end [lrange $ends 0 19] {
  puts $summary [format "  %7.3f  %s" [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
}
close $summary

# PATHS
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew capacitance fanout input_pins} -digits 3 > $out_dir/placed_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $out_dir/placed_endpoints.rpt
