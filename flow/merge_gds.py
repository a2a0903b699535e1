# ============================================================================
# merge_gds.py    Final DEF and cell layouts merged into one GDS
# ============================================================================

import re
import sys

import pya

# Arguments, set by klayout -rd
def_file = DEF_FILE
gds_file = GDS_FILE
tech_file = TECH_FILE
lef_files = LEF_FILES.split()
cell_gds_files = CELL_GDS_FILES.split()
allow_empty = re.compile(ALLOW_EMPTY)
top_name = TOP_NAME

# DEF with the platform's layer map
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge: no cell {top_name} in {def_file}")

# Cell layouts
library = pya.Layout()
for path in cell_gds_files:
    library.read(path)
drawn = {cell.name for cell in library.each_cell()}

# Cells that stand for LEF macros; the rest are vias made from the DEF
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

missing = []
emptied = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    cell.clear()
    if cell.name in drawn:
        cell.copy_tree(library.cell(library.cell_by_name(cell.name)))
    elif allow_empty.fullmatch(cell.name):
        # The SRAM abstracts ship without a layout, so their cells stay
        # empty and are read as black boxes
        emptied.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    sys.exit(f"merge: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")

layout.write(gds_file)
print(f"merge: wrote {gds_file}, {len(emptied)} empty macro cells: {sorted(set(emptied))}")
