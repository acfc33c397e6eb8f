# SHADOW REGISTERS
# The shadows load only on the edge that takes the first pair of a frame, with
# the pipeline empty, so front R2 and R4 and back R2 first load two or more
# edges later. These paths get two core cycles, and hold stays at the launch
# edge. make shadow-hold asserts this at every load of the shadows.
set gain_shadows [get_cells {u_shadows.frame_gain[*]$_DFF_P_}]
set threshold_shadows [get_cells {u_shadows.frame_thresholds[*]$_DFF_P_}]
set front_scaled [get_cells {g_lane[*].u_lane.u_front_eval.r2_scaled[*]$_DFF_P_}]
set back_scaled [get_cells {g_lane[*].u_lane.u_back_eval.r2_scaled[*]$_DFF_P_}]
set front_bounds [get_cells {g_lane[*].u_lane.u_innovation.r4_bound[*][*]$_DFF_P_}]

# gain to front R2
set_multicycle_path -setup 2 -from $gain_shadows -to $front_scaled
set_multicycle_path -hold 1 -from $gain_shadows -to $front_scaled

# gain to back R2
set_multicycle_path -setup 2 -from $gain_shadows -to $back_scaled
set_multicycle_path -hold 1 -from $gain_shadows -to $back_scaled

# thresholds to front R4
set_multicycle_path -setup 2 -from $threshold_shadows -to $front_bounds
set_multicycle_path -hold 1 -from $threshold_shadows -to $front_bounds
