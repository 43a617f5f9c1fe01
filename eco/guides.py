import sys

import odb

# Route guides for the nets that the incremental global route left without any. The guides
# cover the pins' bounding box, one global-route tile wider, on M2 to M5, with an M1 tile
# at each pin, so that the detailed router may take any path inside it.
TILE = 570
LAYERS = ["M2", "M3", "M4", "M5"]

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
die = block.getDieArea()


def tile(x, y):
    x0 = x // TILE * TILE
    y0 = y // TILE * TILE
    return odb.Rect(x0, y0, min(x0 + TILE, die.xMax()), min(y0 + TILE, die.yMax()))


nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is not None or net.getGuides():
        continue
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            x, y = iterm.getInst().getLocation()
        points.append((x, y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if len(points) < 2:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    low = tile(min(xs), min(ys))
    high = tile(max(xs), max(ys))
    box = odb.Rect(max(die.xMin(), low.xMin() - TILE), max(die.yMin(), low.yMin() - TILE),
                   min(die.xMax(), high.xMax() + TILE), min(die.yMax(), high.yMax() + TILE))
    for name in LAYERS:
        layer = tech.findLayer(name)
        odb.dbGuide_create(net, layer, layer, box, False)
    for x, y in points:
        guide = odb.dbGuide_create(net, tech.findLayer("M1"), tech.findLayer("M2"), tile(x, y), False)
        guide.setIsConnectedToTerm(True)
    nets += 1
    print(f"guides: {net.getName()} {len(points)} pins, {box.dx() / 1000:.1f} x {box.dy() / 1000:.1f} um")

odb.write_db(db, target)
print(f"guides: {nets} nets")
