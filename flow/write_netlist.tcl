set stage_input $::env(FLOW_DIR)/global_place/global_place.odb
source flow/open_stage.tcl
set out_dir $flow_dir/placed_netlist
file mkdir $out_dir

# PHYSICAL-ONLY CELLS
# Fill, decap, tap and antenna cells carry no logic and are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}

# NETLIST
write_verilog -remove_cells $physical_only $out_dir/global_place.v
