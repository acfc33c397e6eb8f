# The model gives one stream output far more setup slack than the flat timing.
s/^\(state_out_tdata\[0\]\toutput\t\)[^\t]*/\19.9999/
