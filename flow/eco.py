"""Apply one round of the post-route Vt swaps that flow/eco.tcl lists.

usage: openroad -python -exit flow/eco.py DATABASE SWAPS

Each line of SWAPS names an instance and its new master. The swap is refused (and the
script fails) unless the new master has the old one's size, pins and pin shapes, since
the routed wires must still meet the pins. The database is written back in place.
"""
import sys

import odb


def shapes(master):
    """Each pin's name with the sorted boxes of its shapes, and the obstructions on routing
    and cut layers. The twins differ only in their threshold implant layers."""
    pins = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[mterm.getName()] = sorted(boxes)
    obstructions = sorted(
        (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for box in master.getObstructions()
        if box.getTechLayer() is not None and box.getTechLayer().getType() in ("ROUTING", "CUT")
    )
    return (master.getWidth(), master.getHeight(), pins, obstructions)


def main():
    database, swap_file = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    checked = {}
    swapped = 0
    with open(swap_file) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"eco.py: unreadable line in {swap_file}: {line!r}")
            name, master_name = fields
            inst = block.findInst(name)
            if inst is None:
                sys.exit(f"eco.py: no instance {name}")
            new = db.findMaster(master_name)
            if new is None:
                sys.exit(f"eco.py: no master {master_name}")
            old = inst.getMaster()
            key = (old.getName(), new.getName())
            if key not in checked:
                checked[key] = shapes(old) == shapes(new)
            if not checked[key]:
                sys.exit(f"eco.py: {new.getName()} differs from {old.getName()} in size or pin shapes")
            if not inst.swapMaster(new):
                sys.exit(f"eco.py: swapMaster failed on {name}")
            swapped += 1
    odb.write_db(db, database)
    print(f"eco.py: {swapped} cells swapped in {database}")


if __name__ == "__main__":
    main()
