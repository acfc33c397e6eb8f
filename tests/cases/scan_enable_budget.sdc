# The tester drives scan_en 39 ns into the 40 ns shift period, which leaves
# its tree no time once the clock uncertainty is taken.
set_input_delay {*}[at_mean_arrival clk_shift] -max 39.0 [get_ports scan_en]
