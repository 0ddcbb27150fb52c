# Streams the final DEF to GDS with the kit's cell layouts merged in.
# Run as: klayout -zz -r flow/gds.py -rd platform=DIR -rd design=NAME -rd in_def=FILE -rd lefs="..." -rd gds="..." -rd out=FILE
import re
import sys

import pya

technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
# The kit's technology file lists its LEF relative to its own folder, so the full list is given here
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# Cells from the LEF are placeholders until the kit's GDS replaces them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAM abstract ships without a layout
allowed_empty = re.compile(r"fakeram.*")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

# No time stamps, so the same database streams to the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out, options)
print("gds: wrote %s" % out)
