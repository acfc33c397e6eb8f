/hdr_clock_gate u_arriving_gate/,/);/s/\.enable    (take)/.enable    (advance)/
