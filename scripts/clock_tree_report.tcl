set clock_tree_built 1
set stage_input $::env(CLOCK_TREE_DB)
if {![file isfile $stage_input]} {
  error "clock tree report: no database $stage_input"
}
source flow/open_backend.tcl
set out_dir $::env(CLOCK_TREE_DIR)
file mkdir $out_dir

# PARASITICS
# Either one SPEF for each corner, given as CORNER FILE pairs, or the
# placement estimate for a database that is not routed yet.
set parasitics $::env(CLOCK_TREE_PARASITICS)
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement
} else {
  if {[lsort [dict keys $parasitics]] ne [lsort [dict keys $wire_scales]]} {
    error "clock tree report: parasitics are given for [dict keys $parasitics], not for [dict keys $wire_scales]"
  }
  dict for {corner spef} $parasitics {
    if {![file isfile $spef]} {
      error "clock tree report: no parasitics $spef for the $corner corner"
    }
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $spef
    }
  }
}

# The tree's own delay, so the derates are taken off.
unset_timing_derate

# CELL KINDS
proc master_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$lib_cell eq ""} {
    return other
  }
  if {[get_property $lib_cell is_clock_gate]} {
    return gate
  }
  if {[get_property $lib_cell is_buffer]} {
    return buffer
  }
  if {[get_property $lib_cell is_inverter]} {
    return inverter
  }
  if {[get_property $lib_cell is_sequential]} {
    return register
  }
  return other
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists ::kinds($name)]} {
    set ::kinds($name) [master_kind $master]
  }
  return $::kinds($name)
}

# WIRE LENGTH
# A routed net is measured along its wire. An unrouted one is estimated as
# the rectilinear spanning tree of its pins, which a Steiner tree undercuts
# by a few percent.
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set inside [lrepeat $count 0]
  set distance [lrepeat $count inf]
  lset distance 0 0
  set total 0
  for {set round 0} {$round < $count} {incr round} {
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
        set best $i
      }
    }
    lset inside $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] bx by
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} continue
      lassign [lindex $points $i] x y
      set step [expr {abs($x - $bx) + abs($y - $by)}]
      if {$step < [lindex $distance $i]} {
        lset distance $i $step
      }
    }
  }
  return $total
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list [expr {[$wire getLength] / double($::dbu)}] routed]
  }
  return [list [expr {[spanning_length [pin_points $net]] / double($::dbu)}] estimated]
}

# NET CAPACITANCE
# Pin and wire parts at the typical corner, where power is judged.
proc net_capacitance {net} {
  with_output_to_variable text {report_net -scene typ -digits 6 [get_nets [$net getName]]}
  if {![regexp {Pin capacitance: ([0-9.]+(?:e[+-]?[0-9]+)?)(?:-([0-9.]+(?:e[+-]?[0-9]+)?))?} $text -> pin_low pin_high]
      || ![regexp {Wire capacitance: ([0-9.]+(?:e[+-]?[0-9]+)?)(?:-([0-9.]+(?:e[+-]?[0-9]+)?))?} $text -> wire_low wire_high]} {
    error "clock tree report: cannot read the capacitance of [$net getName]"
  }
  if {$pin_high eq ""} { set pin_high $pin_low }
  if {$wire_high eq ""} { set wire_high $wire_low }
  list $pin_high $wire_high
}

# TREE WALK
# From each clock port down to the registers and macros. Every buffer,
# inverter and clock gate on the way is one level.
set tree [open $out_dir/tree.tsv w]
puts $tree [join {clock level kind instance cell net gate x_um y_um fanout sinks wire_um wire_source pin_cap_pf wire_cap_pf} \t]
set sink_pins {}
set tree_cells {}
set wire_sources {}

proc walk {clock net level gate} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [kind_of $inst]
    switch $kind {
      buffer - inverter - gate {
        if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
          error "clock tree report: clock net [$net getName] reaches [$inst getName] on its enable"
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          error "clock tree report: tree cell [$inst getName] drives nothing"
        }
        set below_gate [expr {$kind eq "gate" ? [plain [$inst getName]] : $gate}]
        set below [walk $clock [$output getNet] [expr {$level + 1}] $below_gate]
        incr sinks $below
        record $clock [expr {$level + 1}] $kind $inst [$output getNet] $gate $below
      }
      register - macro {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_register_clock]} {
          error "clock tree report: clock net [$net getName] reaches [get_full_name $pin], which is no clock pin"
        }
        lappend ::sink_pins [list $clock $kind [$inst getName] [[$iterm getMTerm] getName] $level $gate [center $inst]]
        incr sinks
      }
      default {
        error "clock tree report: clock net [$net getName] reaches [$inst getName] ([[$inst getMaster] getName]), which is no tree cell, register or macro"
      }
    }
  }
  return $sinks
}

proc record {clock level kind inst net gate sinks} {
  lassign [wire_length $net] length source
  lassign [net_capacitance $net] pin_cap wire_cap
  set fanout 0
  foreach iterm [$net getITerms] {
    incr fanout [$iterm isInputSignal]
  }
  puts $::tree [join [list $clock $level $kind [plain [$inst getName]] [[$inst getMaster] getName] [plain [$net getName]] \
    $gate {*}[center $inst] $fanout $sinks [format %.2f $length] $source $pin_cap $wire_cap] \t]
  dict incr ::wire_sources $source
  lappend ::tree_cells [list $clock $level $kind [$inst getName] [[$inst getMaster] getName] $gate [center $inst]]
}

# Middle of a cell, in um
proc center {inst} {
  set box [$inst getBBox]
  list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Names as the timer and the power table print them.
proc plain {name} {
  string map {\\ {}} $name
}

foreach clock $clock_names {
  set port_net [$block findNet [get_full_name [get_nets -of_objects [get_ports $clock]]]]
  set sinks [walk $clock $port_net 0 -]
  if {$sinks == 0} {
    error "clock tree report: $clock reaches no register"
  }
  lassign [wire_length $port_net] length source
  lassign [net_capacitance $port_net] pin_cap wire_cap
  lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found x y
  set location [list [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]]
  puts $tree [join [list $clock 0 port $clock - [plain [$port_net getName]] - {*}$location \
    [llength [$port_net getITerms]] $sinks [format %.2f $length] $source $pin_cap $wire_cap] \t]
  dict incr wire_sources $source
}
close $tree

# ARRIVALS
# Late rising arrival at every sink's clock pin at each corner. Every
# register of the block, the negative-level lockup latches too, opens on a
# path that starts at the rising edge of its clock.
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {[regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return $late
  }
  error "clock tree report: no rising clock arrival at [get_full_name $pin] ($scene)"
}

set corners [dict keys $wire_scales]
set table [open $out_dir/sinks.tsv w]
puts $table [join [concat {clock kind instance pin level gate x_um y_um} $corners] \t]
foreach sink $sink_pins {
  lassign $sink clock kind inst_name pin_name level gate location
  set pin [get_pins $inst_name/$pin_name]
  set arrivals [lmap corner $corners {rise_arrival $pin $corner}]
  puts $table [join [concat [list $clock $kind [plain $inst_name] $pin_name $level $gate] $location $arrivals] \t]
}

# Clock gates are timed at their clock pins too, as sinks of the level above.
foreach cell $tree_cells {
  lassign $cell clock level kind inst_name master gate location
  if {$kind ne "gate"} continue
  set pin [get_pins $inst_name/CLK]
  set arrivals [lmap corner $corners {rise_arrival $pin $corner}]
  puts $table [join [concat [list $clock gate [plain $inst_name] CLK [expr {$level - 1}] $gate] $location $arrivals] \t]
}
close $table

# POWER ESTIMATE
# For a database that the sign-off has not seen, each tree cell and gate at
# the typical corner. Clock nets toggle with their clock, behind gates too.
if {[info exists ::env(CLOCK_TREE_POWER_ESTIMATE)] && $::env(CLOCK_TREE_POWER_ESTIMATE)} {
  set scene [sta::find_scene typ]
  set power [open $out_dir/power_estimate.tsv w]
  puts $power [join {instance cell internal_w switching_w leakage_w total_w} \t]
  foreach cell $tree_cells {
    lassign $cell clock level kind inst_name master
    set inst [get_cells $inst_name]
    puts $power [join [concat [list [plain $inst_name] $master] [sta::instance_power $inst $scene]] \t]
  }
  close $power
}

puts "clock tree report: wires [dict get $wire_sources], [llength $sink_pins] sinks"
