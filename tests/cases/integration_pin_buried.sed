# A Metal2 obstruction covers the south pin state_in_tdata[0] and its corridor.
/^  OBS$/a\
    LAYER Metal2 ;\
     RECT  374.5 0 375.3 2 ;
