# ============================================================================
# utilization.py - partition utilization against its 53% target
# ============================================================================

import os
import sys

# odb comes with openroad -python
import odb

TARGET = 53.0
# The outline is fixed at the floorplan from estimated cell counts, and the
# tree, repair and hold buffers then add cells to it. The final layout is
# therefore held within 2 points of the target, which at this core is about
# 250 um2, some 1,600 cells of mean size.
TOLERANCE = 2.0

path = sys.argv[1]
if not os.path.isfile(path):
    print(f"FAIL utilization: no database at {path}")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
if block.getName() != "rbu_slice":
    print(f"FAIL utilization: the target is the partition's, and {path} holds {block.getName()}")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()

# Area by kind
areas = {"cells": 0.0, "taps": 0.0, "srams": 0.0}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isFiller() or name.startswith(("FILLER", "DECAP")):
        continue
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        areas["srams"] += area
    elif name.startswith("TAPCELL"):
        areas["taps"] += area
    else:
        areas["cells"] += area

core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu**2
utilization = 100.0 * sum(areas.values()) / core_area
routed = any(net.getWire() is not None for net in block.getNets())

print(f"database     {path} ({'routed' if routed else 'not routed'})")
for kind, area in areas.items():
    print(f"{kind:12} {area:10.1f} um2")
print(f"core         {core_area:10.1f} um2")
if not routed:
    print("note the target applies to the final layout, and this one is not routed")

passed = abs(utilization - TARGET) <= TOLERANCE
print(f"{'pass' if passed else 'FAIL'} utilization {utilization:.1f}%, target {TARGET:.0f}% within {TOLERANCE:.0f} points")
sys.exit(0 if passed else 1)
