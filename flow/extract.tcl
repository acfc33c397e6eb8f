source flow/settings.tcl
set_thread_count $threads
set final_dir $flow_dir/final

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $final_dir/final.def

# EXTRACTION
# The cut resistances are the technology LEF's, as this fresh session reads
# them. The layout tool's own extractor gave short nets about 14% more
# capacitance than this one, which sign-off runs.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/final.spef

# CORNER FILES
# Each corner scales every capacitance through the C_UNIT line of the header.
# The extractor's time stamp gives way to a fixed date field, so that a
# rebuild writes the same files.
dict for {corner scale} $wire_scales {
  set source [open $final_dir/final.spef r]
  set target [open $final_dir/final_$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[lindex $line 0] eq "*DATE"} {
      puts $target {*DATE "none"}
      continue
    }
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
    error "extract: final.spef has no C_UNIT line"
  }
}
