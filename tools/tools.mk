# synthesis: gatesyn, by the script beside this file
SYNTHESIZE = gatesyn tools/synth.tcl
CELLS_BY_MODULE = python3 tools/cell_counts.py

# floorplan, scan, placement and later stages: laypnr, on the OpenROAD scripts in flow/
LAYOUT = laypnr -exit

# layout pictures: OpenROAD's own viewer, headless
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
