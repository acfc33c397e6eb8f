source flow/settings.tcl
set_thread_count $threads

read_db $stage_input
foreach lib $slow_liberty {
  read_liberty $lib
}
read_sdc $func_sdc

# POWER-AWARE STEPS
# The settings say whether the steps price power; the tool layer's hook holds
# the commands, which last one session, so every stage sources it.
if {$power_aware_steps} {
  source $::env(POWER_STEPS_HOOK)
}
source $rc_settings
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# WIRE CORNER
# Stages before the clock tree time the slow corner alone, so the estimates
# take its maximum wire capacitance.
set rc_file [open $rc_settings]
foreach line [split [read $rc_file] \n] {
  set at [lsearch -exact $line -capacitance]
  if {[string match "#*" [string trim $line]] || $at < 0} continue
  lset line $at+1 [expr {[lindex $line $at+1] * [dict get $wire_scales slow]}]
  {*}$line
}
close $rc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
