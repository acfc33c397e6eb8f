source flow/settings.tcl
source flow/handoff_ports.tcl
set_thread_count $threads

set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)
set handoff_dir $flow_dir/handoff
set check_dir   $flow_dir/handoff_check
file mkdir $check_dir

# NETLIST
# The hand-off netlist is linked against the kit's views of this corner, as
# the SoC's own timing will read it.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set suffixes [dict get $corner_suffixes $corner]
foreach lib $slow_liberty {
  set column [string match RM_* [file tail $lib]]
  read_liberty [string map [list $slow_suffix [lindex $suffixes $column]] $lib]
}
read_verilog $handoff_dir/$design_top.v
link_design $design_top

# PARASITICS AND CONSTRAINTS
read_spef $handoff_dir/${design_top}_$corner.spef
read_sdc $handoff_dir/${design_top}_$mode.sdc

# TIMING
set reports $check_dir/${mode}_$corner
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $reports.annotation.rpt w]
puts -nonewline $file $annotation
close $file

# A driver without parasitics is allowed only on a net without loads, such as
# a clock leaf buffer that drives no register.
set unannotated_loads 0
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  # An unread input port has no net, and so no load.
  set driver [get_pins -quiet $pin]
  if {[llength $driver]} {
    set net [get_nets -of_objects $driver]
  } else {
    get_ports $pin
    set net [get_nets -quiet $pin]
  }
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    puts "driver $pin has [llength $loads] loads and no parasitics"
    incr unannotated_loads
  }
}

check_setup -verbose > $reports.check_setup.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports.hold.rpt

# PORT SLACK
# Worst setup and hold slack through each port, and the early and late clock
# arrival at each register that the port budgets count from. The functional
# figures are held against the timing model of this corner, and the shift
# figures give the SoC its shift budgets.
write_port_slack $reports.ports.tsv

set file [open $handoff_dir/${design_top}_$mode.sdc r]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set references {}
foreach line [split $text \n] {
  if {[regexp -- {-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $pin $clock
  }
}
set file [open $reports.reference.tsv w]
puts $file "pin\tclock\tearly_ns\tlate_ns"
# The capture runs its command in a scope of its own, so the pin goes in as
# a value.
dict for {pin clock} $references {
  with_output_to_variable arrival [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $arrival -> early late]} {
    error "handoff check: no rising arrival of $clock at $pin"
  }
  puts $file [join [list $pin $clock $early $late] \t]
}
close $file

set summary [open $reports.summary.rpt w]
puts $summary [format "%-8s %s" mode $mode]
puts $summary [format "%-8s %s" corner $corner]
puts $summary [format "%-8s %9.3f ns" setup [worst_slack -max]]
puts $summary [format "%-8s %9.3f ns" hold [worst_slack -min]]
close $summary

# RESET PINS
# The timing models leave the reset pins out, so the SoC gets their delays
# from here: to each synchronizer input, and, on the pin's fall, through the
# asynchronous clears to every output. This runs last, because it lifts the
# hold false path and lets the timer through clear pins, which the figures
# above must not see.
if {$mode eq "func"} {
  set reset_ports [latency_free_ports $text]
  if {![llength $reset_ports]} {
    error "handoff check: no reset pins in ${design_top}_$mode.sdc"
  }
  set register_pins [lmap pin [concat [all_registers -data_pins] [all_registers -async_pins]] {get_full_name $pin}]
  set synchronizers {}
  foreach port $reset_ports {
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_full_name [$end pin]]
      if {$pin in $register_pins} {
        dict lappend synchronizers $port $pin
      }
    }
  }

  set sta_preset_clear_arcs_enabled 1
  unset_path_exceptions -hold -from [get_ports $reset_ports]
  set file [open $reports.resets.tsv w]
  puts $file "pin\ttarget\tkind\tmin_ns\tmax_ns"
  foreach port $reset_ports {
    set arrivals {}
    foreach delay {min max} {
      if {[dict exists $synchronizers $port]} {
        foreach end [find_timing_paths -from [get_ports $port] -to [get_pins [dict get $synchronizers $port]] \
                       -unconstrained -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
          dict set arrivals [list [get_full_name [$end pin]] synchronizer] $delay [sta::time_sta_ui [$end data_arrival_time]]
        }
      }
      foreach end [find_timing_paths -fall_from [get_ports $port] -to [all_outputs] \
                     -unconstrained -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
        dict set arrivals [list [get_full_name [$end pin]] output] $delay [sta::time_sta_ui [$end data_arrival_time]]
      }
    }
    dict for {target times} $arrivals {
      set row [list $port {*}$target]
      foreach delay {min max} {
        if {[dict exists $times $delay]} {
          lappend row [format %.4f [dict get $times $delay]]
        } else {
          lappend row -
        }
      }
      puts $file [join $row \t]
    }
  }
  close $file
}

if {$unannotated_loads} {
  error "handoff check: $unannotated_loads loaded nets have no parasitics in ${design_top}_$corner.spef"
}
