import re

import pya

# INPUTS
# Given with -rd: the routed DEF, the technology file, the LEF and GDS files (lists split by spaces), a pattern
# of the cells that have no layout, and the GDS to write.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# ROUTED DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF abstract. Those abstracts are emptied and the kit's layouts read
# into the cells of the same name. Macros without a layout stay empty, so that they are taken as black boxes.
masters = set()
for path in lef_files.split():
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
used = {layout.cell(index).name for index in top.each_child_cell()}
for name in used & masters:
    layout.cell(name).clear()
for path in gds_files.split():
    layout.read(path)

without_layout = re.compile(allow_empty)
empty = sorted(name for name in used & masters if layout.cell(name).is_empty())
refused = [name for name in empty if not without_layout.fullmatch(name)]
if refused:
    raise RuntimeError(f"cells without a layout: {', '.join(refused)}")
for name in empty:
    print(f"finish: {name} has no layout and stays an empty cell")

# STREAM OUT
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"finish: wrote {out_file} with top cell {top.name}, {len(used)} cell masters")
