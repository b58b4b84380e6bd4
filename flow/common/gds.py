# GDS of a level: its DEF with the layouts of its cells and blocks put in
# klayout -zz -r gds.py -rd tech=LYT -rd lefs='A B' -rd layouts='C D' -rd def_file=DEF -rd out=GDS [-rd allow_empty=REGEX]
import re
import sys

import pya

lefs = lefs.split()
layouts = layouts.split()
pattern = re.compile(globals().get("allow_empty") or "^$")

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Routed design, with the cells as LEF abstracts
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

# Cell layouts
# Each cell that a layout file holds loses its abstract and takes the
# layout's shapes, which the merge brings in under the same name.
held = set()
for path in layouts:
    library = pya.Layout()
    library.read(path)
    held.update(cell.name for cell in library.each_cell())
for cell in design.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in held:
        cell.clear()
for path in layouts:
    design.read(path)

# Top cell and what it uses
result = pya.Layout()
result.dbu = design.dbu
result.create_cell(top.name).copy_tree(top)

empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and not pattern.match(cell.name)]
if empty:
    print("gds: cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)
result.write(out)
print("gds: %s, %d cells" % (out, result.cells()))
