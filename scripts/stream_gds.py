import os
import re
import sys

import pya


def layer_key(info):
    return (info.layer, info.datatype) if info.layer >= 0 else info.name


def geometry(cell):
    layout = cell.layout()
    found = {}
    for index in layout.layer_indexes():
        polygons = pya.Region(cell.begin_shapes_rec(index))
        texts = sorted(str(text) for text in pya.Texts(cell.begin_shapes_rec(index)).each())
        if not polygons.is_empty() or texts:
            found[layer_key(layout.get_info(index))] = (polygons, texts)
    return found


def same_geometry(kept, new):
    kept_layers = geometry(kept)
    new_layers = geometry(new)
    if kept_layers.keys() != new_layers.keys():
        return False
    for key, (polygons, texts) in kept_layers.items():
        new_polygons, new_texts = new_layers[key]
        if texts != new_texts or not (polygons ^ new_polygons).is_empty():
            return False
    return True


device_fill = globals().get("device_fill", "")
if seal_file:
    print(f"ERROR: seal_file {seal_file} is given, but the design has no seal ring")
    sys.exit(1)

# routed DEF
tech = pya.Technology()
tech.load(tech_file)
def_options = tech.load_layout_options
def_options.lefdef_config.map_file = layer_map
layout = pya.Layout()
layout.read(in_def, def_options)
top = layout.cell(design_name)
if top is None:
    print(f"ERROR: {in_def} defines no cell {design_name}")
    sys.exit(1)

# The macros that the DEF places hold only their LEF views. They are emptied and made ghost cells, since
# the reader fills a ghost cell from a source but skips any cell that is already defined.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
        cell.ghost_cell = True

# cell layouts, each defined by the first source that holds it
errors = []
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in in_files.split():
    source = pya.Layout()
    source.read(path)
    skipped = 0
    for cell in source.each_cell():
        kept = layout.cell(cell.name)
        if kept is None or kept.is_ghost_cell():
            continue
        skipped += 1
        if not same_geometry(kept, cell):
            errors.append(f"{cell.name} in {path} differs from the layout already read for it")
    layout.read(path, merge_options)
    print(f"{path}: {source.cells()} cells, {skipped} of them already defined and skipped")

# Fill from the database, which the reader puts into a cell of its own, and the Activ fill that the
# database cannot hold, both in the top cell itself
for instance in list(top.each_inst()):
    if instance.cell.name.endswith("_DEF_FILL"):
        instance.flatten()
if device_fill:
    extra = pya.Layout()
    extra.read(device_fill)
    extra_top = extra.cell(design_name)
    if extra_top is None or extra.dbu != layout.dbu:
        print(f"ERROR: {device_fill} has no cell {design_name} in the layout's units")
        sys.exit(1)
    for index in extra.layer_indexes():
        info = extra.get_info(index)
        top.shapes(layout.layer(info.layer, info.datatype)).insert(extra_top.shapes(index))
    print(f"{device_fill}: {extra_top.shapes(extra.layer_indexes()[0]).size() if extra.layer_indexes() else 0} shapes added to {design_name}")

# the top alone
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# placed cells without a layout
allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "")
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if allow_empty and re.match(allow_empty, cell.name):
        print(f"warning: {cell.name} is empty, as GDS_ALLOW_EMPTY allows")
        cell.ghost_cell = False
    else:
        errors.append(f"{cell.name} is placed, but no source has a layout for it")

for error in errors:
    print(f"ERROR: {error}")
if errors:
    sys.exit(1)
layout.write(out_file)
print(f"{out_file}: {len(top.called_cells())} cells below {design_name}")
