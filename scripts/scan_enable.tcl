source flow/settings.tcl
set_thread_count $threads
set final_dir $flow_dir/final
set out_dir $::env(SCAN_ENABLE_DIR)
file mkdir $out_dir

# DESIGN AT ONE CORNER
# The open timer reads the final DEF with this corner's libraries and
# parasitics alone, as the final stage and sign-off do.
set corner $::env(SCAN_ENABLE_CORNER)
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
read_sdc $shift_sdc

# The sign-off's shift mode holds scan_en high, which leaves its tree untimed.
# Here it is freed, and keeps the tester's input budget from the same file.
unset_case_analysis [get_ports scan_en]

# A constraint file given for the check's own bad case is read last.
if {[info exists ::env(SCAN_ENABLE_EXTRA_SDC)] && $::env(SCAN_ENABLE_EXTRA_SDC) ne ""} {
  read_sdc $::env(SCAN_ENABLE_EXTRA_SDC)
}

# SCAN ENABLE PINS
# Scan flops and clock gates both take scan_en on SCE. A flop is told apart
# by its scan data input. The database escapes the brackets in instance
# names and the timer does not. Spare flops stay out of the chains with
# their scan enable tied low.
set block [ord::get_db_block]
set expected [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL"} continue
  if {[string match ${spare_prefix}_* [$inst getName]]} continue
  set kind [expr {[$master findMTerm SCD] ne "NULL" ? "flop" : "gate"}]
  dict set expected "[string map {\\ {}} [$inst getName]]/SCE" $kind
}
if {![dict size $expected]} {
  error "scan enable timing: the design has no scan enable pin"
}

# PATHS FROM THE PIN
# The tree gives each endpoint exactly one path, so one path an endpoint
# covers every pin of the tree. A new search frees the paths of the last, so
# each side is read out before the next.
proc paths_from_scan_en {side} {
  find_timing_paths -path_delay $side -from [get_ports scan_en] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack
}
proc worst_arrival {pin side} {
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  expr {$side eq "max" ? max($rise, $fall) : min($rise, $fall)}
}

# setup side
set setup_paths [paths_from_scan_en max]
if {![llength $setup_paths]} {
  error "scan enable timing: no timed path from scan_en at the $corner corner"
}
set setup_slack [sta::time_sta_ui [[lindex $setup_paths 0] slack]]
set setup_endpoint [get_full_name [[lindex $setup_paths 0] pin]]
set endpoints {}
set tree_pins [dict create]
foreach path_end $setup_paths {
  lappend endpoints [$path_end pin]
  foreach tree_pin [[$path_end path] pins] {
    dict set tree_pins [get_full_name $tree_pin] $tree_pin
  }
}
set port_pin [lindex [[[lindex $setup_paths 0] path] pins] end]

# Pin queries come after the paths are read, because they may start a search.
set port_late [worst_arrival $port_pin max]
set port_early [worst_arrival $port_pin min]
set reached [dict create]
set unexpected {}
set max_delay 0.0
set max_endpoint_slew 0.0
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {![dict exists $expected $name]} {
    lappend unexpected $name
    continue
  }
  dict set reached $name [dict get $expected $name]
  set max_delay [expr {max($max_delay, [worst_arrival $pin max] - $port_late)}]
  set max_endpoint_slew [expr {max($max_endpoint_slew, [get_property $pin slew_max])}]
}

# hold side
set hold_paths [paths_from_scan_en min]
if {![llength $hold_paths]} {
  error "scan enable timing: no timed hold path from scan_en at the $corner corner"
}
set hold_slack [sta::time_sta_ui [[lindex $hold_paths 0] slack]]
set hold_endpoint [get_full_name [[lindex $hold_paths 0] pin]]
set endpoints [lmap path_end $hold_paths {$path_end pin}]
set min_delay ""
foreach pin $endpoints {
  if {![dict exists $expected [get_full_name $pin]]} continue
  set delay [expr {[worst_arrival $pin min] - $port_early}]
  if {$min_delay eq "" || $delay < $min_delay} {
    set min_delay $delay
  }
}
if {$min_delay eq ""} {
  error "scan enable timing: no hold path from scan_en ends on a scan enable pin at the $corner corner"
}

set flops_reached [llength [lsearch -all [dict values $reached] flop]]
set gates_reached [llength [lsearch -all [dict values $reached] gate]]
set flops_expected [llength [lsearch -all [dict values $expected] flop]]
set gates_expected [llength [lsearch -all [dict values $expected] gate]]

# TREE TRANSITION
# Every driver of the tree is held to its own limit from the library, which
# the timer reports per net.
set worst_slew_slack ""
set worst_slew_line ""
set nets [dict create]
foreach name [dict keys $tree_pins] {
  if {[string first / $name] >= 0} {
    dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
  }
}
foreach net [dict keys $nets] {
  with_output_to_variable text [list report_check_types -max_slew -net [get_nets $net] -max_count 1 -digits 3]
  foreach line [split $text \n] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 1]] && [string is double -strict [lindex $line 3]]} {
      if {$worst_slew_slack eq "" || [lindex $line 3] < $worst_slew_slack} {
        set worst_slew_slack [lindex $line 3]
        set worst_slew_line $line
      }
    }
  }
}
if {$worst_slew_slack eq ""} {
  error "scan enable timing: no transition limit was reported on the scan_en tree at the $corner corner"
}
lassign $worst_slew_line slew_pin slew_limit tree_slew

# RESULTS
# Slacks, delays from the pin and transitions are in ns.
set report [open $out_dir/scan_enable_$corner.rpt w]
puts $report [format "%-6s %8s %8s %9s %9s %9s %9s %9s %9s %6s %6s" corner setup hold max_delay min_delay \
  end_slew tree_slew limit endpoints flops gates]
puts $report [format "%-6s %8.3f %8.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9d %6d %6d" $corner $setup_slack $hold_slack \
  $max_delay $min_delay $max_endpoint_slew $tree_slew $slew_limit [dict size $reached] $flops_reached $gates_reached]
close $report

set details [open $out_dir/scan_enable_${corner}_paths.rpt w]
puts $details "worst setup endpoint  $setup_endpoint"
puts $details "worst hold endpoint   $hold_endpoint"
puts $details "worst tree transition [format "%s %.3f ns against %.3f ns" $slew_pin $tree_slew $slew_limit]"
puts $details "tree pins             [dict size $tree_pins] on [dict size $nets] nets"
close $details
report_checks -path_delay max -from [get_ports scan_en] -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 >> $out_dir/scan_enable_${corner}_paths.rpt
report_checks -path_delay min -from [get_ports scan_en] -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 >> $out_dir/scan_enable_${corner}_paths.rpt

# JUDGEMENT
set faults {}
if {[llength $unexpected]} {
  lappend faults "scan_en reaches [llength $unexpected] pins that are no scan enable, such as [lindex $unexpected 0]"
}
if {$flops_reached != $flops_expected || $gates_reached != $gates_expected} {
  lappend faults "scan_en reaches $flops_reached of $flops_expected scan flops and $gates_reached of $gates_expected clock gates"
}
if {$setup_slack < 0.0} {
  lappend faults [format "setup slack %.3f ns at %s" $setup_slack $setup_endpoint]
}
if {$hold_slack < 0.0} {
  lappend faults [format "hold slack %.3f ns at %s" $hold_slack $hold_endpoint]
}
if {$worst_slew_slack < 0.0} {
  lappend faults [format "transition %.3f ns at %s above its limit of %.3f ns" $tree_slew $slew_pin $slew_limit]
}
if {[llength $faults]} {
  error "scan enable timing at the $corner corner: [join $faults {; }]"
}
