import sys

import pya

# The changed layers are taken from the candidate, a GDS streamed, sealed and filled from the new DEF. Every other
# layer stays exactly as in the start, fill included. Run as klayout -zz -r metal_gds.py -rd start=... -rd
# candidate=... -rd layers="8 19 ..." -rd output=...
CHANGED = {int(number) for number in layers.split()}

start_layout = pya.Layout()
start_layout.read(start)
candidate_layout = pya.Layout()
candidate_layout.read(candidate)
start_top = start_layout.top_cell()
candidate_top = candidate_layout.top_cell()
if start_top.name != candidate_top.name or start_layout.dbu != candidate_layout.dbu:
    print("Error: the start and the candidate differ in top cell or unit")
    sys.exit(1)


def cell_layers(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            found.add(layout.get_info(index).layer)
    return found


def changed_only(layout, cell, cache):
    """A cell that draws on the changed layers alone, such as a via or a fill cell."""
    if cell.cell_index() not in cache:
        drawn = cell_layers(layout, cell)
        cache[cell.cell_index()] = bool(drawn) and drawn <= CHANGED
    return cache[cell.cell_index()]


# START WITHOUT ITS CHANGED WIRING
start_cache = {}
removed_shapes = 0
for index in start_layout.layer_indexes():
    if start_layout.get_info(index).layer in CHANGED:
        removed_shapes += start_top.shapes(index).size()
        start_top.shapes(index).clear()
removed_instances = [inst for inst in start_top.each_inst() if changed_only(start_layout, inst.cell, start_cache)]
for inst in removed_instances:
    inst.delete()

# CANDIDATE WIRING AND FILL
# Cells of the candidate are copied under new names, since the fill cells of both runs share names.
added_shapes = 0
for index in candidate_layout.layer_indexes():
    info = candidate_layout.get_info(index)
    if info.layer in CHANGED:
        target = start_layout.layer(info)
        start_top.shapes(target).insert(candidate_top.shapes(index))
        added_shapes += candidate_top.shapes(index).size()
candidate_cache = {}
copies = {}
added_instances = 0
for inst in candidate_top.each_inst():
    if not changed_only(candidate_layout, inst.cell, candidate_cache):
        continue
    if inst.cell_index not in copies:
        copy = start_layout.create_cell(inst.cell.name + "_metal")
        copy.copy_tree(inst.cell)
        copies[inst.cell_index] = copy.cell_index()
    array = inst.cell_inst.dup()
    array.cell_index = copies[inst.cell_index]
    start_top.insert(array)
    added_instances += 1

# Via and fill cells of the start that no longer have a placement are dropped.
orphans = [cell.cell_index() for cell in start_layout.top_cells() if cell.cell_index() != start_top.cell_index()]
for index in orphans:
    start_layout.prune_cell(index, -1)
start_layout.write(output)
print(f"metal_gds.py: layers {sorted(CHANGED)} from the candidate: {removed_shapes} shapes and "
      f"{len(removed_instances)} cell placements of the start replaced by {added_shapes} shapes and "
      f"{added_instances} placements; {len(orphans)} unplaced cells dropped")
