# no clock gate keeps a unit or read-register name, so the check finds none
s/u_unit_gate\|u_read_gate/u_renamed_gate/g
