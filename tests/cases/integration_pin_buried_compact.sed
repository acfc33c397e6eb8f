# A Metal2 obstruction covers the south pin state_in_tdata[0] of the compact
# derivative and its corridor.
/^  OBS$/a\
    LAYER Metal2 ;\
     RECT  338.5 0 339.3 2 ;
