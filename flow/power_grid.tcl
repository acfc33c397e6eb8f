set stage_input $::env(FLOW_DIR)/scan/scan_swap.odb
source flow/open_stage.tcl
set out_dir $flow_dir/grid
file mkdir $out_dir

# SUPPLY NETS
# The SRAMs' periphery and array supplies both join the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails go straight up to the TopMetal1 straps, which are also the
# block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# MACRO GRIDS
# The line macros stand rotated, so their Metal4 supply bars run east-west
# under the core straps, which join them by via stacks on every crossing.
define_pdn_grid -name line_macros -macro -cells $line_master -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid line_macros -layers {Metal4 TopMetal1}

# An unrotated level memory's Metal4 bars run north-south like the straps and
# never cross them, so Metal5 stripes cross the bars and meet the core straps
# above. A rotated one is joined as the line macros are.
set level_rotated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $level_master && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    set level_rotated 1
  }
}
define_pdn_grid -name level_memory -macro -cells $level_master -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
if {$level_rotated} {
  add_pdn_connect -grid level_memory -layers {Metal4 TopMetal1}
} else {
  add_pdn_stripe -grid level_memory -layer Metal5 -width $level_stripe_width -pitch $level_stripe_pitch -offset [expr {$level_stripe_pitch / 2.0}]
  add_pdn_connect -grid level_memory -layers {Metal4 Metal5}
  add_pdn_connect -grid level_memory -layers {Metal5 TopMetal1}
}

pdngen

# CHECKS
# Every supply pin of every instance must sit on a supply net, and each net
# must form one connected grid. Cells are not placed yet, so the grid check
# looks at the straps, rails and macros alone.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "power grid: $open_pins supply pins are unconnected"
}
check_power_grid -net VDD -floorplanning -error_file $out_dir/VDD.errors
check_power_grid -net VSS -floorplanning -error_file $out_dir/VSS.errors

write_db $out_dir/grid.odb
write_def $out_dir/grid.def
