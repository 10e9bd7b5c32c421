# ===================================================================
# floorplan.py : unit placement regions, run by nextpnr before placing
# ===================================================================
import os

# Each line of the table holds a cell name prefix and the tile box
# (x0 y0 x1 y1, inclusive) that the matching cells are held to.
table = os.environ.get("FLOORPLAN", "constr/sbm.floorplan")
boxes = []
with open(table) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 5:
            raise ValueError(f"{table}:{number}: expected a prefix and four coordinates")
        boxes.append((words[0], *[int(word) for word in words[1:]]))

counts = {}
for index, (prefix, x0, y0, x1, y1) in enumerate(boxes):
    region = f"region_{index}"
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    counts[prefix] = 0
    for name, cell in ctx.cells:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[prefix] += 1

for prefix, count in counts.items():
    print(f"floorplan: {prefix} {count} cells")
    if count == 0:
        raise ValueError(f"floorplan: no cell matches {prefix}")
