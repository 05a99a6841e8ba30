# an obstruction on TopMetal2, which belongs to the top
/^  OBS$/a\
    LAYER TopMetal2 ;\
      RECT 0.000 0.000 100.000 100.000 ;
