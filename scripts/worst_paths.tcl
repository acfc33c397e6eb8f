source flow/settings.tcl
set_thread_count $threads
set out_dir $::env(WORST_PATHS_DIR)
set path_count $::env(WORST_PATHS_COUNT)

# The slow corner in the functional mode, read as the final timing reads it
foreach lib $slow_liberty {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $flow_dir/final/final.def
read_spef $flow_dir/final/final_slow.spef
set clock_tree_built 1
read_sdc $func_sdc

# RESULTS
# The count applies to each path group, so the picture keeps the worst of
# the union. One path per endpoint, so that a wide bus does not fill it.
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -digits 3 > $out_dir/paths_func_slow_max.rpt
