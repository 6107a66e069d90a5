# ----------------------------------------------------------------------------
# stream.py  DEF to GDS with KLayout, cells kept as instances
# ----------------------------------------------------------------------------

import sys

import pya

# Variables from klayout -rd: tech_file, lef_files, def_file, top, block_gds,
# cell_gds, out_file

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
# LEF paths are given whole, because the technology file counts them from the
# DEF's folder and a missing LEF only warns, losing the vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# A hardened block's GDS is read whole, with its own copies of the kit cells.
# Kit cells that are still empty then take their shapes from the kit's GDS,
# so that no cell gets its shapes twice.
for path in block_gds.split():
    layout.read(path)

# The DEF reader places a mirrored (FS) hardened block with its origin at the
# DEF location, as if the block had no height, so its layout would hang below
# its place. Each such instance moves up by the block's height.
block_names = set()
for path in block_gds.split():
    library = pya.Layout()
    library.read(path)
    block_names.update(cell.name for cell in library.top_cells())
for instance in top_cell.each_inst():
    transform = instance.trans
    if instance.cell.name in block_names and transform.is_mirror() and transform.angle == 0:
        height = instance.cell.bbox().height()
        instance.trans = pya.Trans(transform.rot, transform.is_mirror(), transform.disp.x, transform.disp.y + height)

for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in layout.each_cell():
        if not cell.is_empty() or cell.cell_index() == top_cell.cell_index():
            continue
        source = library.cell(cell.name)
        if source is not None:
            cell.copy_shapes(source)

# ----------------------------------------------------------------------------
# Top cell tree only
# ----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
print("stream: %d cells, empty: %s" % (result.cells(), " ".join(sorted(empty)) or "none"))
allowed = [name for name in empty if not name.startswith("fakeram7_")]
if allowed:
    print("stream: cells without layout: %s" % " ".join(sorted(allowed)))
    sys.exit(1)

result.write(out_file)
