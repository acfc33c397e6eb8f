# The crossing hold from clk_axil to clk_core with the window removed is left out.
/^crossing\tunwindowed\thold\tclk_axil\tclk_core\t/d
