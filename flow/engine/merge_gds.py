import os
import re
import sys

import pya


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# LAYER MAP AND LEFS
# The LEF list is given in full, because the technology file names its LEFs
# relative to the DEF, and a DEF streamed from elsewhere would lose its vias.
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
lefs = [os.path.abspath(path) for path in lefs]
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
gds_files = os.environ["GDS_FILES"].split()
gds_cells = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    gds_cells.update(cell.name for cell in library.each_cell())

used = {layout.cell(index).name for index in top.each_child_cell()}
masters = used & lef_macros(lefs)
allowed = os.environ.get("GDS_ALLOW_EMPTY", "").split()
missing = sorted(name for name in masters - gds_cells
                 if not any(re.fullmatch(pattern, name) for pattern in allowed))
if missing:
    fail("no layout for " + " ".join(missing))

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files:
    layout.read(path, gds_options)

# Library cells that the design does not use came in as extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(gds_file)
print(f"merge_gds: {top.name} with {len(masters)} masters written to {gds_file}")
