# A core 40 um narrower and 30 um lower than the compact derivative's, on the
# same site and row grid. The netlist fills about 67.6% of it, so the
# floorplan must stop.
set die_area  {0 0 1949.28 1213.38}
set core_area {10.08 11.34 1939.20 1202.04}
