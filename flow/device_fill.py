# ============================================================================
# device_fill.py  Activ and GatPoly fill outside the cells of a chip
# ============================================================================

import sys
import time

import klayout.db as db

SEAL_RING = (39, 0)
CHIP_BOUNDARY = (39, 4)
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)

# Fill squares start at the largest width, and smaller ones take what is
# left in narrow places. Fill keeps 1.2 um from every cell, which covers the
# 1.1 um from fill to Activ, GatPoly, Cont, pSD and the well edges inside
# it, and 0.6 um from its tile edges, so that Activ and GatPoly fill stay
# 1.2 um apart.
SQUARES = (5.0, 3.6, 2.5, 1.8, 1.2)
ACTIV_SPACE = 1.0
GATPOLY_SPACE = 0.8
CELL_MARGIN = 1.2
TILE_MARGIN = 0.6
SEAL_MARGIN = 2.0
TILE = 60.0

started = time.time()


def note(text):
    print(f"{time.time() - started:6.1f} s  {text}", flush=True)


# ---------------------------------------------------------------- arguments
try:
    input_file = input_gds
    output_file = output_gds
except NameError:
    print("device_fill.py needs -rd input_gds=FILE -rd output_gds=FILE")
    sys.exit(1)

activ_target = float(globals().get("activ_target", 0.36))
gatpoly_target = float(globals().get("gatpoly_target", 0.157))
ACTIV_SPACE = float(globals().get("activ_space", ACTIV_SPACE))

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
note(f"read {input_file}")


def microns(value):
    return int(round(value / dbu))


def square_mm(area):
    return area * dbu * dbu / 1e6


def layer_region(spec):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


# ---------------------------------------------------------------- metal fill
# The kit's script leaves its metal fill as arrays of cells, and the routed
# database's fill comes in as a cell of its own. Their shapes are copied
# flat into the top cell and the cells are deleted, so that the chip holds
# no cell that its database lacks.
fill_cells = set()
for inst in top.each_inst():
    if inst.cell.name.endswith(("_FILL_CELL", "_DEF_FILL")):
        fill_cells.add(inst.cell_index)
for layer in layout.layer_indexes():
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_all_cells()
    shapes.select_cells(list(fill_cells))
    region = db.Region(shapes)
    if not region.is_empty():
        top.shapes(layer).insert(region)
for index in fill_cells:
    layout.delete_cell(index)
note(f"metal fill of {len(fill_cells)} cells moved into {top.name}")

# ---------------------------------------------------------------- free area
# Fill goes inside the seal ring and off every cell, pad and macro. Vias are
# cells too, but hold no device layers.
inside = layer_region(SEAL_RING).holes().sized(-microns(SEAL_MARGIN))
cells = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("sealring") or name.upper().startswith("VIA"):
        continue
    cells.insert(inst.bbox())
cells.merge()
free = inside - cells.sized(microns(CELL_MARGIN))

chip = layer_region(CHIP_BOUNDARY)
chip_area = chip.area() if not chip.is_empty() else top.bbox().area()
activ_need = max(activ_target * chip_area - layer_region(ACTIV).area(), 0)
gatpoly_need = max(gatpoly_target * chip_area - layer_region(GATPOLY).area(), 0)
note(f"free area {square_mm(free.area()):.3f} mm2, "
     f"Activ wants {square_mm(activ_need):.3f} mm2, "
     f"GatPoly wants {square_mm(gatpoly_need):.3f} mm2")

# ---------------------------------------------------------------- tiles
# The free area is cut into tiles, and each tile takes Activ or GatPoly in
# the ratio of what each layer still needs, spread evenly over the die.
box = free.bbox()
step = microns(TILE)
margin = microns(TILE_MARGIN)
share = activ_need / max(activ_need + gatpoly_need, 1)
tiles = {True: db.Region(), False: db.Region()}
count = 0
for y in range(box.bottom, box.top, step):
    for x in range(box.left, box.right, step):
        count += 1
        is_activ = int((count + 1) * share) > int(count * share)
        tiles[is_activ].insert(db.Box(x, y, x + step, y + step).enlarged(-margin, -margin))


def squares(region, space):
    """Squares on grids that lie wholly inside the region, largest first."""
    placed = db.Region()
    left = region.dup()
    for side in SQUARES:
        pitch = microns(side + space)
        size = microns(side)
        bounds = left.bbox()
        grid = db.Region()
        for y in range(bounds.bottom, bounds.top, pitch):
            for x in range(bounds.left, bounds.right, pitch):
                grid.insert(db.Box(x, y, x + size, y + size))
        new = grid.inside(left)
        placed += new
        left -= new.sized(microns(space))
    return placed


fills = (
    ("Activ", ACTIV, ACTIV_FILL, squares(free & tiles[True], ACTIV_SPACE)),
    ("GatPoly", GATPOLY, GATPOLY_FILL, squares(free & tiles[False], GATPOLY_SPACE)),
)
for name, drawn, fill_layer, region in fills:
    top.shapes(layout.layer(*fill_layer)).insert(region)
    total = square_mm((layer_region(drawn) + layer_region(fill_layer)).area())
    note(f"{name} fill {region.count()} squares, {square_mm(region.area()):.3f} mm2, "
         f"density {100.0 * total / square_mm(chip_area):.2f} %")

layout.write(output_file)
note(f"wrote {output_file}")
