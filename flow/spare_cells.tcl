set stage_input $::env(FLOW_DIR)/global_place/global_place.odb
source flow/open_stage.tcl
set out_dir $flow_dir/spares
file mkdir $out_dir

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

set db [ord::get_db]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# KEEP-OUTS
# Every macro with its halo, the channels between the pin edges of each line
# pair down to the foot of the mouth blockage, and a band of the same depth
# along the level memory's pin edge.
proc macro_of {wrapper} {
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string first "$wrapper." $name] == 0} {
      return $inst
    }
  }
  error "spare cells: no macro under $wrapper"
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                          [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
set macro_boxes $keep_outs
set channels {}
foreach {part wrappers} $line_pairs {
  lassign [box_of [macro_of [lindex $wrappers 0]]] west_x0 west_y0 west_x1 west_y1
  lassign [box_of [macro_of [lindex $wrappers 1]]] east_x0 east_y0 east_x1 east_y1
  lappend channels [list $west_x1 [expr {$west_y0 - $mouth_depth}] $east_x0 $core_top]
}
set line_channels $channels
set level [macro_of $level_wrapper]
lassign [box_of $level] level_x0 level_y0 level_x1 level_y1
if {[$level getOrient] in {R90 R270 MXR90 MYR90}} {
  lappend channels [list [expr {$level_x0 - $macro_halo - $mouth_depth}] [expr {$level_y0 - $macro_halo}] \
                         $level_x0 [expr {$level_y1 + $macro_halo}]]
} else {
  lappend channels [list [expr {$level_x0 - $macro_halo}] [expr {$level_y0 - $macro_halo - $mouth_depth}] \
                         [expr {$level_x1 + $macro_halo}] $core_top]
}
set keep_outs [concat $keep_outs $channels]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc kept_out {x y} {
  foreach box $::keep_outs {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  return 0
}

# LOGIC BY BIN
# Every standard cell but the tie cells counts as logic. A cell in a channel
# is reached through the channel's mouth, so it counts at the mouth and in no
# bin, since no spare may stand in a channel.
set bins [dict create]
set points {}
set channel_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]

  # Global placement lets a cell overlap a macro. It counts beside the
  # macro's nearer side, where legalization will put it, or below the macro
  # where two halos meet.
  foreach box $macro_boxes {
    if {[inside $x $y $box]} {
      lassign $box box_x0 box_y0 box_x1 box_y1
      set x [expr {$x - $box_x0 < $box_x1 - $x ? $box_x0 - 0.01 : $box_x1 + 0.01}]
    }
  }
  foreach box $macro_boxes {
    if {[inside $x $y $box]} {
      set y [expr {[lindex $box 1] - 0.01}]
    }
  }
  set in_channel 0
  foreach channel $channels {
    if {[inside $x $y $channel]} {
      set in_channel 1
      set y [lindex $channel 1]
      break
    }
  }
  lappend points [list $x $y]
  if {$in_channel} {
    incr channel_count
    continue
  }
  set column [expr {int(($x - $core_left) / $spare_pitch)}]
  set row [expr {int(($y - $core_bottom) / $spare_pitch)}]
  dict lappend bins [list $column $row] [list $x $y]
}
set logic_count [llength $points]

# The port buffers come later, one beside each signal pin, so each pin
# counts as a logic cell for the reach but not for the bins.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {min(max([microns [expr {([$box xMin] + [$box xMax]) / 2}]], $core_left), $core_right)}]
    set y [expr {min(max([microns [expr {([$box yMin] + [$box yMax]) / 2}]], $core_bottom), $core_top)}]
    lappend points [list $x $y]
  }
}

# CLUSTER PLACES
# A bin gets one cluster for each share of logic, at least one if it holds
# enough logic to matter. Its cells are cut into groups from west to east,
# and each group's cluster goes to the group's centroid. A place in a
# keep-out moves south to the first row below it.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set cluster_height [expr {$spare_cluster_rows * $row_height}]

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

set moved 0
proc legal_place {x y} {
  set start_y $y
  while {$y > $::core_bottom && ([kept_out $x $y] || [kept_out $x [expr {$y + $::cluster_height}]])} {
    set y [expr {$y - $::row_height}]
  }
  if {$y != $start_y} {
    incr ::moved
  }
  set y [expr {max($y, $::core_bottom)}]
  if {$::spare_clear_paths} {
    return [clear_place $x $y]
  }
  list $x $y
}

# TIGHT PATHS
# A cluster dropped among the cells of a tight path pushes them apart in
# legalization and takes the room that timing repair later needs beside
# them. With the setting on, every cell of a path below the slack bound at
# global placement is marked, and a cluster whose rows would cover one moves
# to the nearest clear place within the shift limit. The coverage below
# works from the moved places, so the reach still holds.
set cleared 0
if {$spare_clear_paths} {
  estimate_parasitics -placement
  set tight [dict create]
  set tight_count 0
  set tight_ends 0
  foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                 -slack_max $spare_path_slack] {
    incr tight_ends
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
      lassign [box_of $db_inst] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      dict lappend tight [list [expr {int($x / 10.0)}] [expr {int($y / 10.0)}]] [list $x $y]
      incr tight_count
    }
  }
  puts "spare cells: $tight_ends endpoints below $spare_path_slack ns, $tight_count cells on their paths"
}

proc covers_tight {x y} {
  set x0 [expr {$x - $::spare_cluster_width / 2.0 - $::spare_path_clearance}]
  set x1 [expr {$x + $::spare_cluster_width / 2.0 + $::spare_path_clearance}]
  set y0 [expr {$y - $::spare_path_clearance}]
  set y1 [expr {$y + $::cluster_height + $::spare_path_clearance}]
  for {set column [expr {int($x0 / 10.0)}]} {$column <= int($x1 / 10.0)} {incr column} {
    for {set row [expr {int($y0 / 10.0)}]} {$row <= int($y1 / 10.0)} {incr row} {
      if {![dict exists $::tight [list $column $row]]} continue
      foreach point [dict get $::tight [list $column $row]] {
        if {[inside {*}$point [list $x0 $y0 $x1 $y1]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc clear_place {x y} {
  if {![covers_tight $x $y]} {
    return [list $x $y]
  }
  set step_x [expr {$::spare_cluster_width / 4.0}]
  set candidates {}
  for {set i -8} {$i <= 8} {incr i} {
    for {set j -8} {$j <= 8} {incr j} {
      set dx [expr {$i * $step_x}]
      set dy [expr {$j * $::row_height}]
      set shift [expr {abs($dx) + abs($dy)}]
      if {$shift > $::spare_shift_limit} continue
      lappend candidates [list $shift [expr {$x + $dx}] [expr {$y + $dy}]]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate shift new_x new_y
    if {$new_x - $::spare_cluster_width / 2.0 < $::core_left || $new_x + $::spare_cluster_width / 2.0 > $::core_right} continue
    if {$new_y < $::core_bottom || $new_y + $::cluster_height > $::core_top} continue
    if {[kept_out $new_x $new_y] || [kept_out $new_x [expr {$new_y + $::cluster_height}]]} continue
    if {[covers_tight $new_x $new_y]} continue
    incr ::cleared
    return [list $new_x $new_y]
  }
  return [list $x $y]
}

set places {}
foreach key [lsort -dictionary [dict keys $bins]] {
  set bin_points [lsort -real -index 0 [dict get $bins $key]]
  set count [llength $bin_points]
  if {$count < $spare_min_logic} continue
  set clusters [expr {max(1, round(double($count) / $spare_logic_per_cluster))}]
  for {set group 0} {$group < $clusters} {incr group} {
    set first [expr {$group * $count / $clusters}]
    set last [expr {($group + 1) * $count / $clusters - 1}]
    lappend places [list {*}[legal_place {*}[centroid [lrange $bin_points $first $last]]] \
                      [expr {$last - $first + 1}] "bin $key"]
  }
}

# COVERAGE
# Logic that no cluster reaches within the bound, less the spread of a
# legalized cluster, gets a cluster of its own at its centroid, the most
# crowded bin first, until every cell is reached.
proc distance_to {point place} {
  expr {abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1])}
}

set reach [expr {$spare_bound - $spare_spread}]
set uncovered {}
foreach point $points {
  set covered 0
  foreach place $places {
    if {[distance_to $point $place] <= $reach} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend uncovered $point
  }
}
set added 0
while {[llength $uncovered]} {
  set groups [dict create]
  foreach point $uncovered {
    set column [expr {int(([lindex $point 0] - $core_left) / $spare_pitch)}]
    set row [expr {int(([lindex $point 1] - $core_bottom) / $spare_pitch)}]
    dict lappend groups [list $column $row] $point
  }
  set best_key ""
  set best_count 0
  foreach key [lsort -dictionary [dict keys $groups]] {
    set count [llength [dict get $groups $key]]
    if {$count > $best_count} {
      set best_key $key
      set best_count $count
    }
  }
  set place [legal_place {*}[centroid [dict get $groups $best_key]]]
  lappend places [list {*}$place $best_count "cover $best_key"]
  incr added
  set left {}
  foreach point $uncovered {
    if {[distance_to $point $place] > $reach} {
      lappend left $point
    }
  }
  if {[llength $left] == [llength $uncovered]} {
    error "spare cells: no cluster can reach [llength $left] logic cells, such as [lindex $left 0]"
  }
  set uncovered $left
}

# ROWS
# Timing repair and the tree put cells where the logic of global placement
# left gaps, so every place in the rows counts as well. The samples take in
# the edges of every macro halo and channel. A sample in a line channel
# counts at the mouth like the logic there, and one in the band under the
# level memory counts where it is, although no cluster may stand there.
proc fits {x y} {
  expr {$x - $::spare_cluster_width / 2.0 >= $::core_left && $x + $::spare_cluster_width / 2.0 <= $::core_right
        && $y >= $::core_bottom && $y + $::cluster_height <= $::core_top
        && ![kept_out $x $y] && ![kept_out $x [expr {$y + $::cluster_height}]]}
}

proc bin_of {x y} {
  list [expr {int(($x - $::core_left) / $::spare_pitch)}] [expr {int(($y - $::core_bottom) / $::spare_pitch)}]
}

set row_added 0
if {$spare_cover_rows} {
  set edges_x [list $core_left $core_right]
  set edges_y [list $core_bottom $core_top]
  foreach box [concat $macro_boxes $line_channels] {
    lassign $box x0 y0 x1 y1
    lappend edges_x $x0 $x1
    lappend edges_y $y0 $y1
  }
  set samples_x {}
  for {set x $core_left} {$x < $core_right} {set x [expr {$x + $spare_sample_pitch}]} {
    lappend samples_x $x
  }
  set samples_y {}
  for {set y $core_bottom} {$y < $core_top} {set y [expr {$y + $spare_sample_pitch}]} {
    lappend samples_y $y
  }
  foreach x $edges_x {
    if {$x >= $core_left && $x <= $core_right} {
      lappend samples_x $x
    }
  }
  foreach y $edges_y {
    if {$y >= $core_bottom && $y <= $core_top} {
      lappend samples_y $y
    }
  }
  set samples_x [lsort -real -unique $samples_x]
  set samples_y [lsort -real -unique $samples_y]

  set samples [dict create]
  foreach x $samples_x {
    foreach y $samples_y {
      set in_macro 0
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set in_macro 1
          break
        }
      }
      if {$in_macro} continue
      foreach channel $line_channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0} {
          set y $y0
          break
        }
      }
      dict set samples [list $x $y] 1
    }
  }

  # Samples that no cluster reaches yet, by bin, and every second sample
  # where a cluster fits as a place to try.
  set open [dict create]
  set tries [dict create]
  foreach point [dict keys $samples] {
    lassign $point x y
    set key [bin_of $x $y]
    set covered 0
    foreach place $places {
      if {[distance_to $point $place] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      dict lappend open $key $point
    }
    if {round(($x - $core_left) / $spare_sample_pitch) % 2 == 0
        && round(($y - $core_bottom) / $spare_sample_pitch) % 2 == 0 && [fits $x $y]} {
      dict lappend tries $key $point
    }
  }

  # A gap holds no logic to take the centroid of, so each cluster goes to
  # the place in the most crowded bin that reaches the most open samples.
  while {[dict size $open]} {
    set best_key ""
    set best_count 0
    foreach key [lsort -dictionary [dict keys $open]] {
      set count [llength [dict get $open $key]]
      if {$count > $best_count} {
        set best_key $key
        set best_count $count
      }
    }
    set best_place [centroid [dict get $open $best_key]]
    set best_reached 0
    lassign $best_key column row
    # Each try is judged where legalization puts it, since a shift of a few
    # rows can take the last open sample of a bin out of reach. The
    # legalization counters count only the cluster that is placed.
    if {[dict exists $tries $best_key]} {
      foreach try [dict get $tries $best_key] {
        set counters [list $moved $cleared]
        set legal_try [legal_place {*}$try]
        lassign $counters moved cleared
        set reached 0
        foreach near_column [list [expr {$column - 1}] $column [expr {$column + 1}]] {
          foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            if {![dict exists $open [list $near_column $near_row]]} continue
            foreach point [dict get $open [list $near_column $near_row]] {
              if {[distance_to $point $legal_try] <= $reach} {
                incr reached
              }
            }
          }
        }
        if {$reached > $best_reached} {
          set best_place $try
          set best_reached $reached
        }
      }
    }
    set place [legal_place {*}$best_place]
    lappend places [list {*}$place $best_count "rows $best_key"]
    incr row_added
    set reached 0
    foreach key [dict keys $open] {
      set left {}
      foreach point [dict get $open $key] {
        if {[distance_to $point $place] > $reach} {
          lappend left $point
        } else {
          incr reached
        }
      }
      if {[llength $left]} {
        dict set open $key $left
      } else {
        dict unset open $key
      }
    }
    if {!$reached} {
      error "spare cells: no cluster can reach the samples of bin $best_key"
    }
  }
  puts "spare cells: [dict size $samples] samples over the rows, $row_added clusters added for them"
}
set legal_places $places

# ECO RESERVE
# Each gate of ECO 1 takes the nearest free spare of its type to the centre
# of its registers. Every cluster within the margin of the nearest one to
# that centre holds one more of the type. A gate can then only take from a
# cluster that holds one for it, and every cluster keeps its own mix.
set reserve [dict create]
if {$spare_reserve_eco} {
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
    dict set registers [lindex [split [string map {\\ ""} [$inst getName]] $] 0] $inst
  }
  foreach {masters names} $spare_eco_gates {
    set register_points {}
    foreach name $names {
      if {![dict exists $registers $name]} {
        error "spare cells: no register $name"
      }
      lassign [box_of [dict get $registers $name]] x0 y0 x1 y1
      lappend register_points [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    set centre [centroid $register_points]
    set distances {}
    foreach place $legal_places {
      lassign $place x y
      lappend distances [distance_to $centre [list $x [expr {$y + $cluster_height / 2.0}]]]
    }
    set nearest [tcl::mathfunc::min {*}$distances]
    set index 0
    foreach distance $distances {
      if {$distance <= $nearest + $spare_reserve_margin} {
        foreach master_name $masters {
          dict update reserve $index held {
            dict incr held $master_name
          }
        }
      }
      incr index
    }
  }
  puts "spare cells: ECO 1's gates held in [dict size $reserve] clusters"
}

# CLUSTERS
# Each cluster is laid out in a few rows at its place, and detailed
# placement legalizes it. Every input is tied low, outputs stay open, and the
# flop is held in reset with its clock low, outside the scan chains.
set low_net_count 0
set cluster_index 0
set row_cells 0
set row_area 0.0
set placed_cells [dict create]
set report [open $out_dir/spares.rpt w]
puts $report [format "%-10s %9s %9s %7s  %s" cluster x_um y_um logic origin]
foreach place $legal_places {
  lassign $place x y size origin
  set name [format "%s_%03d" $spare_prefix $cluster_index]
  set low_nets {}
  set low_loads 0
  set cluster_objects {}
  set column 0
  set row 0
  set row_x [expr {$x - $spare_cluster_width / 2.0}]
  set cell_x $row_x
  set mix $spare_cluster
  set held {}
  if {[dict exists $reserve $cluster_index]} {
    set held [dict get $reserve $cluster_index]
    dict for {master_name count} $held {
      set at [lsearch -exact $mix $master_name]
      if {$at < 0} {
        error "spare cells: $master_name is not in the cluster"
      }
      lset mix $at+1 [expr {[lindex $mix $at+1] + $count}]
    }
  }
  set cluster_area 0.0
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${name}_${master_name}_$copy]
      set width [microns [$master getWidth]]
      if {$cell_x + $width > $row_x + $spare_cluster_width} {
        incr row
        set cell_x $row_x
      }
      $inst setLocation [to_dbu $cell_x] [to_dbu [expr {$y + $row * $row_height}]]
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + $width}]
      set cluster_area [expr {$cluster_area + $width * $row_height}]
      lappend cluster_objects $inst
      dict incr placed_cells $master_name
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {$low_loads % $spare_tie_fanout == 0} {
          set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${name}_tielo_[llength $low_nets]]
          set tie_width [microns [[$tie getMaster] getWidth]]
          if {$cell_x + $tie_width > $row_x + $spare_cluster_width} {
            incr row
            set cell_x $row_x
          }
          $tie setLocation [to_dbu $cell_x] [to_dbu [expr {$y + $row * $row_height}]]
          $tie setPlacementStatus PLACED
          set cell_x [expr {$cell_x + $tie_width}]
          set cluster_area [expr {$cluster_area + $tie_width * $row_height}]
          lappend cluster_objects $tie
          dict incr placed_cells $spare_tie_low
          set net [odb::dbNet_create $block ${name}_low_[llength $low_nets]]
          [$tie findITerm $spare_tie_low_pin] connect $net
          lappend low_nets $net
          incr low_net_count
        }
        [$inst findITerm [$mterm getName]] connect [lindex $low_nets end]
        incr low_loads
      }
    }
  }
  # Repair and power recovery must leave the spares as they are.
  foreach object [concat $cluster_objects $low_nets] {
    $object setDoNotTouch 1
  }
  if {[llength $held]} {
    puts $report [format "%-10s %9.2f %9.2f %7d  %s, holds %s" $name $x $y $size $origin $held]
  } else {
    puts $report [format "%-10s %9.2f %9.2f %7d  %s" $name $x $y $size $origin]
  }
  if {[string match rows* $origin]} {
    incr row_cells [llength $cluster_objects]
    set row_area [expr {$row_area + $cluster_area}]
  }
  incr cluster_index
}
global_connect

# RESULTS
set spare_count 0
set spare_area 0.0
puts $report ""
puts $report [format "%-20s %6s %10s" master cells area_um2]
foreach master_name [lsort [dict keys $placed_cells]] {
  set master [$db findMaster $master_name]
  set count [dict get $placed_cells $master_name]
  set area [expr {$count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  puts $report [format "%-20s %6d %10.1f" $master_name $count $area]
  incr spare_count $count
  set spare_area [expr {$spare_area + $area}]
}
set core_area_um2 [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts $report ""
puts $report [format "clusters            %6d" $cluster_index]
puts $report [format "added for coverage  %6d" $added]
puts $report [format "moved out of keep-outs %3d" $moved]
if {$spare_clear_paths} {
  puts $report [format "moved off tight paths %4d" $cleared]
}
if {$spare_cover_rows} {
  puts $report [format "added for the rows  %6d (%d cells, %.1f um2)" $row_added $row_cells $row_area]
}
if {$spare_reserve_eco} {
  set held_cells 0
  dict for {index held} $reserve {
    foreach count [dict values $held] {
      incr held_cells $count
    }
  }
  puts $report [format "holding for ECO 1   %6d (%d cells)" [dict size $reserve] $held_cells]
}
puts $report [format "spare cells         %6d" $spare_count]
puts $report [format "logic cells         %6d (%d in channels)" $logic_count $channel_count]
puts $report [format "share of logic      %8.2f %%" [expr {100.0 * $spare_count / $logic_count}]]
puts $report [format "spare area          %8.1f um2 (%.2f %% of the core)" $spare_area [expr {100.0 * $spare_area / $core_area_um2}]]
close $report

write_db $out_dir/spares.odb
write_def $out_dir/spares.def
