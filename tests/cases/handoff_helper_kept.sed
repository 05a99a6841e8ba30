# the block's own form of a port delay, which needs the sign-off helper
s/-clock clk_core -reference_pin \[get_pins {[^}]*}\]/{*}$core_outside/
