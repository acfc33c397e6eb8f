source flow/settings.tcl
set_thread_count $threads

set database_dir $::env(GRADE_BUDGET_DB)
set sdc $::env(GRADE_BUDGET_SDC)
set corner $::env(GRADE_BUDGET_CORNER)
set out_dir $::env(GRADE_BUDGET_DIR)
set margin $::env(GRADE_BUDGET_MARGIN)
foreach input [list $database_dir/final.def $database_dir/final_$corner.spef $sdc] {
  if {![file isfile $input]} {
    error "grade budget: no $input"
  }
}
file mkdir $out_dir

# LIBRARIES AND LAYOUT
# The open timer reads the final DEF, as the final stage's own corner timing
# does, because the layout tool's timer credits the common clock path of the
# port budgets differently.
set suffixes [dict get $corner_suffixes $corner]
foreach lib $slow_liberty {
  set column [string match RM_* [file tail $lib]]
  read_liberty [string map [list $slow_suffix [lindex $suffixes $column]] $lib]
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $database_dir/final.def
read_spef $database_dir/final_$corner.spef
set clock_tree_built 1
read_sdc $sdc

# SUMMARY
set summary [open $out_dir/summary_$corner.rpt w]
puts $summary "sdc $sdc"
puts $summary "database $database_dir"
puts $summary [format "setup wns %.4f ns tns %.4f ns" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "hold wns %.4f ns" [worst_slack -min]]

# PATHS BELOW THE MARGIN
# One path for every endpoint below the kept margin, in full with the clock
# paths, so that skew, cell and wire delay can be told apart. A table of the
# same paths gives their count and the distance from start to end.
set ::fields {input_pin slew capacitance fanout}

proc location {pin} {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_location {pin} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL"} {
    error "grade budget: no port [get_full_name $pin] in the layout"
  }
  lassign [$bterm getFirstPinLocation] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc point {pin} {
  if {[get_property $pin is_port]} {
    return [port_location $pin]
  }
  location $pin
}

proc write_paths {name} {
  set paths [find_timing_paths -path_delay max -slack_max $::margin -group_path_count 1000000 -endpoint_path_count 1]
  set table [open $::out_dir/$name.tsv w]
  puts $table [join {endpoint startpoint slack_ns distance_um} \t]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [point $start] x0 y0
    lassign [point $end] x1 y1
    set distance [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    puts $table [join [list [get_full_name $end] [get_full_name $start] [format %.4f [get_property $path slack]] $distance] \t]
  }
  close $table
  report_checks -path_delay max -slack_max $::margin -group_path_count 1000000 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $::fields -digits 4 > $::out_dir/$name.rpt
  return [llength $paths]
}

# CLOCK RELATIONS
# The worst paths of each pair of clocks, whatever their slack, give the
# derate's cost on each relation.
foreach launch {clk_core clk_axil} {
  foreach capture {clk_core clk_axil} {
    report_checks -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 100 \
      -endpoint_path_count 1 -format full_clock_expanded -fields $::fields -digits 4 > $out_dir/relation_${corner}_${launch}_$capture.rpt
  }
}

set margin_ns [format %.3f $margin]
puts $summary "endpoints below $margin_ns ns [write_paths paths_$corner]"

# Paths from the shadow registers, which load only at frame start, are left
# out of this second ranking. The exception lives in this session only, and
# the grade's constraints carry none.
set shadow_pins {}
foreach pin [get_pins -quiet u_shadows.*/CLK] {
  if {![string match *lgcp* [get_property [$pin instance] ref_name]]} {
    lappend shadow_pins $pin
  }
}
if {![llength $shadow_pins]} {
  error "grade budget: no shadow register clock pins"
}
set_false_path -setup -from $shadow_pins
puts $summary "endpoints below $margin_ns ns without shadow starts [write_paths paths_${corner}_no_shadows]"
close $summary

# CLOCK ARRIVALS
# Rising arrival at every flop's clock pin without the derates, which the
# budget charges on its own. Macros are clocked early on purpose and clock
# gates are tree cells, so both are left out.
unset_timing_derate
set table [open $out_dir/sinks_$corner.tsv w]
puts $table [join {clock pin early_ns late_ns} \t]
foreach clock {clk_core clk_axil} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match RM_* $master] || [string match *lgcp* $master]} continue
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "grade budget: no rising $clock arrival at [get_full_name $pin]"
    }
    puts $table [join [list $clock [get_full_name $pin] $early $late] \t]
  }
}
close $table
