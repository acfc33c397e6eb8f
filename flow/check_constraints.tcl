source flow/settings.tcl
set_thread_count $threads
set mode $::env(CHECK_MODE)
set out_dir $flow_dir/timing

read_db $flow_dir/placed/placed.odb
foreach lib $slow_liberty {
  read_liberty $lib
}
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
source $rc_settings
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# The timer also lists an endpoint that only an asynchronous pin reaches,
# where a set_max_delay bounds it. Such an endpoint counts as constrained
# when its worst path has a finite slack.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set bounded {}
set listing 0
foreach line [split $setup_text \n] {
  if {[string match "*unconstrained endpoint*" $line]} {
    set listing 1
    continue
  }
  if {!$listing || ![string match "  *" $line]} {
    set listing 0
    continue
  }
  set pin [string trim $line]
  if {[string first / $pin] >= 0} {
    set endpoint [get_pins $pin]
  } else {
    set endpoint [get_ports $pin]
  }
  if {[catch {find_timing_paths -to $endpoint -path_delay max} paths]} {
    set paths {}
  }
  if {[llength $paths] && [[lindex $paths 0] slack] < 1e29} {
    lappend bounded $pin
  } else {
    lappend unconstrained $pin
  }
}

set report [open $out_dir/constraints_$mode.rpt w]
puts $report "mode $mode"
puts $report "endpoints bounded by set_max_delay alone: [llength $bounded]"
foreach pin $bounded {
  puts $report "  $pin"
}
puts $report "unconstrained endpoints: [llength $unconstrained]"
foreach pin $unconstrained {
  puts $report "  $pin"
}
close $report

if {[llength $unconstrained]} {
  error "constraints $mode: [llength $unconstrained] endpoints are unconstrained"
}
