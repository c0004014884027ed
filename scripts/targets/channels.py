# ============================================================================
# channels.py - plain channels between the top's partitions
# ============================================================================

import os
import sys

# odb comes with openroad -python
import odb

LIMIT = 12.0

path = sys.argv[1]
if not os.path.isfile(path):
    print(f"FAIL channels: no database at {path}")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


rows = [corners(row.getBBox()) for row in block.getRows()]
partitions = {inst.getName(): corners(inst.getBBox())
              for inst in block.getInsts() if inst.getMaster().isBlock()}
print(f"database {path}, {len(partitions)} partitions, {len(rows)} rows")
if len(partitions) < 2:
    print("FAIL channels: fewer than two partitions placed")
    sys.exit(1)


def rows_inside(x_low, y_low, x_high, y_high):
    return [row for row in rows if row[0] < x_high and row[2] > x_low and row[1] < y_high and row[3] > y_low]


# Each entry: the two sides and the width in dbu
channels = []
spine = []

# Neighbours in a row
for first, (ax0, ay0, ax1, ay1) in partitions.items():
    beside = [name for name, (x0, y0, x1, y1) in partitions.items() if x0 >= ax1 and y0 < ay1 and y1 > ay0]
    if not beside:
        continue
    second = min(beside, key=lambda name: partitions[name][0])
    bx0, by0, bx1, by1 = partitions[second]
    if rows_inside(ax1, max(ay0, by0), bx0, min(ay1, by1)):
        spine.append((first, second))
    else:
        channels.append((first, second, bx0 - ax1))

# Neighbours in a column. Where rows lie between them, the strip from each
# partition to the nearest row is judged instead.
for first, (ax0, ay0, ax1, ay1) in partitions.items():
    above = [name for name, (x0, y0, x1, y1) in partitions.items() if y0 >= ay1 and x0 < ax1 and x1 > ax0]
    if not above:
        continue
    second = min(above, key=lambda name: partitions[name][1])
    bx0, by0, bx1, by1 = partitions[second]
    inside = rows_inside(max(ax0, bx0), ay1, min(ax1, bx1), by0)
    if inside:
        spine.append((first, second))
        channels.append((first, "rows", min(row[1] for row in inside) - ay1))
        channels.append(("rows", second, by0 - max(row[3] for row in inside)))
    else:
        channels.append((first, second, by0 - ay1))

for first, second in spine:
    print(f"note {first} and {second} have rows between them, so that space is no plain channel")

failed = 0
for first, second, width in channels:
    passed = width <= LIMIT * dbu
    failed += not passed
    print(f"{'pass' if passed else 'FAIL'} {first:10} | {second:10} {width / dbu:8.3f} um, at most {LIMIT:g}")

widest = max(width for _, _, width in channels) / dbu if channels else float("nan")
print(f"channels: {len(channels)} judged, widest {widest:.3f} um, {failed} over {LIMIT:g} um")
sys.exit(1 if failed or not channels else 0)
