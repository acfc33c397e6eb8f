source flow/settings.tcl
set_thread_count $threads

read_db $stage_input
foreach lib $slow_liberty {
  read_liberty $lib
}
read_sdc $func_sdc
source $rc_settings
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
