set clock_tree_built 1
set stage_input $::env(FLOW_DIR)/global_route/global_route.odb
source flow/open_backend.tcl
set out_dir $flow_dir/recover_power
file mkdir $out_dir

# Cells above the smallest drive of their kind, by class. Clock cells are
# counted apart, since the tree is sized by its own stage.
proc write_sizes {path} {
  set counts {}
  foreach class {sequential buffer logic clock} {
    dict set counts $class {smallest 0 larger 0}
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || ![regexp {_(\d+)$} $name -> drive]} continue
    if {[regexp {decap|fill|tie} $name]} continue
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      set class clock
    } elseif {[regexp {dfrbp|dllrq|lgcp} $name]} {
      set class sequential
    } elseif {[regexp {_(buf|inv|dlygate)} $name]} {
      set class buffer
    } else {
      set class logic
    }
    dict with counts $class {
      if {$drive > 1} { incr larger } else { incr smallest }
    }
  }
  set report [open $path w]
  puts $report [format "%-12s %9s %9s" class "drive 1" larger]
  dict for {class count} $counts {
    puts $report [format "%-12s %9d %9d" $class [dict get $count smallest] [dict get $count larger]]
  }
  close $report
}

estimate_parasitics -global_routing
write_sizes $out_dir/sizes_before.rpt

# POWER RECOVERY
# Setup reads 0.6 to 0.8 ns worse on global routes than at sign-off, so the
# repair at global route leaves many cells larger than they need to be. They
# are sized down here. A recovery before global routing was undone by that
# repair.
# Drivers of SRAM inputs keep their size. Those pins have the tightest slew
# limit on the die, and a smaller driver of A_MEN missed it at sign-off.
set recover_margin $recover_setup_margin
set macro_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
        dict set macro_drivers [[$driver getInst] getName] 1
      }
    }
  }
}
foreach name [dict keys $macro_drivers] {
  set_dont_touch [get_cells $name]
}
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_margin
foreach name [dict keys $macro_drivers] {
  unset_dont_touch [get_cells $name]
}
puts "kept the size of [dict size $macro_drivers] drivers of SRAM inputs"

# DOWNSIZE BY SLACK
# Each larger cell that the recovery kept is tried at drive 1, and stays there
# if its output keeps the margin and no slew or capacitance limit is newly
# missed. The SRAM outputs miss their capacitance limit from the start, so
# misses are compared with the count before. Drivers of SRAM inputs are left
# alone, because those pins have the tightest slew limit on the die.
# The hold repair below sizes cells up again where setup falls under the
# timer's allowance for wires still to come, so this margin is 0.15 ns
# larger.
set downsize_margin [expr {$recover_margin + 0.15}]
set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_(\d+)$} $name -> kind drive] || $drive == 1} continue
  if {[regexp {decap|fill|tie} $name] || [$inst isDoNotTouch]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
  if {[$db findMaster ${kind}_1] eq "NULL"} continue
  set drives_macro 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set drives_macro 1 }
  }
  if {$drives_macro} continue
  set pin [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
  set slack [get_property $pin slack_max]
  if {$slack >= $downsize_margin} {
    lappend candidates [list $slack [$inst getName] $name ${kind}_1]
  }
}

set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set downsized 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst_name larger smallest
  set cell [get_cells $inst_name]
  replace_cell $cell $smallest
  set pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  if {[get_property $pin slack_max] < $downsize_margin
      || [sta::max_slew_violation_count] > $slew_misses
      || [sta::max_capacitance_violation_count] > $capacitance_misses} {
    replace_cell $cell $larger
  } else {
    incr downsized
  }
}
puts "downsized $downsized of [llength $candidates] cells"

repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

# ANTENNAS
# Smaller cells have smaller gates, so nets near the kit's ratios are checked
# and repaired again.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement -verbose -report_file_name $out_dir/check_placement.rpt
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
estimate_parasitics -global_routing

write_sizes $out_dir/sizes_after.rpt
write_summary $out_dir/summary.rpt recover_power global_routing
set report [open $out_dir/summary.rpt a]
puts $report [format "%-26s %9d of %d" "downsized by slack" $downsized [llength $candidates]]
puts $report [format "%-26s %9d" "antenna nets left" $antenna_nets]
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format end > $out_dir/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format end > $out_dir/hold_fast.rpt
write_db $out_dir/recover_power.odb
