source flow/settings.tcl
set_thread_count $threads

read_db $stage_input

# CORNERS
# Setup is repaired at the slow corner, hold at the fast one, and the clock
# slew is judged at the typical one, so every stage from the clock tree on
# loads all three.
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

# MODES
# Both modes are timed together. In shift mode the scan chains and the reset
# pins, which bypass their synchronizers, are paths that need hold repair.
read_sdc -mode func $func_sdc
set_mode shift
dict for {corner libraries} $corner_libraries {
  define_scene shift_$corner -mode shift -liberty $libraries
}
read_sdc -mode shift $shift_sdc
set_mode func

# POWER-AWARE STEPS
# The settings say whether the steps price power; the tool layer's hook holds
# the commands, which last one session, so every stage sources it.
if {$power_aware_steps} {
  source $::env(POWER_STEPS_HOOK)
}

source $rc_settings
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# WIRE CORNERS
# Each scene's estimates take its corner's wire capacitance, in both modes.
set rc_file [open $rc_settings]
set rc_lines [split [read $rc_file] \n]
close $rc_file
dict for {corner scale} $wire_scales {
  foreach line $rc_lines {
    set at [lsearch -exact $line -capacitance]
    if {[string match "#*" [string trim $line]] || $at < 0} continue
    lset line $at+1 [expr {[lindex $line $at+1] * $scale}]
    foreach scene [list $corner shift_$corner] {
      {*}$line -corner $scene
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STAGE SUMMARY
# Timing is left out where the stage has no parasitics worth timing.
proc write_summary {path stage parasitics} {
  set report [open $path w]
  puts $report [format "%-26s %s" stage $stage]
  puts $report [format "%-26s %s" parasitics $parasitics]

  if {$parasitics ne "none"} {
    foreach {mode scene_prefix} {func "" shift shift_} {
      foreach {check side corner} {setup max slow setup max fast hold min slow hold min fast} {
        set scene $scene_prefix$corner
        set wns [worst_slack -$side -scene $scene]
        set tns [total_negative_slack -$side -scene $scene]
        puts $report [format "%-26s %9.3f ns" "$check wns ($mode $corner)" $wns]
        puts $report [format "%-26s %9.3f ns" "$check tns ($mode $corner)" $tns]
      }
    }
  }

  set cells 0
  set cell_area 0.0
  set clock_cells 0
  set fillers 0
  set decaps 0
  set decap_area 0.0
  set diodes 0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getName] in [dict keys $::decap_cells]} {
      incr decaps
      set decap_area [expr {$decap_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      incr fillers
      continue
    }
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr clock_cells
        break
      }
    }
  }
  set core [$::block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($::dbu * $::dbu)}]

  puts $report [format "%-26s %9d" "standard cells" $cells]
  puts $report [format "%-26s %9d" "  driving clock nets" $clock_cells]
  puts $report [format "%-26s %9d" "  antenna diodes" $diodes]
  puts $report [format "%-26s %9d" "decap cells" $decaps]
  puts $report [format "%-26s %11.1f um2" "decap area" $decap_area]
  puts $report [format "%-26s %9d" "filler cells" $fillers]
  puts $report [format "%-26s %11.1f um2" "standard cell area" $cell_area]
  puts $report [format "%-26s %9.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $report
}
