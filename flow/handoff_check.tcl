source flow/settings.tcl
set_thread_count $threads

set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)
set handoff_dir $flow_dir/handoff
set check_dir   $flow_dir/handoff_check
file mkdir $check_dir

# NETLIST
# The hand-off netlist is linked against the kit's views of this corner, as
# the SoC's own timing will read it.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set suffixes [dict get $corner_suffixes $corner]
foreach lib $slow_liberty {
  set column [string match RM_* [file tail $lib]]
  read_liberty [string map [list $slow_suffix [lindex $suffixes $column]] $lib]
}
read_verilog $handoff_dir/$design_top.v
link_design $design_top

# PARASITICS AND CONSTRAINTS
read_spef $handoff_dir/${design_top}_$corner.spef
read_sdc $handoff_dir/${design_top}_$mode.sdc

# TIMING
set reports $check_dir/${mode}_$corner
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $reports.annotation.rpt w]
puts -nonewline $file $annotation
close $file

# A driver without parasitics is allowed only on a net without loads, such as
# a clock leaf buffer that drives no register.
set unannotated_loads 0
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set driver [get_pins -quiet $pin]
  if {![llength $driver]} {
    set driver [get_ports $pin]
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  if {[llength $loads]} {
    puts "driver $pin has [llength $loads] loads and no parasitics"
    incr unannotated_loads
  }
}

check_setup -verbose > $reports.check_setup.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports.hold.rpt

set summary [open $reports.summary.rpt w]
puts $summary [format "%-8s %s" mode $mode]
puts $summary [format "%-8s %s" corner $corner]
puts $summary [format "%-8s %9.3f ns" setup [worst_slack -max]]
puts $summary [format "%-8s %9.3f ns" hold [worst_slack -min]]
close $summary

if {$unannotated_loads} {
  error "handoff check: $unannotated_loads loaded nets have no parasitics in ${design_top}_$corner.spef"
}
