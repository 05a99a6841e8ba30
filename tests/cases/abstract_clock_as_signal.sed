# the core clock pin without its clock use
/^  PIN clk_core$/,/^  END clk_core$/ s/USE CLOCK/USE SIGNAL/
