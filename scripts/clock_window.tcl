source flow/settings.tcl
set_thread_count $threads
set final_dir $flow_dir/final
set out_dir $::env(CLOCK_WINDOW_DIR)
file mkdir $out_dir

# One corner a session, so that the port budgets count from this corner's
# own mean clock arrival, as in sign-off.
set corner $::env(CLOCK_WINDOW_CORNER)
set suffixes [dict get $corner_suffixes $corner]
foreach lib $slow_liberty {
  set column [string match RM_* [file tail $lib]]
  read_liberty [string map [list $slow_suffix [lindex $suffixes $column]] $lib]
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $final_dir/final.def
read_spef $final_dir/final_$corner.spef
set clock_tree_built 1
read_sdc $func_sdc

set clocks {clk_core clk_axil}
set crossings {clk_core clk_axil clk_axil clk_core}
set checks {setup max hold min}
set table [open $out_dir/window_$corner.tsv w]

proc ns {time} {
  format %.6f [sta::time_sta_ui $time]
}

proc row {args} {
  puts $::table [join $args \t]
}

proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# A path under a bare delay limit, such as a reset pin's, has no clock.
proc launch_clock {path} {
  if {[$path is_path_delay]} {
    return ""
  }
  get_name [get_property $path startpoint_clock]
}

proc capture_clock {path} {
  if {[$path is_path_delay]} {
    return ""
  }
  get_name [get_property $path endpoint_clock]
}

# kind state check launch capture slack startpoint endpoint
proc path_row {kind state check launch capture path} {
  if {$path eq ""} {
    error "clock window: no $kind $check path from $launch to $capture ($state)"
  }
  row $kind $state $check $launch $capture [ns [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  return [sta::time_sta_ui [$path slack]]
}

# PORTS BY CLOCK
# A port belongs to the clock its own delay names. Ports that case analysis
# holds have no path and belong to none.
foreach clock $clocks {
  set inputs($clock) {}
  set outputs($clock) {}
}
foreach port [all_inputs] {
  set path [worst_path -from $port -path_delay max]
  if {$path ne "" && [launch_clock $path] in $clocks} {
    lappend inputs([launch_clock $path]) $port
  }
}
foreach port [all_outputs] {
  set path [worst_path -to $port -path_delay max]
  if {$path ne "" && [capture_clock $path] in $clocks} {
    lappend outputs([capture_clock $path]) $port
  }
}
foreach clock $clocks {
  if {![llength $inputs($clock)] || ![llength $outputs($clock)]} {
    error "clock window: $clock times no input or no output port"
  }
  row ports $clock [llength $inputs($clock)] [llength $outputs($clock)]
}

# Worst crossing each way, worst path inside each clock, and worst path
# through a port to or from its own clock, in one state of the constraints.
proc measure {state} {
  set worst {}
  foreach {check side} $::checks {
    foreach {launch capture} $::crossings {
      set path [worst_path -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side]
      dict set worst $check,$launch [path_row crossing $state $check $launch $capture $path]
    }
    foreach clock $::clocks {
      path_row same_clock $state $check $clock $clock \
        [worst_path -from [get_clocks $clock] -to [get_clocks $clock] -path_delay $side]
      path_row port_in $state $check $clock $clock \
        [worst_path -from $::inputs($clock) -to [get_clocks $clock] -path_delay $side]
      path_row port_out $state $check $clock $clock \
        [worst_path -from [get_clocks $clock] -to $::outputs($clock) -path_delay $side]
    }
  }
  return $worst
}

# AS CONSTRAINED
measure constrained

# Each crossing path in full, with its launch and capture edges and the
# uncertainty it is charged, and the worst path of any kind to its endpoint,
# which is the one the sign-off's table lists.
set path_report [open $out_dir/paths_$corner.rpt w]
foreach {check side} $checks {
  foreach {launch capture} $crossings {
    set path [worst_path -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side]
    set endpoint [get_property $path endpoint]
    sta::redirect_string_begin
    report_checks -from [get_clocks $launch] -to $endpoint -path_delay $side -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 4
    set text [sta::redirect_string_end]
    puts $path_report $text

    set edges {}
    set uncertainty ""
    foreach line [split $text \n] {
      if {[regexp {^\s*\S+\s+(\S+)\s+clock clk_\w+ \((rise|fall) edge\)} $line -> time]} {
        lappend edges $time
      } elseif {[regexp {^\s*(\S+)\s+\S+\s+(inter-clock|clock) uncertainty} $line -> uncertainty]} {
        set uncertainty [format %.6f [expr {abs($uncertainty)}]]
      }
    }
    if {[llength $edges] != 2 || $uncertainty eq ""} {
      error "clock window: cannot read the edges of the $check path from $launch to $capture"
    }
    row edges constrained $check $launch $capture {*}$edges $uncertainty

    set any [worst_path -to $endpoint -path_delay $side]
    row endpoint constrained $check $launch $capture [ns [$any slack]] \
      [get_full_name [get_property $any startpoint]] [get_full_name $endpoint]
  }
}
close $path_report

# WINDOW REMOVED
# Each crossing falls back to its capture clock's own uncertainty.
foreach {launch capture} $crossings {
  unset_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup
  unset_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold
}
set open [measure unwindowed]

# TOLERATED SKEW
# clk_axil arriving late gives core to axil paths more setup and less hold,
# and axil to core paths the reverse.
set later [expr {min([dict get $open hold,clk_core], [dict get $open setup,clk_axil])}]
set earlier [expr {min([dict get $open setup,clk_core], [dict get $open hold,clk_axil])}]
row tolerance later [format %.6f $later]
row tolerance earlier [format %.6f $earlier]

# SKEW APPLIED
# clk_axil moved by each tolerance at its pin, so the bounding check must
# read zero and paths of one clock must not move.
set_clock_latency -source $later [get_clocks clk_axil]
measure later
set_clock_latency -source [expr {-$earlier}] [get_clocks clk_axil]
measure earlier

close $table
