import os
import re

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
cells_gds = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# the technology's LEF/DEF options, with every path absolute so that vias and cells resolve.
# The kit's map puts pin shapes on datatype 2 beside the drawn metal, and their names on
# datatype 25, where its LVS deck looks for them.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + \
    [f"{sram}/lef/{macro}.lef" for macro in macros]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the DEF's fill shapes come in a cell of their own, which is flattened into the top cell, so that the GDS
# holds the database's cells and nothing else
for index in list(top.each_child_cell()):
    if layout.cell(index).name == f"{top.name}_DEF_FILL":
        for instance in list(top.each_inst()):
            if instance.cell_index == index:
                instance.flatten()
        layout.delete_cell(index)

# the cells' own layouts replace the abstracts that the LEF views left; vias are drawn already
abstracts = {layout.cell(index).name: index for index in top.each_child_cell()
             if not layout.cell(index).name.startswith("VIA_")}
for path in [cells_gds] + [f"{sram}/gds/{macro}.gds" for macro in macros]:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in abstracts:
            continue
        target = layout.cell(abstracts.pop(cell.name))
        target.clear()
        target.copy_tree(cell)

# KLayout ends with status 0 on sys.exit, so a fault is raised instead
if abstracts:
    raise RuntimeError(f"stream: no layout for {', '.join(sorted(abstracts))}")

# every port of the DEF has its label
with open(def_file) as source:
    ports = next(int(match.group(1)) for match in map(re.compile(r"PINS (\d+) ;").match, source) if match)
labels = set()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 25:
        labels.update(shape.text_string for shape in top.shapes(index).each() if shape.is_text())
if len(labels) != ports:
    raise RuntimeError(f"stream: {len(labels)} pin labels for the {ports} ports of the DEF")

# no write times in the library and cell headers, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"stream: wrote {gds_file} with {len(list(top.each_inst()))} instances and {len(labels)} pin labels")
