import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split(",")
lefdef.read_lef_with_def = False

# cells that carry a FOREIGN layout are left empty by the DEF reader and
# filled from their own GDS below
layout = pya.Layout()
layout.read(def_file, options)
for path in layouts.split(","):
    layout.read(path)

top_cell = layout.cell(top)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# some SRAM leaf cells are empty by design, so only the placed masters count
empty = [layout.cell(index).name for index in top_cell.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    raise RuntimeError("cells without a layout: " + ", ".join(sorted(empty)[:10]))

layout.write(out)
print("gds: %s with %d cells" % (out, len(list(top_cell.called_cells()))))
