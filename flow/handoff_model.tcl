source flow/settings.tcl
source flow/handoff_ports.tcl
set_thread_count $threads

set corner      $::env(HANDOFF_CORNER)
set handoff_dir $flow_dir/handoff
set check_dir   $flow_dir/handoff_check
set work_dir    $check_dir/model_$corner
file mkdir $work_dir

# LIBRARIES
# The kit's cells of this corner drive the inputs, and the block is its
# abstract and timing model alone, as the SoC will time it.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $handoff_dir/$design_top.lef
set suffixes [dict get $corner_suffixes $corner]
foreach lib $slow_liberty {
  set column [string match RM_* [file tail $lib]]
  read_liberty [string map [list $slow_suffix [lindex $suffixes $column]] $lib]
}
read_liberty $handoff_dir/${design_top}_$corner.lib

# WRAPPER
# A top with the block's ports, declared as in the hand-off netlist.
set file [open $handoff_dir/$design_top.v r]
set text [read $file]
close $file
set declarations {}
set connections {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
  lappend declarations "  $direction [string trim $range] $name;"
  lappend connections ".$name\($name\)"
}
if {![llength $connections]} {
  error "handoff model: no ports in $handoff_dir/$design_top.v"
}
set file [open $work_dir/model_top.v w]
puts $file "module model_top ([join [lmap item $connections {regsub {^\.(\w+).*} $item {\1}}] {, }]);"
puts $file [join $declarations \n]
puts $file "  $design_top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $work_dir/model_top.v
link_design model_top

# CONSTRAINTS
# The block's own constraints without the reset pins' bounds, which the models
# leave out, and with each port budget counted from the block's clock pin. The
# tree's delay to the reference register, from the flat timing of the same
# corner, moves into the port delay: inputs arrive that much later and outputs
# are required that much later. The source latency stays with the clock, so it
# is taken off the arrival at the reference register.
set references {}
set file [open $check_dir/func_$corner.reference.tsv r]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line \t] pin clock early late
  dict set references $pin [list $clock $early $late]
}
close $file

set file [open $handoff_dir/${design_top}_func.sdc r]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set text [drop_latency_free_bounds $text]
set source_latency {}
foreach {match side value clock} [regexp -all -inline -line \
    {^set_clock_latency -source -(early|late) (\S+) \[get_clocks \{(\w+)\}\]} $text] {
  dict set source_latency $clock $side $value
}
set lines {}
foreach line [split $text \n] {
  if {[string match "current_design *" $line]} {
    continue
  }
  # A multicycle path between registers inside the block has no cell on
  # the model's side, and no port arc crosses it.
  if {[string match "set_multicycle_path *" $line] && ![string match "*get_ports*" $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
        -> command kind value before pin after]} {
    if {![dict exists $references $pin]} {
      error "handoff model: no clock arrival for $pin"
    }
    lassign [dict get $references $pin] clock early late
    set side [expr {[string match "*-max*" $before] ? "late" : "early"}]
    set tree [expr {$side eq "late" ? $late : $early}]
    if {[dict exists $source_latency $clock $side]} {
      set tree [expr {$tree - [dict get $source_latency $clock $side]}]
    }
    set value [expr {$kind eq "input" ? $value + $tree : $value - $tree}]
    set line [format "%s %.4f %s %s" $command $value $before $after]
  }
  lappend lines $line
}
set file [open $work_dir/model_func.sdc w]
puts $file [join $lines \n]
close $file
read_sdc $work_dir/model_func.sdc

# PORT SLACK
write_port_slack $check_dir/model_$corner.ports.tsv
