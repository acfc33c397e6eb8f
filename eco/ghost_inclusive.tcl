set clock_tree_built 1
set stage_input $::env(ECO_BASE)
source flow/open_backend.tcl
set out_dir $flow_dir/fill
file mkdir $out_dir
set db [ord::get_db]

proc microns {value} {
  expr {$value / double($::dbu)}
}

# REGISTERS BY NAME
# Synthesis keeps each register's RTL name and appends its own cell suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
  set name [string map {\\ ""} [$inst getName]]
  dict set registers [lindex [split $name $] 0] $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc place_of {inst} {
  set box [$inst getBBox]
  list [microns [$box xCenter]] [microns [$box yCenter]]
}

proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [place_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# SPARES BY PLACE
# A spare is free while its output drives nothing. Each gate of the change
# takes the nearest free spare of its type.
set used_spares {}
proc take_spare {master_name place} {
  lassign $place x y
  set best ""
  set best_distance 0.0
  foreach inst [$::block getInsts] {
    if {![string match ${::spare_prefix}_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master_name || $inst in $::used_spares} continue
    if {[[$inst getFirstOutput] getNet] ne "NULL"} continue
    lassign [place_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master_name"
  }
  lappend ::used_spares $best
  $best setDoNotTouch 0
  puts $::eco_report [format "spare %-32s %-16s %8.1f um from %.1f %.1f" [$best getName] $master_name $best_distance $x $y]
  return $best
}

# CONNECTIONS
# Every net that gains or loses a pin is recorded, and loses its wires
# before the incremental route.
set touched_nets {}
set net_changes [dict create]
proc touch {net change} {
  if {$net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
  dict lappend ::net_changes [$net getName] $change
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old "loses [$inst getName]/$pin"
    $iterm disconnect
  }
  $iterm connect $net
  touch $net "gains [$inst getName]/$pin"
  puts $::eco_report [format "pin   %-40s %-28s (was %s)" "[$inst getName]/$pin" [$net getName] \
    [expr {$old eq "NULL" ? "open" : [$old getName]}]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco1_$name]
  touch $net "new"
  return $net
}

# Connects a spare gate's inputs in order and gives its output a new net.
proc gate {master_name place output_name inputs} {
  set inst [take_spare $master_name $place]
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  set output [new_net $output_name]
  hook $inst [[[$inst getFirstOutput] getMTerm] getName] $output
  return $output
}

set eco_report [open $out_dir/eco.rpt w]
global_route -start_incremental

# GHOST TEST AT LEAST THE THRESHOLD
# The old compare stays and gives sum > threshold. Each lane adds sum ==
# threshold and ORs it in: three XNORs and a NAND3 for bits 0 to 2, two XORs
# and a NOR2 for bits 3 and 4, and an OAI21 that forms
# (bits 0-2 equal and bits 3-4 equal) or greater.
set thresholds {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend thresholds [register "u_shadows.frame_ghost_threshold\[$bit\]"]
}
for {set lane 0} {$lane < 2} {incr lane} {
  set flag [register "u_level_memory.ghost_r9\[$lane\]"]
  set greater [pin_net $flag D]
  set near_flag [place_of $flag]
  set compares {}
  for {set bit 0} {$bit < 5} {incr bit} {
    set sum [register "u_level_memory.window_sum_r8\[$lane\]\[$bit\]"]
    set threshold [lindex $thresholds $bit]
    set place [centre_of [list $sum $threshold $flag]]
    set master [expr {$bit < 3 ? "sg13g2_xnor2_1" : "sg13g2_xor2_1"}]
    lappend compares [gate $master $place lane${lane}_bit${bit}_compare \
      [list A [pin_net $sum Q] B [pin_net $threshold Q]]]
  }
  lassign $compares equal0 equal1 equal2 differ3 differ4
  set low_unequal [gate sg13g2_nand3_1 $near_flag lane${lane}_low_unequal [list A $equal0 B $equal1 C $equal2]]
  set high_equal [gate sg13g2_nor2_1 $near_flag lane${lane}_high_equal [list A $differ3 B $differ4]]
  set high_unequal [gate sg13g2_inv_1 $near_flag lane${lane}_high_unequal [list A $high_equal]]
  set not_greater [gate sg13g2_inv_1 $near_flag lane${lane}_not_greater [list A $greater]]
  set at_least [gate sg13g2_o21ai_1 $near_flag lane${lane}_at_least \
    [list A1 $low_unequal A2 $high_unequal B1 $not_greater]]
  hook $flag D $at_least
}

# GHOST_THRESHOLD RESETS TO 9
# Bit 0 of the register takes 1 in reset: its data becomes the old data (the
# written bit, 0 in reset) ORed with the active-high bus reset. That reset is
# the gate behind the second stage of the register bus's reset synchronizer,
# which passes the pin in test mode. Its sense comes from the library: an
# inverting gate gives the active-high reset, a buffering one the active-low
# reset, which takes an inverter on the data and a NAND2 instead.
set bank_bit [register "u_regbank.ghost_threshold\[0\]"]
set stage [register "u_axil_reset.sync_stages\[1\]"]
set reset_gate ""
foreach iterm [[pin_net $stage Q] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst findITerm CLK] eq "NULL" && [$inst findITerm GATE_N] eq "NULL"} {
    set reset_gate $inst
    set reset_pin [[$iterm getMTerm] getName]
  }
}
if {$reset_gate eq ""} {
  error "eco: no gate follows [$stage getName]"
}
set reset_net [[$reset_gate getFirstOutput] getNet]
set edges {}
foreach arc_set [[lindex [get_lib_cells */[[$reset_gate getMaster] getName]] 0] timing_arc_sets] {
  if {[[$arc_set from] name] ne $reset_pin} continue
  foreach arc [$arc_set timing_arcs] {
    lappend edges "[$arc from_edge_name] [$arc to_edge_name]"
  }
}
set edges [lsort -unique $edges]
if {$edges eq [list "fall rise" "rise fall"]} {
  set sense negative_unate
} elseif {$edges eq [list "fall fall" "rise rise"]} {
  set sense positive_unate
} else {
  error "eco: [$reset_gate getName] is neither inverting nor buffering from $reset_pin ($edges)"
}
puts $eco_report "bus reset: [$reset_net getName], from [$reset_gate getName]/$reset_pin, $sense"

set data [pin_net $bank_bit D]
set near_bit [place_of $bank_bit]
if {$sense eq "negative_unate"} {
  set none [gate sg13g2_nor2_1 $near_bit bank_bit0_none [list A $data B $reset_net]]
  set reset_value [gate sg13g2_inv_1 $near_bit bank_bit0_data [list A $none]]
} else {
  set data_low [gate sg13g2_inv_1 $near_bit bank_bit0_data_low [list A $data]]
  set reset_value [gate sg13g2_nand2_1 $near_bit bank_bit0_data [list A $data_low B $reset_net]]
}
hook $bank_bit D $reset_value

# SPARES STAY AS THEY ARE
foreach inst $used_spares {
  $inst setDoNotTouch 1
}

# INCREMENTAL ROUTE
# Only the nets whose pins changed lose their wires.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $eco_report "rerouted net [$net getName]: [join [dict get $net_changes [$net getName]] {, }]"
}
global_route -end_incremental
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]

puts $eco_report [format "spares used     %d" [llength $used_spares]]
puts $eco_report [format "nets touched    %d" [llength $touched_nets]]
puts $eco_report [format "router violations %d" $violations]
puts $eco_report [format "antenna nets    %d" $antenna_nets]
close $eco_report
if {$violations || $antenna_nets} {
  error "eco: $violations router violations and $antenna_nets antenna nets"
}

write_summary $out_dir/summary.rpt eco none
write_db $out_dir/fill.odb
