set stage_input $::env(FLOW_DIR)/floorplan/floorplan.odb
source flow/open_stage.tcl
set out_dir $flow_dir/scan
file mkdir $out_dir
set db [ord::get_db]

# SCAN TWINS
# Each flop is rebuilt as its scan twin under the same name, so the netlist
# still pairs with the RTL register by register. The shift enable goes to
# every twin now. Until the chains are stitched, each scan input reads the
# flop's own output, so a shift holds the flop.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable

  set output [$twin findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$twin findITerm SCD] connect [$output getNet]
  dict incr swapped $master_name
}

# CHECKS
set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "scan swap: $plain flops are left without a scan twin"
}

# RESULTS
set report [open $out_dir/scan_swap.rpt w]
dict for {master_name count} $swapped {
  puts $report [format "%-18s -> %-18s %6d" $master_name [dict get $scan_twins $master_name] $count]
}
puts $report [format "%-40s %6d" "flops swapped" [tcl::mathop::+ 0 {*}[dict values $swapped]]]
close $report

write_db $out_dir/scan_swap.odb
write_def $out_dir/scan_swap.def
