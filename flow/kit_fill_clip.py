# ============================================================================
# kit_fill_clip.py  Kit metal fill kept off the core's Metal2 to Metal5
# ============================================================================

import sys

import klayout.db as db

# The core's Metal2 to Metal5 fill is part of the routed database, so that
# routing, extraction and the GDS hold the same metal. The kit's fill script
# runs on the whole die for the other layers and for the pad ring, and its
# Metal2 to Metal5 fill cells that touch the core are taken out here.
CORE_FILL_CELLS = ("Met2_", "Met3_", "Met4_", "Met5_")
DATABASE_FILL = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL = 22

# ---------------------------------------------------------------- arguments
try:
    input_file = input_gds
    output_file = output_gds
    core_box = [float(value) for value in core.split()]
except NameError:
    print("kit_fill_clip.py needs -rd input_gds=FILE -rd output_gds=FILE -rd core='X0 Y0 X1 Y1'")
    sys.exit(1)
if len(core_box) != 4:
    print(f"kit_fill_clip.py: core '{core}' is not four numbers")
    sys.exit(1)

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
core_region = db.Box(*[int(round(value / layout.dbu)) for value in core_box])

# ---------------------------------------------------------------- database fill
# The routed database's fill comes in as a cell of its own.
database_fill = layout.cell(f"{top.name}_DEF_FILL")
if database_fill is None:
    print(f"kit_fill_clip.py: no cell {top.name}_DEF_FILL of the routed database's fill in {input_file}")
    sys.exit(1)
for name, layer in DATABASE_FILL.items():
    index = layout.find_layer(layer, FILL)
    count = database_fill.shapes(index).size() if index is not None else 0
    if count == 0:
        print(f"kit_fill_clip.py: no {name} fill from the routed database in {input_file}")
        sys.exit(1)
    print(f"{name} fill from the routed database: {count} shapes")

# ---------------------------------------------------------------- kit fill
removed = {}
kept = {}
for inst in list(top.each_inst()):
    name = inst.cell.name
    if not name.endswith("_FILL_CELL"):
        continue
    if name.startswith(CORE_FILL_CELLS) and inst.bbox().touches(core_region):
        removed[name] = removed.get(name, 0) + 1
        inst.delete()
    else:
        kept[name] = kept.get(name, 0) + 1
if not kept:
    print(f"kit_fill_clip.py: no fill cell of the kit's script in {input_file}")
    sys.exit(1)
for name in sorted(set(removed) | set(kept)):
    print(f"{name}: {kept.get(name, 0)} kept, {removed.get(name, 0)} removed from the core")

layout.write(output_file)
print(f"wrote {output_file}")
