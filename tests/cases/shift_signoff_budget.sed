s/^\(sdc\tset_input_delay\t\)10\.000000\(\t.*-max\t.*ports:pix_in_tdata\[3\]\)$/\19.000000\2/
