set clock_tree_built 1
set stage_input $::env(FLOW_DIR)/repair/repair.odb
source flow/open_backend.tcl
set out_dir $::env(CONGESTION_DIR)
file mkdir $out_dir

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $out_dir/route.guide -allow_congestion -verbose

set file [open $out_dir/layers.tsv w]
puts $file "layer\tdirection\tpitch_um\tadjustment"
foreach layer [lrange [list Metal1 Metal2 Metal3 Metal4 Metal5] 1 end] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getDirection] eq "VERTICAL" ? $track_x : $track_y}]
  set adjustment [expr {[dict exists $route_adjustments $layer] ? [dict get $route_adjustments $layer] : 0.0}]
  puts $file "$layer\t[string tolower [$tech_layer getDirection]]\t$pitch\t$adjustment"
}
close $file
