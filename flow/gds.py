"""GDS of the final bureya_dpd layout: the routed DEF with the kit's cell and SRAM layouts."""

import os
import sys

import klayout.db as db


def env_list(name):
    return os.environ[name].split()


# DEF reading with the kit's layer map
# The map puts port shapes on the drawing datatype as well as on the pin datatype, so that wires
# reach them, and it maps no fill, so no shape lands on a layer it does not name.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.abspath(os.environ["LAYER_MAP"])
config.read_all_layers = False
config.lef_files = [os.path.abspath(path) for path in
                    [os.environ["TECH_LEF"]] + env_list("CELL_LEFS") + env_list("MACRO_LEFS")]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = False
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(os.environ["FINAL_DEF"], options)
top = layout.top_cell()

# Cell layouts, read in place. The SRAMs share their bit cells, which are read once.
libraries = []
for group in ("CELL_GDS", "MACRO_GDS"):
    library = db.Layout()
    library_options = db.LoadLayoutOptions()
    library_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in env_list(group):
        library.read(path, library_options)
    libraries.append(library)

# Each cell's abstract is replaced by its layout; a cell without one stops the stream
cells = [layout.cell(index) for index in top.each_child_cell()]
vias = [cell for cell in cells if cell.name.startswith(config.via_cellname_prefix)]
replaced = 0
for library in libraries:
    pairs = [(cell.cell_index(), library.cell(cell.name).cell_index())
             for cell in cells if library.has_cell(cell.name)]
    for target, _ in pairs:
        layout.cell(target).clear()
    mapping = db.CellMapping()
    mapping.for_multi_cells_full(layout, [target for target, _ in pairs], library, [source for _, source in pairs])
    layout.copy_tree_shapes(library, mapping)
    replaced += len(pairs)
if replaced + len(vias) != len(cells):
    found = {cell.name for cell in cells if any(library.has_cell(cell.name) for library in libraries)}
    missing = sorted(cell.name for cell in cells if cell.name not in found and cell not in vias)
    sys.exit("gds: no layout for " + " ".join(missing))

# Vias come from the technology LEF, and the reader drops those it lacks with a warning alone.
# The routes and the grid use every cut from mcon to via4.
cuts = set()
for cell in vias:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 44 and not cell.shapes(index).is_empty():
            cuts.add(info.layer)
if cuts != {67, 68, 69, 70, 71}:
    sys.exit("gds: the routes have vias on cut layers %s alone" % sorted(cuts))

# Every port shape must also stand on the drawing datatype
for number in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    uncovered = db.Region(top.shapes(pin)) - db.Region(top.shapes(drawing))
    if not uncovered.is_empty():
        sys.exit("gds: %d port shapes on %d/16 have no drawing on %d/20" % (uncovered.count(), number, number))

layout.write(os.environ["GDS_FILE"])
print("gds: %s, %d cells replaced by their layouts" % (os.environ["GDS_FILE"], replaced))
