source flow/settings.tcl
set_thread_count $threads
set step $::env(ECO_HOLD_STEP)
set hold_dir $::env(ECO_HOLD_DIR)

proc read_views {def} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_def $def
}

proc clock_net_names {path} {
  set names {}
  set table [open $path]
  gets $table header
  set column [lsearch -exact [split $header \t] net]
  if {$column < 0} {
    error "eco hold: $path has no net column"
  }
  while {[gets $table line] >= 0} {
    lappend names [lindex [split $line \t] $column]
  }
  close $table
  if {![llength $names]} {
    error "eco hold: $path lists no clock net"
  }
  return $names
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco hold: no net $name"
  }
  return $net
}

switch $step {
  hold {
    # HOLD
    # Each clock net's routed shapes become special wiring of the same net,
    # which the router keeps as it is. The session starts from the DEF,
    # because the same change in a session read from a database is reported
    # to crash.
    read_views $::env(ECO_HOLD_BASE_DEF)
    set block [ord::get_db_block]
    set report [open $hold_dir/hold.rpt w]
    set totals [dict create nets 0 segments 0 vias 0]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach name [clock_net_names $::env(ECO_HOLD_NETS)] {
      set net [find_net $block $name]
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        error "eco hold: clock net $name has no routing"
      }
      set special [odb::dbSWire_create $net ROUTED]
      set segments 0
      set vias 0
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
          incr vias
        } else {
          # A special wire must be of even size in one direction at least,
          # and some of the router's patches are odd in both (5 by 175 nm).
          # Such a patch is held as two overlapping boxes one unit narrower.
          set layer [$shape getTechLayer]
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x_min y_min x_max y_max
          if {($x_max - $x_min) % 2 && ($y_max - $y_min) % 2} {
            odb::dbSBox_create $special $layer $x_min $y_min [expr {$x_max - 1}] $y_max NONE
            odb::dbSBox_create $special $layer [expr {$x_min + 1}] $y_min $x_max $y_max NONE
          } else {
            odb::dbSBox_create $special $layer $x_min $y_min $x_max $y_max NONE
          }
          incr segments
        }
      }
      odb::dbWire_destroy $wire
      $net setSpecial
      foreach iterm [$net getITerms] {
        $iterm setSpecial
      }
      puts $report [format "%-40s %5d segments %5d vias" $name $segments $vias]
      dict incr totals nets
      dict incr totals segments $segments
      dict incr totals vias $vias
    }
    puts $report [format "held %d clock nets, %d segments and %d vias" \
      [dict get $totals nets] [dict get $totals segments] [dict get $totals vias]]
    close $report
    write_db $hold_dir/held.odb
  }

  export {
    read_db $hold_dir/eco_held.odb
    write_def $hold_dir/eco_held.def
  }

  import {
    # RELEASE
    # The clock nets come back as regular nets with the base's wiring, which
    # the splice put into the DEF.
    read_views $hold_dir/eco_released.def
    set block [ord::get_db_block]
    foreach name [clock_net_names $::env(ECO_HOLD_NETS)] {
      set net [find_net $block $name]
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        error "eco hold: clock net $name did not come back as a routed regular net"
      }
    }
    write_db $::env(ECO_HOLD_OUT)
  }

  default {
    error "eco hold: no step $step"
  }
}
