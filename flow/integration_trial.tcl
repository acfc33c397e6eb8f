source flow/settings.tcl
set_thread_count $threads

set block_lef $::env(INTEGRATION_LEF)
set out_dir   $::env(INTEGRATION_DIR)
file mkdir $out_dir

# LIBRARIES
# The block comes in as its abstract alone, with no layout behind it. The
# cell library only gives the site that the floorplan asks for.
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $block_lef
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "integration trial: $block_lef has no macro $design_top"
}

# NETLIST
# One top port per signal pin of the block, joined one to one and named alike.
set directions {}
set bits {}
set signal_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  lappend signal_pins $name
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend bits $base $bit
  } else {
    set base $name
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}
set top_name ${design_top}_trial
set netlist [open $out_dir/$top_name.v w]
puts $netlist "module $top_name ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
  if {[dict exists $bits $base]} {
    set range [lsort -integer [dict get $bits $base]]
    puts $netlist "  $direction \[[lindex $range end]:[lindex $range 0]\] $base;"
  } else {
    puts $netlist "  $direction $base;"
  }
}
puts $netlist "  $design_top u_block ("
puts $netlist [join [lmap base [dict keys $directions] {format "    .%s(%s)" $base $base}] ",\n"]
puts $netlist "  );"
puts $netlist "endmodule"
close $netlist
read_verilog $out_dir/$top_name.v
link_design $top_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance [$block findInst u_block]

# FLOORPLAN
# The margin is a whole number of both track pitches, so the block's pins stay
# on the top's tracks.
set margin 80.64
set block_width  [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set top_area [list 0 0 [expr {$block_width + 2 * $margin}] [expr {$block_height + 2 * $margin}]]
initialize_floorplan -site $site_name -die_area $top_area -core_area $top_area
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1
make_tracks TopMetal2
place_inst -name u_block -location [list $margin $margin] -orientation R0 -status FIRM

# SOC SUPPLY GRID
# Horizontal TopMetal2 straps as the SoC lays them, one VDD and one VSS in
# every 400 um, each dropping TopVia2 onto the block's TopMetal1 straps that
# it crosses. The first VDD strap lies 100 um above the block's south edge.
set soc_strap_pitch  400.0
set soc_strap_width  2.2
set soc_strap_offset [expr {$margin + 100.0}]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name soc_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid soc_grid -layer TopMetal2 -width $soc_strap_width -pitch $soc_strap_pitch \
  -spacing [expr {$soc_strap_pitch / 2 - $soc_strap_width}] -offset $soc_strap_offset -extend_to_boundary
define_pdn_grid -name block_grid -macro -instances u_block -grid_over_boundary -starts_with POWER
add_pdn_connect -grid block_grid -layers {TopMetal1 TopMetal2}
set grid_failed [catch {pdngen -failed_via_report $out_dir/failed_vias.rpt} grid_error]
if {$grid_failed} {
  puts "power grid stopped: $grid_error"
}

# PINS
# Each top port goes on the edge that faces its block pin, on the same layer.
set south_pins {}
set west_pins {}
foreach name $signal_pins {
  set shape [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  if {[$shape yMin] == 0} {
    lappend south_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers $west_pin_layer -ver_layers $south_pin_layer

# GLOBAL ROUTE
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
set route_failed [catch {global_route -verbose -congestion_report_file $out_dir/congestion.rpt} route_error]

# PIN ACCESS
# The router stops when a pin has no access point, so the step is caught and
# such pins are counted below.
if {!$route_failed} {
  set route_failed [catch {pin_access} route_error]
}

# DETAILED ROUTE
if {!$route_failed} {
  set route_failed [catch {detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1} route_error]
}
if {$route_failed} {
  puts "routing stopped: $route_error"
}
write_db $out_dir/trial.odb
write_def $out_dir/trial.def

# DESIGN RULES
drt::check_drc -output_file $out_dir/check_drc.rpt -marker_name integration_trial
set category [$block findMarkerCategory integration_trial]
if {$category eq "NULL"} {
  error "integration trial: the design rule check left no results"
}
set violations 0
foreach kind [$category getMarkerCategories] {
  incr violations [llength [$kind getMarkers]]
}

# OBSTRUCTIONS OF THE BLOCK
# The router lets a wire through the block's obstructions where they cover
# the block's own pin, and the grid drops its vias through them onto the
# straps. Every wire and via of the top is therefore held against them here,
# at the layer's spacing, as a router that obeys obstructions would hold it.
proc box_of {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# A shape of the block's master as placed in the top, grown on every side
proc placed {object {grow 0}} {
  lassign [$::instance getOrigin] x y
  list [expr {[$object xMin] + $x - $grow}] [expr {[$object yMin] + $y - $grow}] \
       [expr {[$object xMax] + $x + $grow}] [expr {[$object yMax] + $y + $grow}]
}

set obstructions {}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  dict lappend obstructions [$layer getName] [placed $obstruction [$layer getSpacing]]
}

proc obstructed {layer box} {
  if {![dict exists $::obstructions $layer]} {
    return 0
  }
  foreach keepout [dict get $::obstructions $layer] {
    if {[overlaps $box $keepout]} {
      return 1
    }
  }
  return 0
}

# SIGNAL NETS
# Every shape of a net's wire is joined to the shapes that it touches on its
# layer, a via on both of its metals, and the net is connected when the top
# pin and the block pin fall into one group. A shape is a list of layers and
# boxes, one pair for a wire and two for a via.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [box_of $shape]]
        continue
      }
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lassign [$shape getViaXY] x y
      set metals {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend metals [$layer getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      lappend shapes $metals
    }
  }
  return $shapes
}

proc joined {a b} {
  foreach {layer_a box_a} $a {
    foreach {layer_b box_b} $b {
      if {$layer_a eq $layer_b && [touches $box_a $box_b]} {
        return 1
      }
    }
  }
  return 0
}

proc find_group {index} {
  while {[lindex $::groups $index] != $index} {
    set index [lindex $::groups $index]
  }
  return $index
}

set nets_routed 0
set open_nets {}
set obstructed_pins {}
set pins_without_access {}
foreach name $signal_pins {
  set iterm [$instance findITerm $name]
  set net [$iterm getNet]
  set bterm [$block findBTerm [$net getName]]
  if {![llength [$iterm getAccessPoints]]} {
    lappend pins_without_access $name
  }

  set shapes [wire_shapes $net]
  if {[llength $shapes]} {
    incr nets_routed
  }
  set entries {}
  foreach shape $shapes {
    foreach {layer box} $shape {
      if {[obstructed $layer $box] && $layer ni $entries} {
        lappend entries $layer
      }
    }
  }
  if {[llength $entries]} {
    lappend obstructed_pins "$name on [join $entries {, }]"
  }

  set block_pin [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set top_pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend shapes [list [[$block_pin getTechLayer] getName] [placed $block_pin]]
  lappend shapes [list [[$top_pin getTechLayer] getName] [box_of $top_pin]]
  set groups {}
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    lappend groups $i
  }
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
      if {[joined [lindex $shapes $i] [lindex $shapes $j]]} {
        lset groups [find_group $i] [find_group $j]
      }
    }
  }
  if {[find_group end-1] != [find_group end]} {
    lappend open_nets $name
  }
}

# SUPPLY CROSSINGS
# A crossing is due wherever a TopMetal2 strap of the SoC spans one of the
# block's TopMetal1 straps of the same net and lies within its length.
set crossings_expected {VDD 0 VSS 0}
set crossings_placed {VDD 0 VSS 0}
set crossings_obstructed {VDD 0 VSS 0}
set missing_crossings {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set soc_straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend vias [box_of $sbox]
        }
      } elseif {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
        lappend soc_straps [box_of $sbox]
      }
    }
  }
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach strap [$mpin getGeometry] {
      if {[[$strap getTechLayer] getName] ne "TopMetal1"} continue
      lassign [placed $strap] x0 y0 x1 y1
      foreach soc_strap $soc_straps {
        lassign $soc_strap sx0 sy0 sx1 sy1
        if {$sx0 > $x0 || $sx1 < $x1 || $sy0 < $y0 || $sy1 > $y1} continue
        dict incr crossings_expected $net_name
        set crossing [list $x0 $sy0 $x1 $sy1]
        set found 0
        foreach via $vias {
          if {[overlaps $via $crossing]} {
            set found 1
            if {[obstructed TopMetal1 $via]} {
              dict incr crossings_obstructed $net_name
            } else {
              dict incr crossings_placed $net_name
            }
            break
          }
        }
        if {!$found} {
          lappend missing_crossings [format "%s strap at x %.2f um, SoC strap at y %.2f um of the block" \
            $net_name [expr {($x0 + $x1) / 2.0 / $dbu - $margin}] [expr {($sy0 + $sy1) / 2.0 / $dbu - $margin}]]
        }
      }
    }
  }
}

# RESULTS
set report [open $out_dir/summary.rpt w]
puts $report [format "%-28s %s" abstract $block_lef]
puts $report [format "%-28s %d (%d south, %d west)" "signal pins" [llength $signal_pins] [llength $south_pins] [llength $west_pins]]
puts $report [format "%-28s %d" "nets routed" $nets_routed]
puts $report [format "%-28s %d" "open nets" [llength $open_nets]]
puts $report [format "%-28s %d" "pins without access" [llength $pins_without_access]]
puts $report [format "%-28s %d" "pins under obstructions" [llength $obstructed_pins]]
puts $report [format "%-28s %d" "router violations" $violations]
foreach key {expected placed obstructed} {
  set counts [set crossings_$key]
  puts $report [format "%-28s %d (VDD %d, VSS %d)" "crossings $key" \
    [expr {[dict get $counts VDD] + [dict get $counts VSS]}] [dict get $counts VDD] [dict get $counts VSS]]
}
puts $report [format "%-28s %s" "power grid" [expr {$grid_failed ? "stopped: $grid_error" : "built"}]]
puts $report [format "%-28s %s" "routing" [expr {$route_failed ? "stopped: $route_error" : "completed"}]]
foreach name $open_nets {
  puts $report "open net: $name"
}
foreach name $pins_without_access {
  puts $report "pin without access: $name"
}
foreach item $obstructed_pins {
  puts $report "pin under an obstruction: $item"
}
foreach item $missing_crossings {
  puts $report "crossing missing: $item"
}
close $report
