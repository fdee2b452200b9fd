import os
import re
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
technology = pya.Technology()
technology.load(flow_home + "/platforms/asap7/KLayout/asap7.lyt")

# DEF WITH CELLS AS PLACEHOLDERS
# The platform's layer map comes with the technology. Cells and macros are read as empty
# references by name, which the GDS files below then fill.
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# A cell that is filled already keeps its first layout, so a block's GDS does not add its
# copies of the kit cells a second time
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cells.split():
    layout.read(path, cell_options)

# Cells from the GDS files that the design does not use
used = set(top_cell.called_cells()) | {top_cell.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in used and layout.cell(index).parent_cells() == 0:
        layout.delete_cell_rec(index)

# EMPTY CELLS
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.name != top and not re.fullmatch(empty, cell.name)]
if missing:
    print("stream: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds_out)
print("stream: wrote %s, %d cells" % (gds_out, layout.cells()))
