# Leaves 10 to 19 of each tree drop out of the power table.
/^clkbuf_leaf_1[0-9]_/d
