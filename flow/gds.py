import re
import sys

import pya

# run as: klayout -zz -r flow/gds.py -rd technology=LYT -rd lefs="..." -rd def_file=DEF
#   -rd design=TOP -rd gds_files="..." -rd allow_empty=REGEX -rd out=GDS

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# cells keep only their names from the DEF; their layouts come from the
# libraries' and the partitions' GDS, which replace them whole
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, stream_options)

# the design's own tree alone, without the libraries' unused cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != design]
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
for name in empty:
    print(f"gds: {name} has no layout{'' if name in missing else ' (allowed)'}")
if missing:
    sys.exit(f"gds: {len(missing)} cells without layout")
# no time stamps, so the same layout always streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"gds: {out} with {result.cells()} cells")
