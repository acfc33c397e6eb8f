source flow/settings.tcl
set_thread_count $threads

set final_dir   $flow_dir/final
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

read_db $final_dir/final.odb

# LEF ABSTRACT
# The writer blocks every layer in use over the whole die, pins included, so
# its obstructions are replaced. Each signal pin keeps a corridor on its own
# layer from the die edge to the pin's inner end, and each supply strap stays
# uncovered, both with the layer's spacing around them. The rest of every
# layer that the writer blocked stays blocked. The SoC may cross the block on
# TopMetal2 alone and drops its vias onto the TopMetal1 straps from there.
set whole_lef $flow_dir/handoff_work/$design_top.whole.lef
write_abstract_lef -bloat_occupied_layers $whole_lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Openings around pins
set openings {}
set corridors {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set width [expr {min([$box getDX], [$box getDY])}]
      set length [expr {max([$box getDX], [$box getDY])}]
      set spacing [[$box getTechLayer] getSpacing $width $length]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set opening [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                        [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      if {!$supply} {
        if {$y0 == [$die yMin]} {
          set edge south
          lset opening 1 $y0
        } elseif {$x0 == [$die xMin]} {
          set edge west
          lset opening 0 $x0
        } elseif {$y1 == [$die yMax]} {
          set edge north
          lset opening 3 $y1
        } elseif {$x1 == [$die xMax]} {
          set edge east
          lset opening 2 $x1
        } else {
          error "handoff: pin [$bterm getName] does not touch the die edge"
        }
        lappend corridors [list $edge $layer [$bterm getNet] {*}$opening]
      }
      dict lappend openings $layer $opening
    }
  }
}

# Other nets in the corridors
# The corridors are only honest if no metal of another net lies in them, so
# every wire that comes near an edge with pins is searched.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set bands {}
foreach corridor $corridors {
  lassign $corridor edge layer net x0 y0 x1 y1
  if {![dict exists $bands $edge]} {
    dict set bands $edge [list $x0 $y0 $x1 $y1]
  }
  lassign [dict get $bands $edge] bx0 by0 bx1 by1
  dict set bands $edge [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] \
                             [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set intruders {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set bounds [$wire getBBox]
  if {$bounds eq "NULL"} continue
  set near {}
  dict for {edge band} $bands {
    if {[overlaps $band [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]]} {
      lappend near $edge
    }
  }
  if {![llength $near]} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach corridor $corridors {
        lassign $corridor edge layer owner
        if {$edge in $near && $layer in $layers && $owner ne $net && [overlaps $box [lrange $corridor 3 6]]} {
          lappend intruders "[$net getName] in the corridor of [$owner getName]"
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      foreach corridor $corridors {
        if {[[$sbox getTechLayer] getName] eq [lindex $corridor 1] && [overlaps $box [lrange $corridor 3 6]]} {
          lappend intruders "[$net getName] in the corridor of [[lindex $corridor 2] getName]"
        }
      }
    }
  }
}
if {[llength $intruders]} {
  error "handoff: [llength $intruders] wires lie in pin corridors, first [lindex $intruders 0]"
}

# Blocked rectangles of a layer
# The area left blocked is cut into rectangles along one axis, and slabs with
# the same cuts are merged. Both axes are tried and the shorter list is kept.
proc blocked_rects {area openings} {
  set best {}
  foreach axis {0 1} {
    lassign [expr {$axis ? {1 0 3 2} : {0 1 2 3}}] u0 v0 u1 v1
    set edges [list [lindex $area $u0] [lindex $area $u1]]
    foreach box $openings {
      lappend edges [lindex $box $u0] [lindex $box $u1]
    }
    set edges [lsort -integer -unique $edges]
    set slabs {}
    foreach a [lrange $edges 0 end-1] b [lrange $edges 1 end] {
      if {$a < [lindex $area $u0] || $b > [lindex $area $u1]} continue
      set covered {}
      foreach box $openings {
        if {[lindex $box $u0] <= $a && [lindex $box $u1] >= $b} {
          lappend covered [list [lindex $box $v0] [lindex $box $v1]]
        }
      }
      set free {}
      set low [lindex $area $v0]
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span start end
        if {$start > $low} {
          lappend free [list $low [expr {min($start, [lindex $area $v1])}]]
        }
        set low [expr {max($low, $end)}]
      }
      if {$low < [lindex $area $v1]} {
        lappend free [list $low [lindex $area $v1]]
      }
      if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
        lset slabs end 1 $b
      } else {
        lappend slabs [list $a $b $free]
      }
    }
    set rects {}
    foreach slab $slabs {
      lassign $slab a b free
      foreach span $free {
        lassign $span low high
        lappend rects [expr {$axis ? [list $low $a $high $b] : [list $a $low $b $high]}]
      }
    }
    if {![llength $best] || [llength $rects] < [llength $best]} {
      set best $rects
    }
  }
  return $best
}

# Obstructions
set file [open $whole_lef r]
set lines [split [read $file] "\n"]
close $file
set obs_start [lsearch -regexp $lines {^\s*OBS\s*$}]
if {$obs_start < 0} {
  error "handoff: $whole_lef has no obstructions"
}
set blocked_layers {}
foreach line [lrange $lines $obs_start end] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend blocked_layers $layer
  } elseif {[regexp {^\s*END\s*$} $line]} {
    break
  }
}
set file [open $handoff_dir/$design_top.lef w]
puts $file [join [lrange $lines 0 $obs_start] "\n"]
foreach layer $blocked_layers {
  set layer_openings [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
  puts $file "    LAYER $layer ;"
  foreach rect [blocked_rects $die_box $layer_openings] {
    puts $file [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
  }
}
puts $file "  END\nEND $design_top\nEND LIBRARY"
close $file

# PIN ORDER
# Signal pins by edge, numbered west to east along the south edge and south to
# north along the west edge, with the centre of each pin shape.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "handoff: pin [$bterm getName] has no single shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } else {
    set edge east
    set along $y
  }
  lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
set file [open $handoff_dir/${design_top}_pins.csv w]
puts $file "edge,position,pin,direction,layer,x_um,y_um"
foreach edge {south west north east} {
  set position 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name direction layer x y
    puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr position] $name $direction $layer $x $y]
  }
}
close $file

# NETLIST
# Fill and antenna cells carry no logic and are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff_dir/$design_top.v

# PARASITICS
# The final stage wrote one file a corner, scaled from the nominal extraction
# by the sign-off's wire factors.
dict for {corner scale} $wire_scales {
  file copy -force $final_dir/final_$corner.spef $handoff_dir/${design_top}_$corner.spef
}

# CORNERS
define_corners {*}[dict keys $corner_suffixes]
set corner_libraries {}
foreach lib $slow_liberty {
  set column [string match RM_* [file tail $lib]]
  dict for {corner suffixes} $corner_suffixes {
    set corner_lib [string map [list $slow_suffix [lindex $suffixes $column]] $lib]
    read_liberty -corner $corner $corner_lib
    dict lappend corner_libraries $corner [file rootname [file tail $corner_lib]]
  }
}
dict for {corner scale} $wire_scales {
  read_spef -corner $corner $handoff_dir/${design_top}_$corner.spef
}

# MODES
# The parasitics are read first, so that the port budgets count from the
# register nearest the mean clock arrival of the routed trees over all three
# corners.
set clock_tree_built 1
read_sdc -mode func $func_sdc
set_mode shift
dict for {corner libraries} $corner_libraries {
  define_scene shift_$corner -mode shift -liberty $libraries
}
read_sdc -mode shift $shift_sdc
set_mode func

# CONSTRAINTS
# The writer names the slow library in every set_driving_cell line. That name
# is dropped, so each corner's own buffer drives the inputs.
foreach mode {func shift} {
  set path $handoff_dir/${design_top}_$mode.sdc
  write_sdc -mode $mode $path
  set file [open $path r]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
