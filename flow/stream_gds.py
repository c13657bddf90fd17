# ==============================================================================
# stream_gds.py : GDS stream-out of the routed DEF with kit cells
# ==============================================================================

import fnmatch
import sys

import pya

# Variables from the command line (klayout -rd name=value)
design = globals()["design"]
def_file = globals()["def_file"]
gds_out = globals()["gds_out"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
cell_gds = globals()["cell_gds"].split()
allow_empty = globals()["allow_empty"].split()

# The .lyt names its LEF relative to the DEF's folder, so the layout would
# lose its vias with only a warning. The LEF list is given in full instead.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit("stream_gds: %s is not in %s" % (design, def_file))

# Cell abstracts from LEF are emptied and filled again from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
for path in cell_gds:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

# A macro without layout stays an empty cell only where it is allowed.
missing = []
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design:
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty):
            print("stream_gds: %s has no layout and stays empty" % cell.name)
        else:
            missing.append(cell.name)
if missing:
    sys.exit("stream_gds: no layout for %s" % ", ".join(sorted(missing)))

result.write(gds_out)
print("stream_gds: wrote %s" % gds_out)
