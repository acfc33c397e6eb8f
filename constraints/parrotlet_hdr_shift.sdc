# CLOCKS
# During shift the tester drives one 25 MHz clock into both clock ports, edge
# aligned, so a single clock covers both trees.
create_clock -name clk_shift -period 40.0 [get_ports {clk_core clk_axil}]

set_clock_uncertainty -setup 1.2 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode holds the scan enable high, so every scan flop loads its chain input.
set_case_analysis 1 [get_ports scan_en]
# Test mode high bypasses the reset synchronizers, so the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival clk_shift]

set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$shift_outside -max 10.0 $tester_inputs
set_input_delay {*}$shift_outside -min 0.0 $tester_inputs
set_output_delay {*}$shift_outside -max 10.0 [all_outputs]
set_output_delay {*}$shift_outside -min 0.0 [all_outputs]
