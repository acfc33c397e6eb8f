set stage_input $::env(FLOW_DIR)/stitch/stitched.odb
source flow/open_stage.tcl
set out_dir $::env(SCAN_SIM_DIR)
file mkdir $out_dir

# A test may break a chain on purpose before the netlist is written.
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# PHYSICAL-ONLY CELLS
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $out_dir/stitched.v
