set stage_input $::env(FLOW_DIR)/placed/placed.odb
source flow/open_stage.tcl
set out_dir $flow_dir/route_trial
file mkdir $out_dir
set tech [ord::get_db_tech]
set step_times {}

# TRACKS
# Routing relies on the floorplan's tracks on the cells' pin grid, which the
# platform's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    error "route trial: $layer has no tracks"
  }
  set x_step [lindex [$grid getGridPatternX 0] 2]
  set y_step [lindex [$grid getGridPatternY 0] 2]
  if {$x_step != round($track_x * $dbu) || $y_step != round($track_y * $dbu)} {
    error "route trial: $layer tracks are $x_step by $y_step dbu, not $track_x by $track_y um"
  }
}

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing most, so it keeps the most spare
# capacity. Overflow is reported rather than fatal, because the trial is
# about the macro pins.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set start [clock milliseconds]
tee -variable global_log [list global_route -allow_congestion -verbose \
  -congestion_report_file $out_dir/congestion.rpt]
lappend step_times global_route [expr {[clock milliseconds] - $start}]

if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $global_log -> overflow_h overflow_v overflow]} {
  error "route trial: global routing printed no congestion table"
}

# PIN ACCESS
# Metal3 covers the whole line macro, so each of its Metal2 pins can only be
# entered from the pin edge on Metal2.
set access_log ""
set start [clock milliseconds]
set access_failed [catch {tee -variable access_log pin_access} access_error]
lappend step_times pin_access [expr {[clock milliseconds] - $start}]
if {$access_failed} {
  puts "pin access stopped: $access_error"
}

# DETAILED ROUTE
lassign $signal_layers bottom_layer top_layer
set start [clock milliseconds]
tee -variable detail_log [list detailed_route -output_drc $out_dir/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
lappend step_times detailed_route [expr {[clock milliseconds] - $start}]

write_db $out_dir/routed.odb
write_def $out_dir/routed.def

# MACRO PINS
set macro_nets {}
set macro_insts {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macro_insts [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set macro_nets [$net getName] $net
    lappend macro_pins $iterm
  }
}

# Wire and via shapes of every macro net, by layer
set net_shapes {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
dict for {name net} $macro_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    dict lappend net_shapes $name [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}

proc reaches {shapes layer box} {
  lassign $box x0 y0 x1 y1
  foreach item $shapes {
    lassign $item shape_layer sx0 sy0 sx1 sy1
    if {$shape_layer eq $layer && $sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
      return 1
    }
  }
  return 0
}

set without_access {}
set unreached {}
set pins_by_macro {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  dict incr pins_by_macro [$inst getName]
  if {![llength [$iterm getAccessPoints]]} {
    lappend without_access $pin
  }

  set net_name [[$iterm getNet] getName]
  set shapes [expr {[dict exists $net_shapes $net_name] ? [dict get $net_shapes $net_name] : {}}]
  set pin_shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$pin_shape getTechLayer] getName]
  set box [$iterm getBBox]
  if {![reaches $shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    lappend unreached $pin
  }
}

# Warnings and errors of the router that name pins
set pin_warnings {}
foreach line [split "$access_log\n$detail_log" "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line] && [regexp -nocase {pin} $line]} {
    lappend pin_warnings $line
  }
}

# DESIGN RULES
# The routed design is checked again as a whole, so every marker left is
# counted, with the nets and cells that it touches.
set start [clock milliseconds]
drt::check_drc -output_file $out_dir/check_drc.rpt -marker_name route_trial
lappend step_times check_drc [expr {[clock milliseconds] - $start}]

set markers_total 0
set markers_on_macros 0
set marker_counts {}
set category [$block findMarkerCategory route_trial]
if {$category eq "NULL"} {
  error "route trial: the design rule check left no results"
}
foreach kind [$category getMarkerCategories] {
  foreach marker [$kind getMarkers] {
    set key "[$kind getName] on [[$marker getTechLayer] getName]"
    dict incr marker_counts $key
    incr markers_total
    foreach source [$marker getSources] {
      if {[catch {$source getName} source_name]} continue
      if {[dict exists $macro_nets $source_name] || $source_name in $macro_insts} {
        incr markers_on_macros
        break
      }
    }
  }
}

# RESULTS
set report [open $out_dir/summary.rpt w]
puts $report [format "global route overflow           %6d (worst gcell %d horizontal, %d vertical)" $overflow $overflow_h $overflow_v]
puts $report [format "layer adjustments               %s" $layer_adjustments]
puts $report [format "macro signal pins               %6d on %d nets" [llength $macro_pins] [dict size $macro_nets]]
dict for {name count} $pins_by_macro {
  puts $report [format "  %-40s %4d" $name $count]
}
puts $report [format "macro pins without access point %6d" [llength $without_access]]
puts $report [format "macro pins not reached by wire  %6d" [llength $unreached]]
puts $report [format "router warnings on pins         %6d" [llength $pin_warnings]]
puts $report [format "pin access step                 %6s" [expr {$access_failed ? "failed" : "passed"}]]
puts $report [format "design rule markers             %6d" $markers_total]
puts $report [format "  on nets or cells of macros    %6d" $markers_on_macros]
dict for {key count} $marker_counts {
  puts $report [format "  %-30s %6d" $key $count]
}
foreach {step time} $step_times {
  puts $report [format "%-31s %8.1f s" $step [expr {$time / 1000.0}]]
}
foreach pin [lrange [concat $without_access $unreached] 0 49] {
  puts $report "pin without access or wire: $pin"
}
foreach line $pin_warnings {
  puts $report $line
}
close $report

if {$access_failed || [llength $without_access] || [llength $unreached] || [llength $pin_warnings] || $markers_on_macros} {
  error "route trial: pin access on the macros is not clean, see $out_dir/summary.rpt"
}
