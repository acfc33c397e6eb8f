set clock_tree_built 0
set stage_input $::env(BACKEND_START)
source flow/open_backend.tcl
set out_dir [expr {[info exists ::env(CTS_OUT_DIR)] ? $::env(CTS_OUT_DIR) : "$flow_dir/cts"}]
file mkdir $out_dir

estimate_parasitics -placement

# CLOCK TREES
# The tool layer passes the options that bound skew in its own tree builder.
set tool_options [expr {[info exists ::env(CTS_TOOL_OPTIONS)] ? $::env(CTS_TOOL_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$tool_options
report_cts -out_file $out_dir/cts.rpt

# Port budgets count from the mean register arrival, which exists only now.
set clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
set_mode func
estimate_parasitics -placement

# ARRIVALS
# Rising arrival of a clock pin at one corner, the mean of early and late, so
# that derates and the source latency window cancel. Empty where the clock
# arrives inverted.
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Macro clock pins are left out of the register arrivals.
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [get_full_name [get_cells [$inst getName]]]
  }
}

proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $::macro_names} continue
    set arrival [rise_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# MACRO CLOCKS
# Each SRAM takes its clock from the tree net that rises at least the lead
# before its own leaf, through a buffer beside its clock pin. The read path
# into the DOUT capture flops and the hold time into the macro both gain.
# A net that already drives the fanout limit is passed over for the one
# above it, because the SRAM buffers tend to gather on one trunk net.
proc load_count {net} {
  llength [get_pins -of_objects $net -filter "direction == input"]
}

set macro_moves {}
foreach name $macro_names {
  set clock_pin [get_pins $name/$macro_clock_pin]
  set leaf_net [get_nets -of_objects $clock_pin]
  set before [rise_arrival $clock_pin slow]
  set target [expr {$before - $macro_clock_lead}]

  # Walk up the tree
  set net $leaf_net
  while {![llength [get_ports -quiet -of_objects $net]]} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_cell [get_cells -of_objects $driver]
    if {![get_property $driver_cell is_buffer] && ![get_property $driver_cell is_inverter]} {
      error "cts: the clock of $name comes through [get_full_name $driver_cell], which is no tree cell"
    }
    set arrival [rise_arrival $driver slow]
    if {$arrival ne "" && $arrival <= $target && [load_count $net] < $clock_fanout_limit} break
    set net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
  }
  if {[load_count $net] >= $clock_fanout_limit} {
    error "cts: no tree net above the clock of $name can take another load"
  }

  set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $clock_pin \
    -buffer_name macro_clock -net_name macro_clock]
  set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
  disconnect_pin [get_full_name $leaf_net] $buffer_input
  connect_pin [get_full_name $net] $buffer_input
  lappend macro_moves $name $before [get_full_name $net]
}

# An SRAM that had a leaf of its own leaves that leaf cell with no load, and
# a cell so emptied can empty the one above it. Such buffers and inverters go.
set removed_buffers 0
set emptied 1
while {$emptied} {
  set emptied 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set lib_cell [lindex [get_lib_cells [$master getName]] 0]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
    set emptied 1
  }
}
puts "cts: removed $removed_buffers clock buffers and inverters without load"
estimate_parasitics -placement

# ROOT FANOUT
# The tree builder can leave clock gates on a clock's port net. Beyond the
# fanout limit, the loads that are no tree cells go under buffers of their
# own, a limit's worth each in order along x.
set root_buffers 0
foreach clock $clock_names {
  set root_net [get_nets -of_objects [get_ports $clock]]
  if {[load_count $root_net] <= $clock_fanout_limit} continue
  set sinks {}
  foreach iterm [[$block findNet [get_full_name $root_net]] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set lib_cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} continue
    lappend sinks [list [[$inst getBBox] xMin] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
  }
  set sinks [lsort -integer -index 0 $sinks]
  for {set first 0} {$first < [llength $sinks]} {incr first $clock_fanout_limit} {
    set group [lmap sink [lrange $sinks $first [expr {$first + $clock_fanout_limit - 1}]] {lindex $sink 1}]
    insert_buffer -buffer_cell $clock_buffer -load_pins $group -buffer_name root_split -net_name root_split
    incr root_buffers
  }
  puts "cts: $clock root net split, [llength $sinks] loads under $root_buffers buffers"
}
estimate_parasitics -placement

# CLOCK PINS
# Where an SRAM clock climbed to the clock pin's own net, the pin drives that
# SRAM's buffer across the die. One buffer beside the pin then takes every
# load of the pin, so that the SoC's clock driver sees a single input and the
# timing models hold to flat timing.
foreach clock $clock_names {
  set port [get_ports $clock]
  set root_net [get_nets -of_objects $port]
  if {[llength [get_pins -of_objects $root_net -filter "direction == input"]] < 2} continue
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set x [expr {max([$box xMin], [$core xMin]) / $dbu + 5.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $clock_pin_buffer -net $root_net -location [list $x $y] \
    -buffer_name clock_pin -net_name clock_pin
  puts "cts: $clock drives one buffer at the pin"
}
estimate_parasitics -placement

# TREE BALANCE
# Paths between clk_axil and clk_core are timed as synchronous, so the mean
# register arrivals of the two trees must meet. The earlier tree gets buffers
# at its root, one at a time.
set balance_buffers 0
while 1 {
  set means {}
  foreach clock $clock_names {
    dict set means $clock [mean [register_arrivals $clock slow]]
  }
  lassign [lsort -real -stride 2 -index 1 $means] early_clock early_mean late_clock late_mean
  if {$late_mean - $early_mean <= $tree_balance_limit} break
  if {$balance_buffers >= 40} {
    error "cts: $early_clock is still [format %.3f [expr {$late_mean - $early_mean}]] ns ahead of $late_clock after $balance_buffers buffers"
  }
  set root_net [get_nets -of_objects [get_ports $early_clock]]
  insert_buffer -buffer_cell $clock_buffer -net $root_net -buffer_name tree_balance -net_name tree_balance
  incr balance_buffers
  estimate_parasitics -placement
}

# A clock whose port still drives a register directly got no tree.
foreach clock $clock_names {
  set root_net [get_nets -of_objects [get_ports $clock]]
  foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      insert_buffer -buffer_cell $clock_buffer -net $root_net -buffer_name clock_root -net_name clock_root
      break
    }
  }
}

# LEGALIZE
detailed_placement
global_connect
check_placement -verbose -report_file_name $out_dir/check_placement.rpt
estimate_parasitics -placement

# A test case may break the tree here to show that the checks below fail.
if {[info exists ::env(CTS_EDIT)] && $::env(CTS_EDIT) ne ""} {
  source $::env(CTS_EDIT)
}

# CHECKS
set report [open $out_dir/clocks.rpt w]
puts $report "arrivals in ns, mean of early and late, rising edge"
set failures {}
foreach corner {slow fast} {
  foreach clock $clock_names {
    set arrivals [register_arrivals $clock $corner]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-5s %-9s registers %5d  min %6.3f  mean %6.3f  max %6.3f  skew %6.3f" \
      $corner $clock [llength $arrivals] $low [mean $arrivals] $high [expr {$high - $low}]]
    if {$high - $low > $clock_skew_limit} {
      lappend failures "$clock spreads over [format %.3f [expr {$high - $low}]] ns at the $corner corner"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads > $clock_fanout_limit} {
    lappend failures "[$net getName] drives $loads pins"
  }
}
foreach {name before source} $macro_moves {
  set after [rise_arrival [get_pins "$name/$macro_clock_pin"] slow]
  puts $report [format "macro %-45s slow %6.3f -> %6.3f  from %s" $name $before $after $source]
}
puts $report "buffers added at the root of the earlier tree: $balance_buffers"
close $report

write_summary $out_dir/summary.rpt cts placement
write_db $out_dir/cts.odb

if {[llength $failures]} {
  error "cts: [join $failures {, }]"
}
