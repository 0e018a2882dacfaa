import collections
import multiprocessing
import os
import sys
import time

import klayout.db as db

source_path = os.path.abspath(os.environ["FILL_IN"])
target_path = os.path.abspath(os.environ["FILL_OUT"])
workers = int(os.environ.get("FILL_THREADS", "1"))
# A metal-only change redraws the fill of its changed metals alone, and copies every other layer's fill
# from the GDS that it starts from.
kept_path = os.environ.get("FILL_KEEP")
redrawn = os.environ.get("FILL_LAYERS", "").split()
started = time.time()

layout = db.Layout()
layout.read(source_path)
top = layout.top_cell()
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


def layer_index(number, datatype=0):
    return layout.find_layer(number, datatype)


def drawn(layers, box=None):
    region = db.Region()
    for number, datatype in layers:
        index = layer_index(number, datatype)
        if index is None:
            continue
        if box is None:
            region.insert(top.begin_shapes_rec(index))
        else:
            region.insert(top.begin_shapes_rec_overlapping(index, box))
    return region


def holds(cell, layers):
    for number, datatype in layers:
        index = layer_index(number, datatype)
        if index is not None and not cell.begin_shapes_rec(index).at_end():
            return True
    return False


# LAYERS AND RULES
EDGE_SEAL = (39, 0)
PASSIV = (9, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
FILLER = 22
NOFILL = 23
SLIT = 24

# name, GDS layer, space to drawn metal, space between fill boxes, space to TRANS, (size, pitch) of each pass (um)
METALS = [
    ("Metal1", 8, 0.5, 1.0, 1.0, [(3.6, 5.0), (1.8, 2.8), (1.2, 2.2)]),
    ("Metal2", 10, 0.5, 1.0, 1.0, [(3.6, 5.0), (1.8, 2.8), (1.2, 2.2)]),
    ("Metal3", 30, 0.5, 1.0, 1.0, [(3.6, 5.6), (1.8, 2.8), (1.2, 2.2)]),
    ("Metal4", 50, 0.5, 1.0, 1.0, [(3.6, 5.6), (1.8, 2.8), (1.2, 2.2)]),
    ("Metal5", 67, 0.5, 1.0, 1.0, [(3.6, 5.6), (1.8, 2.8), (1.2, 2.2)]),
    ("TopMetal1", 126, 3.1, 3.1, 4.9, [(8.0, 11.1), (5.0, 8.1)]),
    ("TopMetal2", 134, 3.1, 3.1, 4.9, [(8.0, 11.1), (5.0, 8.1)]),
]

# Activ:filler and GatPoly:filler boxes of each pass (um). The poly crosses the Activ and overhangs it by
# 0.2 at both ends, above the 0.18 end cap of GFil.j.
FEOL_PASSES = [
    ((0.2, 0.0, 4.8, 4.4), (0.0, 0.9, 5.0, 3.5)),
    ((0.2, 0.0, 1.8, 1.6), (0.0, 0.4, 2.0, 1.2)),
]
FEOL_KEEPOUT = 1.5  # widest Activ and GatPoly filler spacing to a drawn layer (AFil.i)
FEOL_GAP = 1.0      # between fill patterns, to meet GFil.c and the 1.0 that the kit's rule values give AFil.b
FEOL_SEAL_SPACE = 6.0  # Seal.b keeps Activ 4.9 from the seal ring
METAL_SEAL_SPACE = 1.0
TILE = 200.0
GRID = 0.005

existing = [(number, FILLER) for number in (1, 5, 8, 10, 30, 50, 67, 126, 134)]
if holds(top, existing):
    sys.exit(f"{source_path} already holds filler shapes")

# FILL AREA
seal = drawn([EDGE_SEAL])
seal.merge()
inside_seal = seal.holes()
if inside_seal.is_empty():
    sys.exit(f"no seal ring (EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]}) in {source_path}")
metal_area = inside_seal.sized(-units(METAL_SEAL_SPACE))

# OUTLINES
# Activ and GatPoly fill keeps out of every instance outline, as no device layer may lie over a cell.
# Metal fill keeps the rule spacings to the drawn shapes of cells, macros and pads alike, as the kit's own
# fill does, and keeps out of the bond pads, so that none lies under a pad opening.
cell_info = {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    cell_info[index] = (holds(cell, [EDGE_SEAL]), holds(cell, [PASSIV]))

outlines = []
bond_pads = []
for instance in top.each_inst():
    sealing, pad = cell_info[instance.cell_index]
    if sealing:
        continue
    cell_box = instance.cell.bbox()
    if instance.is_regular_array():
        boxes = [cell_box.transformed(trans) for trans in instance.cell_inst.each_cplx_trans()]
    else:
        boxes = [instance.bbox()]
    outlines.extend(boxes)
    if pad:
        bond_pads.extend(boxes)
placed = db.Region(outlines)
placed.merge()
print(f"read {source_path} in {time.time() - started:.1f} s: {len(outlines)} instances, {len(bond_pads)} bond pads")


# FILL PATTERNS
# Each pattern's footprint is its shapes widened by half the gap between patterns, and the free area is cut
# back from the obstacles by the rule spacing less that half. Footprints may then touch across passes, tiles
# and polygons while their shapes keep both spacings. This holds only while each spacing to drawn shapes is
# at least half the gap, which every entry above keeps.
def pattern(name, shapes, margin, pitch=0.0):
    frame = db.Box()
    for _, box in shapes:
        frame += box
    offset = db.Vector(units(margin) - frame.left, units(margin) - frame.bottom)
    moved = [(layer, box.moved(offset)) for layer, box in shapes]
    footprint = db.Box(0, 0, frame.width() + 2 * units(margin), frame.height() + 2 * units(margin))
    steps = (max(units(pitch), footprint.width()), max(units(pitch), footprint.height()))
    return name, moved, footprint, steps


feol_patterns = []
for number, (activ, poly) in enumerate(FEOL_PASSES):
    shapes = [(ACTIV_FILLER, db.Box(*[units(value) for value in activ])),
              (GATPOLY_FILLER, db.Box(*[units(value) for value in poly]))]
    feol_patterns.append(pattern(f"FILL_ActivGatPoly_{number}", shapes, FEOL_GAP / 2))

metal_patterns = []
for name, number, space, gap, _, sizes in METALS:
    passes = []
    for step, (size, pitch) in enumerate(sizes):
        passes.append(pattern(f"FILL_{name}_{step}", [((number, FILLER), db.Box(0, 0, units(size), units(size)))],
                              gap / 2, pitch))
    metal_patterns.append(passes)


def fill(free, patterns):
    grid = units(GRID)
    free = free.sized(-grid).snapped(grid, grid).transformed(db.ICplxTrans(1.0 / grid))
    target = db.Layout()
    target.dbu = GRID
    cell_top = target.create_cell("FILL")
    placements = []
    for name, shapes, footprint, (step_x, step_y) in patterns:
        cell = target.create_cell(name)
        for (number, datatype), box in shapes:
            cell.shapes(target.layer(number, datatype)).insert(box * (1.0 / grid))
        remaining = db.Region()
        unfilled = db.Region()
        cell_top.fill_region(free, cell.cell_index(), footprint * (1.0 / grid), db.Vector(step_x // grid, 0),
                             db.Vector(0, step_y // grid), None, remaining, db.Vector(0, 0), unfilled)
        free = remaining + unfilled
    for instance in cell_top.each_inst():
        array = instance.cell_inst
        corner = array.trans.disp * grid
        if instance.is_regular_array():
            placements.append((instance.cell.name, corner.x, corner.y, array.a.x * grid, array.a.y * grid,
                               array.b.x * grid, array.b.y * grid, array.na, array.nb))
        else:
            placements.append((instance.cell.name, corner.x, corner.y, 0, 0, 0, 0, 1, 1))
    return placements


def fill_feol(tile):
    half = units(FEOL_GAP / 2)
    free = inside_seal.sized(-units(FEOL_SEAL_SPACE)) - placed.sized(units(FEOL_KEEPOUT) - half)
    return "Activ and GatPoly", fill(free & db.Region(tile), feol_patterns)


def fill_metal(metal, tile):
    name, number, space, gap, trans_space, _ = METALS[metal]
    half = units(gap / 2)
    reach = tile.enlarged(units(max(space, trans_space)) + units(gap))
    obstacles = drawn([(number, 0), (number, 2), (number, NOFILL), (number, SLIT), NO_METAL_FILL], reach)
    obstacles.insert(db.Region([box for box in bond_pads if box.overlaps(reach)]))
    free = (metal_area & db.Region(tile)) - obstacles.sized(units(space) - half)
    trans = drawn([TRANS], reach)
    if not trans.is_empty():
        free -= trans.sized(units(trans_space) - half)
    return name, fill(free, metal_patterns[metal])


def run_job(job):
    kind, tile = job
    if kind is None:
        return fill_feol(tile)
    return fill_metal(kind, tile)


# TILES
frame = inside_seal.bbox()
step = units(TILE)
tiles = []
for left in range(frame.left, frame.right, step):
    for bottom in range(frame.bottom, frame.top, step):
        tiles.append(db.Box(left, bottom, min(left + step, frame.right), min(bottom + step, frame.top)))
jobs = [(metal, tile) for metal in range(len(METALS)) for tile in tiles] + [(None, frame)]
if kept_path:
    unknown = set(redrawn) - {name for name, *_ in METALS}
    if unknown:
        sys.exit(f"FILL_LAYERS names no metal of the fill: {' '.join(sorted(unknown))}")
    jobs = [(metal, tile) for metal, tile in jobs if metal is not None and METALS[metal][0] in redrawn]

# PARALLEL FILL
# Forked workers share the layout read above, and hand back the fill arrays they placed.
context = multiprocessing.get_context("fork")
with context.Pool(max(1, workers)) as pool:
    results = pool.map(run_job, jobs, chunksize=4)

cells = {}
for patterns in [feol_patterns] + metal_patterns:
    for name, shapes, _, _ in patterns:
        cell = layout.create_cell(name)
        for (number, datatype), box in shapes:
            cell.shapes(layout.layer(number, datatype)).insert(box)
        cells[name] = cell

# KEPT FILL
# Fill arrays of the layers that are not redrawn, copied from the start GDS by their pattern cells' names
if kept_path:
    kept = db.Layout()
    kept.read(kept_path)
    copied = 0
    for instance in kept.top_cell().each_inst():
        name = instance.cell.name
        if not name.startswith("FILL_") or any(name.startswith(f"FILL_{metal}_") for metal in redrawn):
            continue
        if name not in cells:
            sys.exit(f"{kept_path}: fill cell {name} is not one of this script's patterns")
        array = instance.cell_inst.dup()
        array.cell_index = cells[name].cell_index()
        top.insert(array)
        copied += instance.na * instance.nb if instance.is_regular_array() else 1
    print(f"copied {copied} fill patterns of the layers kept from {kept_path}")

# The fill is placed in units of the manufacturing grid, and this only confirms it.
grid = units(GRID)
for group, placements in results:
    off_grid = [placement for placement in placements if placement[1] % grid or placement[2] % grid]
    if off_grid:
        sys.exit(f"{group}: {len(off_grid)} fill arrays off the {GRID} um grid, first at {off_grid[0][1:3]}")

counts = collections.Counter()
for group, placements in results:
    for name, x, y, ax, ay, bx, by, na, nb in placements:
        index = cells[name].cell_index()
        if na * nb == 1:
            top.insert(db.CellInstArray(index, db.Trans(x, y)))
        else:
            top.insert(db.CellInstArray(index, db.Trans(x, y), db.Vector(ax, ay), db.Vector(bx, by), na, nb))
        counts[group] += na * nb

for name, count in counts.items():
    print(f"{name}: {count} fill patterns")
layout.write(target_path)
print(f"wrote {target_path} in {time.time() - started:.1f} s")
