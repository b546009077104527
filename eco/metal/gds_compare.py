import sys

import pya

# Layer by layer comparison of two GDS files. Lists every layer that differs, and fails where one outside the
# allowed set does. Run as klayout -zz -r gds_compare.py -rd first=... -rd second=... -rd allowed="8 19 ..."
# -rd report=...
#
# Flattening every layer of the whole chip took over seven minutes and 4.7 GB, so a layer is first compared
# cell by cell: two cells of one name agree on a layer when their own shapes XOR to nothing and they place the
# same children, which agree in turn. Where the top cells agree the layer is the same. Where they do not, the
# top cells' own shapes and their placements that differ are flattened and XORed.
ALLOWED = {int(number) for number in allowed.split()}

layouts = []
for path in (first, second):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
tops = [layout.top_cell() for layout in layouts]
if len(set(cell.name for cell in tops)) != 1:
    print("Error: the top cells differ in name")
    sys.exit(1)


layer_sets = [{}, {}]
children = [{}, {}]


def cell_layers(side, cell):
    """Layer indices on which a cell draws, its children included."""
    if cell.cell_index() not in layer_sets[side]:
        layout = layouts[side]
        layer_sets[side][cell.cell_index()] = frozenset(
            index for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty())
    return layer_sets[side][cell.cell_index()]


def placements(side, cell, index):
    """Children that reach the layer, as a key of the child's name and placement, with the placement."""
    if cell.cell_index() not in children[side]:
        entries = []
        for inst in cell.each_inst():
            array = inst.cell_inst
            key = (inst.cell.name, str(array.trans), str(array.a), str(array.b), array.na, array.nb)
            entries.append((key, cell_layers(side, inst.cell), inst))
        children[side][cell.cell_index()] = entries
    return [(key, inst) for key, drawn, inst in children[side][cell.cell_index()] if index in drawn]


def same_cell(name, indices, memo):
    key = (name, indices)
    if key in memo:
        return memo[key]
    cells = [layout.cell(name) for layout in layouts]
    result = all(cell is not None for cell in cells)
    if result:
        own = [pya.Region(cell.shapes(index)) if index is not None else pya.Region()
               for cell, index in zip(cells, indices)]
        result = (own[0] ^ own[1]).is_empty()
    if result:
        placed = [sorted(key for key, _ in placements(side, cell, index)) if index is not None else []
                  for side, (cell, index) in enumerate(zip(cells, indices))]
        result = placed[0] == placed[1] and all(same_cell(child[0], indices, memo) for child in placed[0])
    memo[key] = result
    return result


infos = sorted({(info.layer, info.datatype) for layout in layouts
                for info in (layout.get_info(index) for index in layout.layer_indexes())})
lines = []
failed = []
for number, datatype in infos:
    indices = tuple(layout.find_layer(number, datatype) for layout in layouts)
    if None not in indices and same_cell(tops[0].name, indices, {}):
        continue

    # The top cells' own shapes and the placements that the two do not share are flattened and compared. On a
    # changed layer the difference is only counted, since flattening the new wiring and fill of Metal1 to
    # Metal4 is what took the time.
    sides = [placements(side, top, index) if index is not None else [] for side, (top, index) in
             enumerate(zip(tops, indices))]
    keys = [{key for key, _ in entries} for entries in sides]
    memo = {}
    common = {key for key in keys[0] & keys[1] if None not in indices and same_cell(key[0], indices, memo)}
    loose = [[inst for key, inst in entries if key not in common] for entries in sides]
    own = [top.shapes(index).size() if index is not None else 0 for top, index in zip(tops, indices)]
    if number in ALLOWED:
        lines.append(f"{number}/{datatype} changed: {own[0]} and {own[1]} top shapes, {len(loose[0])} and "
                     f"{len(loose[1])} placements not shared")
        print(lines[-1], flush=True)
        continue
    regions = []
    for top, index, instances in zip(tops, indices, loose):
        region = pya.Region()
        if index is not None:
            region.insert(top.shapes(index))
            for inst in instances:
                region.insert(pya.Region(inst.cell.begin_shapes_rec(index)).transformed(inst.cell_inst.complex_trans()))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        continue
    area = difference.area() * layouts[0].dbu ** 2
    lines.append(f"{number}/{datatype} FAIL: {difference.count()} polygons, {area:.3f} um2 differ")
    print(lines[-1], flush=True)
    failed.append(f"{number}/{datatype}")

with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
    out.write(f"layers compared {len(infos)}, differing {len(lines)}, outside the changed set {len(failed)}\n")
print(f"gds_compare.py: {len(infos)} layers compared, {len(lines)} differ, {len(failed)} outside the changed set")
sys.exit(1 if failed else 0)
