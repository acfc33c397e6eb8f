set clock_tree_built 1
set stage_input $::env(CLOCK_NETS_DB)
if {![file isfile $stage_input]} {
  error "clock nets: no database $stage_input"
}
source flow/open_backend.tcl

# TREE WALK
# From each clock's source port through every buffer, inverter and clock
# gate down to the clock pins of the registers and macros. A net of the tree
# that reaches any other pin stops the listing, since holding it would hold a
# data net too.
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sink
  }
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$lib_cell eq ""} {
    return other
  }
  if {[get_property $lib_cell is_clock_gate]} {
    return gate
  }
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    return buffer
  }
  if {[get_property $lib_cell is_sequential]} {
    return sink
  }
  return other
}

proc plain {name} {
  string map {\\ {}} $name
}

set rows {}
proc walk {clock net level driver} {
  set loads 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    incr loads
    switch [cell_kind $inst] {
      buffer - gate {
        if {[cell_kind $inst] eq "gate" && $pin_name ne "CLK"} {
          error "clock nets: [$net getName] reaches [$inst getName]/$pin_name, the enable of a clock gate"
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          error "clock nets: tree cell [$inst getName] drives nothing"
        }
        walk $clock [$output getNet] [expr {$level + 1}] [$inst getName]/[[$output getMTerm] getName]
      }
      sink {
        if {![get_property [get_pins [$inst getName]/$pin_name] is_register_clock]} {
          error "clock nets: [$net getName] reaches [$inst getName]/$pin_name, which is no clock pin"
        }
        incr registers
      }
      default {
        error "clock nets: [$net getName] reaches [$inst getName] ([[$inst getMaster] getName]), which is no tree cell, register or macro"
      }
    }
  }
  if {[dict exists $::rows [$net getName]]} {
    error "clock nets: [$net getName] is reached twice"
  }
  dict set ::rows [$net getName] [list $clock $level [plain [$net getName]] [plain $driver] $loads $registers \
    [$net getSigType] [expr {[$net getWire] ne "NULL"}]]
}

foreach clock $clock_names {
  set port_net [$block findNet [get_full_name [get_nets -of_objects [get_ports $clock]]]]
  if {$port_net eq "NULL"} {
    error "clock nets: no net on port $clock"
  }
  walk $clock $port_net 0 "port $clock"
}

# REPORT
# Nets that the database marks as clock nets but the walk did not reach are
# named, so that a mark and the walk cannot part silently.
set report [open $::env(CLOCK_NETS_REPORT) w]
puts $report [join {clock level net driver loads clock_pins use routed} \t]
foreach row [lsort -index 1 -integer [lsort -index 2 [dict values $rows]]] {
  puts $report [join $row \t]
}
close $report

set unlisted {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $rows [$net getName]]} {
    lappend unlisted [$net getName]
  }
}
if {[llength $unlisted]} {
  error "clock nets: [llength $unlisted] nets marked CLOCK are not in any tree ([lrange $unlisted 0 4])"
}
puts "clock nets: [dict size $rows] nets from [join $clock_names {, }]"
