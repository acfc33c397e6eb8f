source flow/settings.tcl
set out_dir $flow_dir/picture
file mkdir $out_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $flow_dir/placed/placed.def

# The Metal1 rails would hide the cells.
save_image -width 640 -display_option {Layers/Metal1 false} $out_dir/placed.png
