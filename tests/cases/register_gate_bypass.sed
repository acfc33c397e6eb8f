# One gain flop of the register bank and one of its shadows are clocked straight from their clock ports.
/u_regbank\.gain\[3\]\$_/,/;/s/\.CLK([^)]*)/.CLK(clk_axil)/
/u_shadows\.frame_gain\[3\]\$_/,/;/s/\.CLK([^)]*)/.CLK(clk_core)/
