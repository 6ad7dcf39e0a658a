#==============================================================================
# merge_gds.py
# Routed DEF merged with the cell layouts into one GDS
#==============================================================================

import re
import sys

import pya

def_file    = globals()["def"]
out_file    = globals()["out"]
tech_file   = globals()["tech"]
lef_files   = globals()["lefs"].split()
gds_files   = globals()["gds"].split()
allow_empty = re.compile(globals().get("allow_empty", "^$"))

#---- Read the routed DEF ----
# Every LEF is named with its full path, since the technology's own paths
# count from the DEF's folder and a wrong one loses the vias silently.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge: {def_file} read, top cell {top.name}, {layout.cells()} cells")

#---- Cells needed from the layouts ----
# Every LEF macro that the DEF places needs a layout. A cell of a layout
# file is also taken if a taken cell holds it, as the standard cells inside
# a hardened lane. The vias of the DEF are drawn by the reader.
macros = set()
for path in lef_files:
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macros.add(match.group(1))

sources = []
for path in gds_files:
    source = pya.Layout()
    source.read(path)
    sources.append((path, source))

wanted = {cell.name for cell in layout.each_cell() if cell.name in macros}
replaced = set()

def copy_cell(source, source_cell, target_cell):
    target_cell.clear()
    for layer in source.layer_indexes():
        target_layer = layout.layer(source.get_info(layer))
        target_cell.shapes(target_layer).insert(source_cell.shapes(layer))
    for instance in source_cell.each_inst():
        child_name = source.cell(instance.cell_index).name
        child = layout.cell(child_name)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target_cell.insert(array)

for path, source in sources:
    names = set()
    for index in source.each_cell_top_down():
        cell = source.cell(index)
        if cell.name in wanted or cell.name in names:
            names.add(cell.name)
            for child in cell.each_child_cell():
                names.add(source.cell(child).name)
    for index in source.each_cell_bottom_up():
        cell = source.cell(index)
        if cell.name not in names or cell.name in replaced:
            continue
        target = layout.cell(cell.name) or layout.create_cell(cell.name)
        copy_cell(source, cell, target)
        replaced.add(cell.name)
    print(f"merge: {len(names)} cells from {path}")

#---- Check ----
missing = sorted(name for name in wanted - replaced if not allow_empty.search(name))
if missing:
    print(f"merge: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

#---- Write ----
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"merge: wrote {out_file}")
