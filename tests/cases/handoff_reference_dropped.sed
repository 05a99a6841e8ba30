# port delays counted from the clock at the port, not from the mean register arrival
s/ -reference_pin \[get_pins {[^}]*}\]//
