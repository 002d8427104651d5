# GDS of a level: the routed DEF read through the cells' LEF, with every
# cell's layout merged in from the kit's GDS files (KLayout, batch mode)
#
# klayout -zz -r flow/gds.py -rd def=D -rd out=G -rd top=T
#         -rd lefs="A B" -rd gds="C D" -rd tech=LYT

import os
import sys
import pya

names = globals()
# The LEF/DEF reader looks for relative paths from the DEF's folder
lefs = [os.path.abspath(path) for path in names["lefs"].split()]
layouts = [os.path.abspath(path) for path in names["gds"].split()]

technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(os.path.dirname(names["tech"]),
                                              options.lefdef_config.map_file)

layout = pya.Layout()
layout.read(names["def"], options)
design = layout.cell(names["top"])
if design is None:
    sys.exit(f"gds: no cell {names['top']} in {names['def']}")

# Cells other than the design and the vias the DEF made are emptied, and the
# GDS files fill them again by name.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A hardened partition's GDS holds the kit's cells again; the copies read
# later replace the earlier ones rather than adding to them.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layouts:
    layout.read(path, merge)

# Every cell that the design uses must have come back with its layout. The
# kit's SRAM views hold a few empty bit-cell placeholders of their own.
empty = []
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and "_BITKIT_" not in cell.name:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: cells without a layout: {' '.join(sorted(empty))}")

# Only the design and what it calls goes out
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.delete()
layout.write(names["out"])
print(f"gds: wrote {names['out']}, {len(list(design.called_cells()))} cells under {names['top']}")
