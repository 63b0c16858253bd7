# DEF to GDS in KLayout, with the cells' own layouts merged in

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The LEF paths in the technology file count from the DEF's folder, so every LEF is named in full.
# A DEF read without its technology LEF loses its vias, with no more than a warning.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions would land on spare layer numbers
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: {def_file} has no cell {top}")

# Cells from the LEF abstracts are emptied and take their drawn layouts from the cell libraries.
# Vias stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in cells.split():
    layout.read(library)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

allowed = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None
missing = [cell.name for cell in merged.each_cell()
           if cell.is_empty() and cell.name != top and not (allowed and allowed.match(cell.name))]
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, first {missing[0]}")

# Pin shapes
# The DEF reader puts the top's pins on datatype 251, and the DRC deck reads metal on datatype 0 only,
# so the pins are copied there.
pin_datatype = 251
for index in list(merged.layer_indexes()):
    info = merged.get_info(index)
    if info.datatype == pin_datatype:
        drawn = merged.layer(info.layer, 0)
        merged_top.shapes(drawn).insert(merged_top.shapes(index), pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths)

empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
print(f"merge_gds: {merged.cells()} cells, {len(empty)} without layout ({', '.join(sorted(set(empty)))})")
merged.write(out)
