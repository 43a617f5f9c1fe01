import sys

import odb

WIDTH = 0.1  # um, narrow enough that the metal-width share stays under 30%

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
m7 = db.getTech().findLayer("M7")
width = round(WIDTH * units)

# M7 STRAPS
edges = sorted({(box.xMin(), box.xMax()) for name in ("VDD", "VSS")
                for wire in block.findNet(name).getSWires() for box in wire.getWires()
                if not box.isVia() and box.getTechLayer().getName() == "M7" and box.getDY() > box.getDX()})

# ONE MORE IN EVERY WIDE GAP
swire = block.findNet("VDD").getSWires()[0]
added = 0
for (_, left), (right, _) in zip(edges, edges[1:]):
    if right - left < units:
        continue
    centre = (left + right) // 2
    odb.dbSBox_create(swire, m7, centre - width // 2, core.yMin(), centre + width // 2, core.yMax(), "STRIPE")
    added += 1

odb.write_db(db, target)
print(f"{added} VDD straps of {WIDTH} um added on M7, written to {target}")
