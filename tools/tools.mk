# synthesis: gatesyn, by the script beside this file
SYNTHESIZE = gatesyn tools/synth.tcl
CELLS_BY_MODULE = python3 tools/cell_counts.py

# floorplan, scan, placement and later stages: laypnr, on the OpenROAD scripts in flow/, with
# the hooks that read its own options, messages and checks
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit

# layout pictures: OpenROAD's own viewer, headless
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# extraction of the routed layout for hold repair and final timing: OpenROAD's own extractor, as the
# sign-off runs it, since the layout tool's extractor read 0.1 ns less setup slack than the sign-off
EXTRACT = openroad -exit -no_init -no_splash

# equivalence of the routed netlist and the RTL: eqcheck, on a reference that gatesyn writes
EQUIVALENCE = tools/equivalence.sh

# register-by-register equivalence of the routed netlist and the RTL: eqcheck with paired registers
EQUIVALENCE_PAIRED = tools/equivalence_paired.sh

# GDS merge: KLayout, on the script in flow/
STREAM = klayout -zz

# simulation: Poppy, four states, on the RTL or on a netlist with the kit's cell models
SIMULATE = tools/simulate.sh
