source flow/settings.tcl
source flow/handoff_ports.tcl
set_thread_count $threads

set corner      $::env(HANDOFF_CORNER)
set handoff_dir $flow_dir/handoff
set work_dir    $flow_dir/handoff_work
file mkdir $work_dir

read_db $flow_dir/final/final.odb

# LIBRARIES
# Only this corner is loaded, because a session with all three gave the fast
# model the slow corner's minimum period.
set suffixes [dict get $corner_suffixes $corner]
foreach lib $slow_liberty {
  set column [string match RM_* [file tail $lib]]
  read_liberty [string map [list $slow_suffix [lindex $suffixes $column]] $lib]
}

# CONSTRAINTS
# The input drivers are left out, so that no arc includes the driver of a
# clock port.
set file [open $handoff_dir/${design_top}_func.sdc r]
set text [string map [list "\\\n" " "] [read $file]]
close $file
regsub -all -line {^set_driving_cell .*\n} $text {} text

# The reset pins are bounded by a delay that ignores clock latency. An arc
# from the clock pin would add the tree's insertion to that bound, so the
# models have no arcs on the pins, and the read-back reports their delays for
# the SoC instead.
set reset_ports [latency_free_ports $text]
set text [drop_latency_free_bounds $text]
if {[llength $reset_ports]} {
  append text "\nset_false_path -from \[get_ports {$reset_ports}\]\n"
}
set views_sdc $work_dir/${design_top}_func_$corner.sdc
set file [open $views_sdc w]
puts -nonewline $file $text
close $file

read_sdc $views_sdc
read_spef $handoff_dir/${design_top}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design_top}_[lindex $suffixes 0] -cell_name $design_top \
  $handoff_dir/${design_top}_$corner.lib
