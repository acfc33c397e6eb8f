source flow/settings.tcl
set_thread_count $threads

set final_dir   $flow_dir/final
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

read_db $final_dir/final.odb

# LEF ABSTRACT
# Every layer that the block uses, TopMetal1 included, is blocked over the
# whole die. The SoC may cross the block on TopMetal2 alone and drops its vias
# onto the TopMetal1 supply pins from there.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef

# NETLIST
# Fill and antenna cells carry no logic and are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff_dir/$design_top.v

# PARASITICS
# The extraction rules hold a single nominal model. The slow and fast files
# scale every capacitance through the C_UNIT line of the header, by the same
# factors that the sign-off timing applies to its wire corners.
set wire_scales {slow 1.12 typ 1.0 fast 0.88}
dict for {corner scale} $wire_scales {
  set source [open $final_dir/final.spef r]
  set target [open $handoff_dir/${design_top}_$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[lindex $line 0] eq "*C_UNIT"} {
      lassign $line keyword value unit
      puts $target [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "handoff: $final_dir/final.spef has no C_UNIT line"
  }
}

# CORNERS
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
dict for {corner scale} $wire_scales {
  read_spef -corner $corner $handoff_dir/${design_top}_$corner.spef
}

# MODES
# The parasitics are read first, so that the port budgets count from the
# register nearest the mean clock arrival of the routed trees over all three
# corners.
set clock_tree_built 1
read_sdc -mode func $func_sdc
set_mode shift
dict for {corner libraries} $corner_libraries {
  define_scene shift_$corner -mode shift -liberty $libraries
}
read_sdc -mode shift $shift_sdc
set_mode func

# CONSTRAINTS
# The writer names the slow library in every set_driving_cell line. That name
# is dropped, so each corner's own buffer drives the inputs.
foreach mode {func shift} {
  set path $handoff_dir/${design_top}_$mode.sdc
  write_sdc -mode $mode $path
  set file [open $path r]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
