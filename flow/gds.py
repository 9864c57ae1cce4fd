"""GDS of the routed design: the DEF's wiring with the kit's cell layouts merged in (KLayout -r)."""
import re
import sys

import pya

# Variables from the command line (-rd)
def_file, top_name, tech_file, out_file = def_in, top, tech, out  # noqa: F821
lef_files = lefs.split()  # noqa: F821
cell_gds = gds.split()  # noqa: F821
empty_ok = re.compile(allow_empty) if allow_empty else None  # noqa: F821

# Read the DEF with the LEFs named here, since the technology file's LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)

# Cell views from the LEFs make way for the kit's layouts; vias stay
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if empty_ok and empty_ok.match(cell.name):
            print(f"empty cell {cell.name}, allowed")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in merged.each_cell())} cells")
