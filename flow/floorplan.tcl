source flow/settings.tcl
set_thread_count $threads

# A test may replace the outline before the utilization check.
if {[info exists ::env(FLOORPLAN_EDIT)] && $::env(FLOORPLAN_EDIT) ne ""} {
  source $::env(FLOORPLAN_EDIT)
}

set out_dir $flow_dir/floorplan
file mkdir $out_dir

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_liberty {
  read_liberty $lib
}
read_verilog $flow_dir/synth/synth.v
link_design $design_top
read_sdc $func_sdc
source $rc_settings

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

# AREA
# Every flop counts at the area of its scan twin, which replaces it after the
# floorplan.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# OUTLINE
lassign $die_area die_left die_bottom die_right die_top
lassign $core_area core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: starting utilization %.2f %% of the %.2f x %.2f um core" \
  [expr {100.0 * $utilization}] $core_width $core_height]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  error [format "floorplan: starting utilization %.2f %% is outside %.0f %% +- %.0f points" \
    [expr {100.0 * $utilization}] [expr {100.0 * $core_utilization}] [expr {100.0 * $utilization_tolerance}]]
}

foreach lib [$db getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area

# Tracks on the cells' own grid, so every signal pin sits on a crossing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
# Each wrapper holds exactly one macro of the expected master.
proc find_macro {wrapper master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [string first "$wrapper." $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $wrapper holds [llength $found] macros of $master_name"
  }
  return [lindex $found 0]
}

proc place_macro_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  set halo [to_dbu $::macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

set line_proto [$db findMaster $line_master]
set level_proto [$db findMaster $level_master]
set line_width [microns [$line_proto getHeight]]
set line_height [microns [$line_proto getWidth]]
set level_width [microns [$level_proto getWidth]]
set level_height [microns [$level_proto getHeight]]

# The three pairs and the level memory share the north edge. What is left of
# its width is split between the west edge, where the register bank sits, and
# the gap west of the level memory, or all goes to that gap when the pairs
# start at the core's west edge. A rotated level memory takes its height of
# the row.
set level_rotated [expr {$level_orientation in {R90 R270 MXR90 MYR90}}]
set level_row_width [expr {$level_rotated ? $level_height : $level_width}]
set pair_width [expr {2.0 * $line_width + $line_channel}]
set spare [expr {$core_width - 3.0 * $pair_width - 2.0 * $pair_gap - $level_row_width}]
if {$spare < 2.0 * $macro_halo} {
  error "floorplan: the north edge is [format %.1f [expr {2.0 * $macro_halo - $spare}]] um short for the macros"
}
set line_y [snap [expr {$core_top - $line_height}] $core_bottom $row_height]
if {$north_row_start eq "centred"} {
  set x [snap [expr {$core_left + $spare / 2.0}] $core_left $site_width]
} else {
  set x [snap [expr {$core_left + $north_row_start}] $core_left $site_width]
}

set channels {}
foreach {part wrappers} $line_pairs {
  lassign $wrappers west_wrapper east_wrapper
  set west [find_macro $west_wrapper $line_master]
  set east [find_macro $east_wrapper $line_master]
  set east_x [snap [expr {$x + $line_width + $line_channel}] $core_left $site_width]

  # R90 turns the pin edge east; MXR90 turns it west with the same bit order
  # from south to north, so both banks of a part face each other bit by bit.
  place_macro_at $west $x $line_y R90
  place_macro_at $east $east_x $line_y MXR90
  lappend channels $part [expr {$x + $line_width}] $east_x

  set x [snap [expr {$east_x + $line_width + $pair_gap}] $core_left $site_width]
}

# The level memory stands in the north-east corner.
set level [find_macro $level_wrapper $level_master]
if {$level_rotated} {
  set level_x [snap [expr {$core_right - $level_height}] $core_left $site_width]
  set level_y [snap [expr {$core_top - $level_width}] $core_bottom $row_height]
} else {
  set level_x [snap [expr {$core_right - $level_width}] $core_left $site_width]
  set level_y [snap [expr {$core_top - $level_height}] $core_bottom $row_height]
}
place_macro_at $level $level_x $level_y $level_orientation
set level_channel [expr {$level_x - [lindex $channels end] - $line_width}]

set placed_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "floorplan: [$inst getName] is not placed by the floorplan"
    }
    incr placed_macros
  }
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels carry most of the lane wiring out to the south, so their
# mouths are only half filled with cells.
foreach {part left right} $channels {
  create_blockage -region [list $left [expr {$line_y - $mouth_depth}] $right [expr {$line_y + $mouth_reach}]] \
    -max_density $mouth_density
}

# PINS
proc spread {count low high pitch} {
  set places {}
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
  if {$count > 1 && $step < 2.0 * $pitch} {
    error "floorplan: $count pins do not fit between $low and $high um"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {round(($low + $i * $step) / $pitch) * $pitch}]
  }
  return $places
}

# Streams follow the port list, buses from bit 0 up.
set south {}
foreach base $south_ports {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list -1 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    error "floorplan: no port named $base"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend south [lindex $bit 1]
  }
}

set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $south} {
    lappend west [$bterm getName]
  }
}

# Streams spread along the whole south edge. The west edge is open below
# the macro strips only.
set places [spread [llength $south] $pin_corner_gap [expr {$die_width - $pin_corner_gap}] $track_x]
foreach name $south x $places {
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
}
set west_top [expr {$line_y - $macro_halo - $pin_corner_gap}]
set places [spread [llength $west] $pin_corner_gap $west_top $track_y]
foreach name $west y $places {
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
}

# CHECKS
# Macros must lie inside the core, on the manufacturing grid, and apart.
set grid [[$db getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "floorplan: [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# RESULTS
set report [open $out_dir/floorplan.rpt w]
puts $report [format "standard cells      %10.1f um2" $cell_area]
puts $report [format "scan swap adds      %10.1f um2" $scan_area]
puts $report [format "macros              %10.1f um2 (%d)" $macro_area $placed_macros]
puts $report [format "die                 %10.2f x %.2f um" $die_width $die_height]
puts $report [format "core                %10.2f x %.2f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "utilization         %10.1f %%" [expr {100.0 * $utilization}]]
puts $report [format "south pins          %10d" [llength $south]]
puts $report [format "west pins           %10d" [llength $west]]

# The floorplan check reads the resolved targets and places from here.
proc pin_edge {orientation} {
  dict get {R0 south MX north MY south R180 north R90 east MXR90 west R270 west MYR90 east} $orientation
}
puts $report [format "target utilization  %10.1f %% +- %.1f points" [expr {100.0 * $core_utilization}] [expr {100.0 * $utilization_tolerance}]]
puts $report [format "aspect ratio        %10.2f" $aspect_ratio]
puts $report [format "line channel        %10.2f um" $line_channel]
puts $report [format "pair gap            %10.2f um" $pair_gap]
puts $report [format "level channel       %10.2f um" $level_channel]
puts $report [format "macro halo          %10.2f um" $macro_halo]
puts $report [format "mouth density       %10d %%" $mouth_density]
puts $report [format "mouth blockage      %10.2f um below, %.2f um up the channel" $mouth_depth $mouth_reach]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "macro %s %s %.3f %.3f %.3f %.3f %s pins %s" [string map {\\ ""} [$inst getName]] \
    [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [$inst getOrient] [pin_edge [$inst getOrient]]]
}
close $report

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
