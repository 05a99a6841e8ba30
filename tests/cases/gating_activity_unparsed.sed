# a line of a form the check does not know
1a set_power_activity -input -activity 0.1
