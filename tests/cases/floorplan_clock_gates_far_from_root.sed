# every clock gate moved to the north-west, far from the clock port
/^    - [^ ]* sg13g2_slgcp_1 /s/( -*[0-9]* -*[0-9]* )/( 100000 1500000 )/
