# $path gets the worst setup and hold slack through every port that is no
# clock source, "-" where no path is timed. Hold through an input is the worst
# min slack of the paths from it, and through an output that of the paths to it.
proc write_port_slack {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set file [open $path w]
  puts $file "port\tdirection\tsetup_ns\thold_ns"
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list [get_full_name $port] $direction]
    foreach delay {max min} {
      set slack ""
      foreach end [find_timing_paths $side $port -path_delay $delay] {
        set value [sta::time_sta_ui [$end slack]]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack eq ""} {
        lappend row -
      } else {
        lappend row [format %.4f $slack]
      }
    }
    puts $file [join $row \t]
  }
  close $file
}

# Ports bounded by a delay that ignores clock latency, such as the resets, in
# the text of an SDC file whose continued lines are joined.
proc latency_free_ports {text} {
  set ports {}
  foreach line [regexp -all -inline -line {^set_max_delay .*-ignore_clock_latency.*$} $text] {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      lappend ports $port
    }
  }
  return [lsort -unique $ports]
}

# The text of an SDC file without the bounds and exceptions of those ports.
proc drop_latency_free_bounds {text} {
  set reset_ports [latency_free_ports $text]
  set lines {}
  foreach line [split $text \n] {
    set ports {}
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      lappend ports $port
    }
    set reset_only [expr {[llength $ports] > 0}]
    foreach port $ports {
      if {$port ni $reset_ports} {
        set reset_only 0
      }
    }
    if {$reset_only && [regexp {^set_(max_delay|false_path) } $line]} {
      continue
    }
    lappend lines $line
  }
  return [join $lines \n]
}
