set stage_input $::env(FLOW_DIR)/placed/placed.odb
source flow/open_stage.tcl
set out_dir $flow_dir/stitch
file mkdir $out_dir
set db [ord::get_db]

# HELPERS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [$box xCenter] [$box yCenter]
}

proc located {inst} {
  global dbu
  lassign [$inst getLocation] x y
  format "%s (%.0f, %.0f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Buffers and clock gates pass a clock on. Anything else on the way to a flop
# stops the stitching, because its domain would be a guess.
set clock_path_inputs {sg13g2_slgcp_* CLK sg13g2_buf_* A}

proc clock_root {net} {
  global clock_path_inputs
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input ""
    foreach {pattern pin} $clock_path_inputs {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set input $pin
      }
    }
    if {$input eq ""} {
      error "scan stitch: clock net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[$inst findITerm $input] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

# SCAN FLOPS
# Every cell with a scan data input is a scan flop. Its domain is the clock
# port at the root of its clock, through any clock gate. Spare flops stay out
# of the chains until a change puts them to use.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master isBlock]} continue
  if {[string match ${spare_prefix}_* [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  lappend flops [list $inst {*}[pin_location [$inst findITerm CLK]]]
  set domain($inst) [clock_root $clock_net]
}
set flop_count [llength $flops]

# RESET SYNCHRONIZER FIRST STAGES
# A first stage samples a reset pin, either on D or as a constant D behind
# the pin on RESET_B. Buffers between the pin and the stage are followed, and
# so are the buffers and inverters between a tie cell and a constant D.
set reset_ports {rst_core_n rst_axil_n}
set reset_nets {}
foreach port $reset_ports {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend reset_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
}

proc is_constant {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master_name]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set first_stages {}
foreach flop $flops {
  set inst [lindex $flop 0]
  set data_net [[$inst findITerm D] getNet]
  set reset_net [[$inst findITerm RESET_B] getNet]
  if {$data_net in $reset_nets || ($reset_net in $reset_nets && [is_constant $data_net])} {
    lappend first_stages $inst
  }
}

# ORDER BY LOCATION
# The flops are cut into horizontal lanes of equal count, south to north.
# Each chain takes neighbouring lanes and runs east along the first and west
# along the next, so it starts and ends beside the scan ports on the west
# edge. Inside a lane it snakes up and down narrow columns, which keeps the
# scan wires short in the dense channels between the line macros.
set chain_count     8
set lanes_per_chain 2
set column_width    20.0        ;# um
set lane_count [expr {$chain_count * $lanes_per_chain}]
set by_height [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set path {}
  set upward 0
  for {set lane 0} {$lane < $lanes_per_chain} {incr lane} {
    set index [expr {$chain * $lanes_per_chain + $lane}]
    set first [expr {$index * $flop_count / $lane_count}]
    set last [expr {($index + 1) * $flop_count / $lane_count - 1}]
    set columns [dict create]
    foreach flop [lrange $by_height $first $last] {
      dict lappend columns [expr {int([lindex $flop 1] / ($column_width * $dbu))}] $flop
    }
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    foreach column [lsort -integer $direction [dict keys $columns]] {
      set upward [expr {!$upward}]
      lappend path {*}[lsort -integer -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] [dict get $columns $column]]
    }
  }

  # A chain takes one clock domain after the other, each in path order, so
  # it changes domain as few times as it can.
  set domains {}
  foreach flop $path {
    set name $domain([lindex $flop 0])
    if {$name ni $domains} {
      lappend domains $name
    }
  }
  # The last flop of each domain drives scan_out or a lockup latch. A
  # synchronizer's first stage must feed its second stage alone, so the
  # nearest flop before it that is no first stage moves to the end instead.
  set order {}
  foreach name $domains {
    set segment {}
    foreach flop $path {
      if {$domain([lindex $flop 0]) eq $name} {
        lappend segment [lindex $flop 0]
      }
    }
    set last [expr {[llength $segment] - 1}]
    while {$last > 0 && [lindex $segment $last] in $first_stages} {
      incr last -1
    }
    lappend order {*}[lreplace $segment $last $last] [lindex $segment $last]
  }
  set chain_flops($chain) $order
}

# STITCHING
# Each flop's scan input moves from its own output to the previous element.
# A change of clock domain goes through a lockup latch that is open while the
# launching clock is low, so the capturing domain sees the bit half a cycle
# later and clock skew between the two trees cannot cause a hold race.
# RESET_B of the latch is tied high.
set lockup_master sg13g2_dllrq_1
set lockup [$db findMaster $lockup_master]
set tie_high [$db findMaster sg13g2_tiehi]
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_inst ""
  set chain_lockups 0
  foreach inst $chain_flops($chain) {
    if {$previous_inst ne "" && $domain($previous_inst) ne $domain($inst)} {
      lassign [$previous_inst getLocation] x y
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup $name]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED

      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      incr chain_lockups
      incr lockup_count
    }

    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set previous_inst $inst
  }

  # Synthesis left a buffer on each scan output, fed from a tie cell. The
  # buffer stays and takes the chain's last flop instead.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer [net_driver $port_net]
  if {$port_buffer eq "" || [[$port_buffer getInst] findITerm A] eq "NULL"} {
    error "scan stitch: scan_out\[$chain\] has no port buffer"
  }
  set buffer_input [[$port_buffer getInst] findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous_net
  set old_driver [net_driver $old_net]
  if {[llength [$old_net getITerms]] == 1 && $old_driver ne ""} {
    set old_tie [$old_driver getInst]
    odb::dbInst_destroy $old_tie
    odb::dbNet_destroy $old_net
  }
}

# SCAN ENABLE TREE
# Returns the buffers and inverters that scan_en passes, each with its depth,
# and the pins it reaches beyond them, each with its polarity.
proc scan_enable_network {net} {
  set cells {}
  set sinks {}
  set pending [list $net 0 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master_name]} {
        lappend cells $inst [expr {$depth + 1}]
        lappend pending [[$inst findITerm X] getNet] $inverted [expr {$depth + 1}]
      } elseif {[string match sg13g2_inv_* $master_name]} {
        lappend cells $inst [expr {$depth + 1}]
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]
      } else {
        lappend sinks $iterm $inverted
      }
    }
  }
  list $cells $sinks
}

# Timing-driven placement rebuffers scan_en with strings of inverter pairs
# many levels deep. That network is taken out, and a tree of plain buffers
# is grown from the sinks up, eight loads a driver as the library's fanout
# limit asks.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
lassign [scan_enable_network $scan_enable_net] placer_cells sinks
set loads {}
foreach {iterm inverted} $sinks {
  if {[[$iterm getMTerm] getName] ne "SCE" || $inverted} {
    error "scan stitch: scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is no scan enable"
  }
  lappend loads [list $iterm {*}[pin_location $iterm]]
}
set placer_depth 0
foreach {inst depth} $placer_cells {
  set placer_depth [expr {max($placer_depth, $depth)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc split_by_location {loads size} {
  set count [llength $loads]
  if {$count <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {($count + $size - 1) / $size}]
  set split [expr {$count * ($groups / 2) / $groups}]
  concat [split_by_location [lrange $sorted 0 $split-1] $size] \
         [split_by_location [lrange $sorted $split end] $size]
}

# Leaves drive eight nearby pins; upper levels span the core and get larger
# buffers. Each buffer sits on the load nearest its group's centre.
set tree_fanout  8
set tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set level 0
while {[llength $loads] > $tree_fanout} {
  set master [$db findMaster [lindex $tree_masters [expr {min($level, [llength $tree_masters] - 1)}]]]
  set parents {}
  set index 0
  foreach group [split_by_location $loads $tree_fanout] {
    set x_centre [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y_centre [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set nearest [lindex [lsort -integer -index end [lmap load $group {
      list {*}$load [expr {abs([lindex $load 1] - $x_centre) + abs([lindex $load 2] - $y_centre)}]
    }]] 0]

    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    $buffer setLocation {*}[[[lindex $nearest 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    lappend parents [list [$buffer findITerm A] [lindex $nearest 1] [lindex $nearest 2]]
    incr index
  }
  set loads $parents
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $scan_enable_net
}

# REPAIR AND LEGALIZATION
# Stitching adds long scan wires between lanes and at the chain ends, so the
# design rules are mended again before the new cells are legalized.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $out_dir/check_placement.rpt
global_connect

# CHAIN TRACE
# Each chain is read back from its scan output to its scan input as the
# netlist now stands, repair buffers included, and judged on that alone.
set traced_flops 0
set lengths {}
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set elements {}
  set inversions 0
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength $elements] > $flop_count} {
      error "scan stitch: chain $chain is broken at net [$net getName]"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend elements $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {$master_name eq $lockup_master} {
      lappend elements $inst
      set net [[$inst findITerm D] getNet]
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master_name]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan stitch: chain $chain passes [$inst getName] ($master_name)"
    }
  }
  set input_port [[lindex [$net getBTerms] 0] getName]
  if {$input_port ne "scan_in\[$chain\]"} {
    error "scan stitch: scan_out\[$chain\] is reached from $input_port"
  }
  if {$inversions % 2} {
    error "scan stitch: chain $chain inverts its data"
  }
  set elements [lreverse $elements]

  set chain_length 0
  set latches 0
  set changes {}
  set previous ""
  set previous_element ""
  set port_box [[lindex [$net getBTerms] 0] getBBox]
  lassign [list [$port_box xMin] [$port_box yMin]] x y
  set wire 0
  foreach inst $elements {
    lassign [$inst getLocation] next_x next_y
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    lassign [list $next_x $next_y] x y
    set is_latch [expr {[[$inst getMaster] getName] eq $lockup_master}]
    if {!$is_latch} {
      if {[info exists visited($inst)]} {
        error "scan stitch: [$inst getName] sits in two chains"
      }
      set visited($inst) $chain
      if {$previous ne "" && $domain($previous) ne $domain($inst)} {
        if {[[$previous_element getMaster] getName] ne $lockup_master} {
          error "scan stitch: chain $chain goes from $domain($previous) to $domain($inst) without a lockup latch"
        }
        lappend changes "$domain($previous)>$domain($inst)"
      }
      set previous $inst
      incr chain_length
    } else {
      if {$previous in $first_stages} {
        error "scan stitch: chain $chain passes from the synchronizer stage [$previous getName] to a lockup latch"
      }
      incr latches
    }
    set previous_element $inst
  }
  set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set wire [expr {$wire + abs([$port_box xMin] - $x) + abs([$port_box yMin] - $y)}]
  if {$previous in $first_stages} {
    error "scan stitch: chain $chain ends on the synchronizer stage [$previous getName]"
  }

  incr traced_flops $chain_length
  lappend lengths $chain_length
  lappend rows [list $chain $chain_length $latches [llength $changes] [expr {[llength $changes] ? [join $changes ,] : "-"}] \
    [expr {$wire / double($dbu) / 1000.0}] [located [lindex $elements 0]] [located $previous]]
}

if {$traced_flops != $flop_count} {
  error "scan stitch: the chains hold $traced_flops of $flop_count scan flops"
}
set mean [expr {double($flop_count) / $chain_count}]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $mean} {
  error "scan stitch: the longest chain has $longest flops, more than 10% above the mean of $mean"
}

# SCAN ENABLE CHECK
lassign [scan_enable_network $scan_enable_net] tree_cells sinks
set tree_depth 0
set tree_masters_used [dict create]
foreach {inst depth} $tree_cells {
  set tree_depth [expr {max($tree_depth, $depth)}]
  dict incr tree_masters_used [[$inst getMaster] getName]
}
set flop_enables 0
set gate_enables 0
foreach {iterm inverted} $sinks {
  set inst [$iterm getInst]
  if {$inverted || [[$iterm getMTerm] getName] ne "SCE"} {
    error "scan stitch: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] ([expr {$inverted ? "inverted" : "true"}])"
  }
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr flop_enables
  } else {
    incr gate_enables
  }
}
set scan_enable_pins 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm SCE] ne "NULL"} {
    incr scan_enable_pins
  }
}
if {$flop_enables + $gate_enables != $scan_enable_pins} {
  error "scan stitch: scan_en reaches [expr {$flop_enables + $gate_enables}] of $scan_enable_pins scan enable pins"
}

# RESULTS
set report [open $out_dir/chains.rpt w]
puts $report [format "%-5s %6s %7s %7s %-18s %8s  %s" chain flops latches changes domains wire_mm "first flop / last flop"]
foreach row $rows {
  lassign $row chain chain_length latches change_count domain_changes wire first last
  puts $report [format "%-5d %6d %7d %7d %-18s %8.2f  %s" $chain $chain_length $latches $change_count $domain_changes $wire $first]
  puts $report [format "%-5s %6s %7s %7s %-18s %8s  %s" "" "" "" "" "" "" $last]
}
puts $report ""
puts $report [format "scan flops          %6d" $flop_count]
puts $report [format "mean chain          %8.1f" $mean]
puts $report [format "longest chain       %6d   (%+.1f%% of the mean)" $longest [expr {100.0 * ($longest / $mean - 1.0)}]]
puts $report [format "lockup latches      %6d" $lockup_count]
puts $report [format "first stages        %6d   (reset synchronizers, never at a chain end)" [llength $first_stages]]
puts $report ""
puts $report [format "scan_en sinks       %6d   (%d scan flops, %d clock gates)" [expr {$flop_enables + $gate_enables}] $flop_enables $gate_enables]
puts $report [format "scan_en tree        %6d   buffers, %d levels, replacing %d placer cells %d levels deep" \
  [expr {[llength $tree_cells] / 2}] $tree_depth [expr {[llength $placer_cells] / 2}] $placer_depth]
dict for {master_name count} $tree_masters_used {
  puts $report [format "  %-18s%6d" $master_name $count]
}
close $report

write_db $out_dir/stitched.odb
write_def $out_dir/stitched.def
