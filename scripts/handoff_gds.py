import sys
from collections import Counter

import pya


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def shapes(cell):
    layout = cell.layout()
    found = {}
    for layer in layout.layer_indexes():
        texts = [str(shape) for shape in cell.shapes(layer).each()]
        if texts:
            found[str(layout.get_info(layer))] = texts
    return found


def instances(cell):
    return Counter(f"{inst.cell.name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}" for inst in cell.each_inst())


merged = read(gds)
failures = []

# one top cell, named as the design
tops = [cell.name for cell in merged.top_cells()]
if tops != [top]:
    failures.append(f"top cells {tops}, expected [{top}]")
top_cell = merged.cell(top)

sources = {}
source_layouts = [read(path) for path in source_files.split()]
for layout in source_layouts:
    for cell in layout.each_cell():
        sources.setdefault(cell.name, cell)

# The kit's bank layout carries a few bit-cell kit cells without shapes, so an empty cell passes only
# where its source layout has it empty as well.
below = list(top_cell.called_cells()) if top_cell is not None else []
empty_in_source = []
for index in below:
    cell = merged.cell(index)
    source = sources.get(cell.name)
    if cell.bbox().empty():
        if source is not None and source.bbox().empty():
            empty_in_source.append(cell.name)
        else:
            failures.append(f"{cell.name} has no layout")

# Each required cell must hold its own layout, cell by cell. A cell that carries its shapes twice was
# defined by two source layouts and fails as well, although its geometry is unchanged.
doubled = set()
checked = set()
for name in required.split():
    cell = merged.cell(name)
    source = sources.get(name)
    if top_cell is None or cell is None or cell.cell_index() not in below:
        failures.append(f"{name} is not placed in {top}")
        continue
    if source is None:
        failures.append(f"{name} is in no source layout")
        continue
    compared = 0
    for index in [source.cell_index()] + list(source.called_cells()):
        own = source.layout().cell(index)
        copy = merged.cell(own.name)
        if copy is None:
            failures.append(f"{own.name}, below {name}, is missing")
            continue
        own_shapes = shapes(own)
        copy_shapes = shapes(copy)
        if {layer: set(texts) for layer, texts in own_shapes.items()} != {layer: set(texts) for layer, texts in copy_shapes.items()}:
            failures.append(f"{own.name}, below {name}, differs from its own layout")
        elif any(len(texts) != len(own_shapes[layer]) for layer, texts in copy_shapes.items()):
            doubled.add(own.name)
        if instances(own) != instances(copy):
            failures.append(f"{own.name}, below {name}, places other cells than its own layout")
        checked.add(own.name)
        compared += 1
    print(f"{name}: {compared} cells as in its own layout")

# doubled shapes in the other cells that a source layout holds
for index in below:
    cell = merged.cell(index)
    source = sources.get(cell.name)
    if cell.name in checked or source is None:
        continue
    own_shapes = shapes(source)
    copy_shapes = shapes(cell)
    if {layer: set(texts) for layer, texts in own_shapes.items()} == {layer: set(texts) for layer, texts in copy_shapes.items()}:
        if any(len(texts) != len(own_shapes[layer]) for layer, texts in copy_shapes.items()):
            doubled.add(cell.name)

if doubled:
    listed = " ".join(sorted(doubled)[:6]) + (" ..." if len(doubled) > 6 else "")
    failures.append(f"{len(doubled)} cells carry their shapes more than once ({listed})")

for failure in failures:
    print(f"FAIL {gds}: {failure}")
print(f"{top}: {len(below)} cells below the top, {len(empty_in_source)} empty as in the kit's own layout ({' '.join(sorted(empty_in_source))})")
sys.exit(1 if failures else 0)
