set clock_tree_built 1
set stage_input $::env(FLOW_DIR)/recover_power/recover_power.odb
source flow/open_backend.tcl
set out_dir $flow_dir/detail_route
file mkdir $out_dir
set db [ord::get_db]

# FREE SITES
# Row segments by their lower edge, each as {first last orientation site}, in
# dbu.
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Spans of each row that placed cells take. The channel mouths keep their
# routing room, so their blockages count as taken too.
proc find_taken {} {
  global block row_segments row_height taken
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [dict keys $row_segments] {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Fills the free sites of every row that lies wholly inside the box, decap_8
# first, and marks them taken. Cells are made only when place is 1. Returns
# the capacitance.
proc fill_box {x0 y0 x1 y1 label place} {
  global block db row_segments row_height taken decap_cells decap_count
  lassign $decap_cells large_name large_cap small_name small_cap
  set large [$db findMaster $large_name]
  set small [$db findMaster $small_name]
  set filled 0.0
  dict for {y segments} $row_segments {
    if {$y < $y0 || $y + $row_height > $y1} continue
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    foreach segment $segments {
      lassign $segment first last orientation site
      set low [expr {max($first, $first + (($x0 - $first + $site - 1) / $site) * $site)}]
      set high [expr {min($last, $x1)}]
      set x $low
      foreach span [concat $spans [list [list $high $high]]] {
        lassign $span start end
        foreach master [list $large $small] {
          while {$x + [$master getWidth] <= min($start, $high)} {
            if {$place} {
              set inst [odb::dbInst_create $block $master "decap_${label}_[incr decap_count]"]
              $inst setOrient $orientation
              $inst setLocation $x $y
              $inst setPlacementStatus PLACED
            }
            dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
            set x [expr {$x + [$master getWidth]}]
            set filled [expr {$filled + ($master eq $large ? $large_cap : $small_cap)}]
          }
        }
        if {$end > $x} {
          set x [expr {$first + (($end - $first + $site - 1) / $site) * $site}]
        }
        if {$x >= $high} break
      }
    }
  }
  return $filled
}
set decap_count 0

# CLOCK ROOTS
# A clock buffer with many registers below it drives a trunk, and its
# neighbours see the largest current step at each edge.
set clock_drivers {}
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    dict set clock_drivers [$inst getName] [$output getNet]
  }
}

proc sinks_below {name} {
  global clock_drivers sink_counts
  if {![info exists sink_counts($name)]} {
    set count 0
    foreach iterm [[dict get $clock_drivers $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [[$iterm getInst] getName]
      incr count [expr {[dict exists $clock_drivers $load] ? [sinks_below $load] : 1}]
    }
    set sink_counts($name) $count
  }
  return $sink_counts($name)
}

set decap_boxes {}
set reach [expr {round($decap_clock_reach * $dbu)}]
set root_buffers 0
foreach name [dict keys $clock_drivers] {
  if {[sinks_below $name] < $decap_clock_sinks} continue
  incr root_buffers
  set box [[$block findInst $name] getBBox]
  lappend decap_boxes clock [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

# SRAM PIN EDGES
# A strip outside the halo of the edge that holds the signal pins, over the
# whole length of that edge.
set halo [expr {round($macro_halo * $dbu)}]
set reach [expr {round($decap_macro_reach * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_x 0.0
  set pins_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pins_x [expr {$pins_x + [$pin_box xCenter]}]
    set pins_y [expr {$pins_y + [$pin_box yCenter]}]
    incr pins
  }
  set dx [expr {($pins_x / $pins - [$box xCenter]) / double([$box dx])}]
  set dy [expr {($pins_y / $pins - [$box yCenter]) / double([$box dy])}]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {abs($dx) > abs($dy) && $dx > 0} {
    lappend decap_boxes sram [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $reach}] $y1]
  } elseif {abs($dx) > abs($dy)} {
    lappend decap_boxes sram [list [expr {$x0 - $halo - $reach}] $y0 [expr {$x0 - $halo}] $y1]
  } elseif {$dy > 0} {
    lappend decap_boxes sram [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $reach}]]
  } else {
    lappend decap_boxes sram [list $x0 [expr {$y0 - $halo - $reach}] $x1 [expr {$y0 - $halo}]]
  }
}

# DECAP
# The static drop at the typical corner, with the block fed at its TopMetal1
# straps, places what the boxes above leave of the target. The placer's decap
# insertion refuses a design that holds spacer cells already, so it runs
# first, after the boxes have been sized without placing anything.
find_taken
set box_decap 0.0
foreach {label box} $decap_boxes {
  set box_decap [expr {$box_decap + [fill_box {*}$box $label 0]}]
}
if {$decap_target > $box_decap} {
  analyze_power_grid -net VDD -corner typ -source_type STRAPS
  insert_decap -target_cap [expr {$decap_target - $box_decap}] -cells $decap_cells -net VDD
}

find_taken
set decap_by_kind {clock 0.0 sram 0.0}
foreach {label box} $decap_boxes {
  dict set decap_by_kind $label [expr {[dict get $decap_by_kind $label] + [fill_box {*}$box $label 1]}]
}
global_connect
check_placement -verbose -report_file_name $out_dir/check_placement.rpt

set decap_capacitance 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $decap_cells $name]} {
    set decap_capacitance [expr {$decap_capacitance + [dict get $decap_cells $name]}]
  }
}

# DETAILED ROUTE
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]

write_db $out_dir/detail_route.odb

write_summary $out_dir/summary.rpt detail_route none
set report [open $out_dir/summary.rpt a]
puts $report [format "%-26s %11.1f pF" "decap capacitance" $decap_capacitance]
puts $report [format "%-26s %11.1f pF (%d buffers)" "  at clock roots" [dict get $decap_by_kind clock] $root_buffers]
puts $report [format "%-26s %11.1f pF" "  at SRAM pin edges" [dict get $decap_by_kind sram]]
puts $report [format "%-26s %11.1f pF" "  by static drop" [expr {$decap_capacitance - [dict get $decap_by_kind clock] - [dict get $decap_by_kind sram]}]]
puts $report [format "%-26s %9d" "router violations" $violations]
puts $report [format "%-26s %9d" "antenna nets left" $antenna_nets]
close $report
