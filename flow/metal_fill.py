# ============================================================================
# metal_fill.py  Metal2 to Metal5 fill between the wires of the core
# ============================================================================

import sys
import time

import klayout.db as db

# The kit's metal fill keeps 3.1 um from every wire and uses 5 x 2 um
# shapes, so the routed parts of the core kept only 7 % of fill, and
# 800 um windows over the logic bands read 19 to 24 % on Metal2 to Metal5
# against the 25 % minimum. Squares of 2.0, 1.4 and 1.0 um go into the
# space that is left, 0.43 um from every wire, pin and earlier fill (the
# rules ask 0.42 um) and 1.0 um from the macros' edges. The macros' own
# metal ends at Metal4, so Metal5 fill also goes over them.
METALS = {
    "Metal2": (10, False),
    "Metal3": (30, False),
    "Metal4": (50, False),
    "Metal5": (67, True),
}
DRAWN, PIN, FILL = 0, 2, 22
SQUARES = (2.0, 1.4, 1.0)
SPACE = 0.43
MACRO_MARGIN = 1.0
TILE = 50.0

started = time.time()


def note(text):
    print(f"{time.time() - started:6.1f} s  {text}", flush=True)


# ---------------------------------------------------------------- arguments
try:
    input_file = input_gds
    output_file = output_gds
    core_box = [float(value) for value in core.split()]
except NameError:
    print("metal_fill.py needs -rd input_gds=FILE -rd output_gds=FILE -rd core='X0 Y0 X1 Y1'")
    sys.exit(1)
if len(core_box) != 4:
    print(f"metal_fill.py: core '{core}' is not four numbers")
    sys.exit(1)

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
note(f"read {input_file}")


def microns(value):
    return int(round(value / dbu))


def tile_region(indexes, box):
    region = db.Region()
    for index in indexes:
        region.insert(db.Region(top.begin_shapes_rec_touching(index, box)))
    region.merge()
    return region


# ---------------------------------------------------------------- free area
core_region = db.Region(db.Box(*[microns(value) for value in core_box]))
macros = db.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith("RM_"):
        macros.insert(inst.bbox())
macros.merge()
if macros.is_empty():
    print("metal_fill.py: no macro in the top cell")
    sys.exit(1)
note(f"core {core_region.area() * dbu * dbu / 1e6:.3f} mm2, "
     f"{macros.count()} macros")


def squares(region):
    """Squares on grids that lie wholly inside the region, largest first."""
    placed = db.Region()
    left = region.dup()
    for side in SQUARES:
        pitch = microns(side + SPACE)
        size = microns(side)
        bounds = left.bbox()
        grid = db.Region()
        for y in range(bounds.bottom, bounds.top, pitch):
            for x in range(bounds.left, bounds.right, pitch):
                grid.insert(db.Box(x, y, x + size, y + size))
        new = grid.inside(left)
        placed += new
        left -= new.sized(microns(SPACE))
    return placed


# ---------------------------------------------------------------- fill
# Each tile is filled on its own, from the shapes that touch it, and keeps
# half the fill space from its edges so that squares of neighbouring tiles
# stay apart.
step = microns(TILE)
halo = microns(SPACE + max(SQUARES))
edge = microns(SPACE / 2)
bounds = core_region.bbox()
core_area = core_region.area()
for name, (layer, over_macros) in METALS.items():
    indexes = [index for index in (layout.find_layer(layer, datatype)
                                   for datatype in (DRAWN, PIN, FILL)) if index is not None]
    if not indexes:
        print(f"metal_fill.py: no {name} in {input_file}")
        sys.exit(1)
    fill_index = layout.layer(layer, FILL)
    added = db.Region()
    before = 0
    for y in range(bounds.bottom, bounds.top, step):
        for x in range(bounds.left, bounds.right, step):
            tile = db.Box(x, y, min(x + step, bounds.right), min(y + step, bounds.top))
            metal = tile_region(indexes, tile.enlarged(halo, halo))
            before += (metal & db.Region(tile)).area()
            free = db.Region(tile.enlarged(-edge, -edge)) - metal.sized(microns(SPACE))
            if not over_macros:
                free -= macros.sized(microns(MACRO_MARGIN))
            if not free.is_empty():
                added += squares(free)
    top.shapes(fill_index).insert(added)
    note(f"{name} fill {added.count()} squares, core coverage "
         f"{100.0 * before / core_area:.1f} % to {100.0 * (before + added.area()) / core_area:.1f} %")

layout.write(output_file)
note(f"wrote {output_file}")
