import os

import klayout.db as db

# routed DEF over the technology and cell LEFs, on the kit's layer numbers
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
# LEF paths would count from the DEF's folder, so they go in absolute
lefdef.lef_files = [os.path.abspath(path) for path in lef.split()]
lefdef.read_lef_with_def = False
lefdef.dbu = 0.00025
lefdef.produce_cell_outlines = False
lefdef.produce_via_geometry = True
lefdef.via_geometry_datatype = 0
lefdef.produce_routing = True
lefdef.routing_datatype = 0
lefdef.produce_pins = True
lefdef.pins_datatype = 251
lefdef.produce_labels = True
lefdef.labels_datatype = 2
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_net_names = False
lefdef.produce_inst_names = False
layers = [("M1", 19), ("M2", 20)] + [("M%d" % n, 10 * n) for n in range(3, 10)]
vias = [("V1", 21)] + [("V%d" % n, 10 * n + 5) for n in range(2, 9)]
lines = []
for name, number in layers:
    lines += ["%s : %d/0" % (name, number), "%s.PIN : %d/251" % (name, number), "%s.LABEL : %d/2" % (name, number)]
lines += ["%s : %d/0" % (name, number) for name, number in vias]
mapping = db.LayerMap.from_string("\n".join(lines))
lefdef.layer_map = mapping
lefdef.create_other_layers = False

# every cell comes from its layout, never from its LEF abstract; the memories
# have no layout and stay as empty cells
libraries = []
for path in gds.split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.parent_cells() > 0:
        empty.append(cell.name)
known_empty = [name for name in empty if name.startswith("fakeram")]
if sorted(set(empty) - set(known_empty)):
    raise SystemExit("cells without a layout: %s" % " ".join(sorted(set(empty) - set(known_empty))))
print("empty memory cells: %s" % " ".join(sorted(set(known_empty))))

layout.write(out)
print("written %s, %d cells" % (out, layout.cells()))
