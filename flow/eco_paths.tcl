source flow/settings.tcl
set_thread_count $threads
set final_dir $flow_dir/final

# The worst setup and hold path through each spare that the ECO put to use,
# in one mode at one corner, as the final timing of the base is read.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

set suffixes [dict get $corner_suffixes $corner]
foreach lib $slow_liberty {
  set column [string match RM_* [file tail $lib]]
  read_liberty [string map [list $slow_suffix [lindex $suffixes $column]] $lib]
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $final_dir/final.def
read_spef $final_dir/final_$corner.spef
set clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

set spares {}
set eco_report [open $flow_dir/fill/eco.rpt]
foreach line [split [read $eco_report] \n] {
  if {[lindex $line 0] eq "spare"} {
    lappend spares [lindex $line 1] [lindex $line 2]
  }
}
close $eco_report
if {![llength $spares]} {
  error "eco paths: the ECO report names no spare"
}

# RESULTS
set report [open $final_dir/eco_paths_${mode}_$corner.rpt w]
puts $report [format "%-32s %-16s %-5s %-5s %9s %9s  %s" spare master mode corner setup_ns hold_ns "setup endpoint"]
foreach {name master} $spares {
  set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
  set slacks {}
  set endpoint ""
  foreach side {max min} {
    set ends [find_timing_paths -through $output -path_delay $side -group_path_count 1]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      lappend slacks [format %.3f [expr {[$end slack] * 1e9}]]
      if {$side eq "max"} {
        set endpoint [get_full_name [[$end vertex] pin]]
      }
    } else {
      lappend slacks "none"
    }
  }
  puts $report [format "%-32s %-16s %-5s %-5s %9s %9s  %s" $name $master $mode $corner {*}$slacks $endpoint]
}
close $report
