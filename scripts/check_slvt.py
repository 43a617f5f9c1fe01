import os
import re
import sys
from collections import Counter
from pathlib import Path

import odb

LIMIT = 32.0  # percent of standard cells
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
PHYSICAL_NAMES = ("FILLER", "TAPCELL", "DECAP")


def physical(master):
    # Fill, taps and decap carry no logic, so they are left out of the count.
    return master.getType().startswith(PHYSICAL_TYPES) or master.getName().startswith(PHYSICAL_NAMES)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("BUILD", "build/hge") + "/7_final.odb"
    if not Path(path).is_file():
        print(f"FAIL  SLVT share: no database {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"FAIL  SLVT share: {path} holds no block")
        sys.exit(1)

    flavors = Counter()
    excluded = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.getType().startswith(("CORE", "ENDCAP")):
            continue
        if physical(master):
            excluded[re.match(r"[A-Z]*", master.getName()).group() or master.getName()] += 1
            continue
        flavors[master.getName().rsplit("_", 1)[-1]] += 1

    cells = sum(flavors.values())
    skipped = ", ".join(f"{count} {name}" for name, count in sorted(excluded.items())) or "none"
    print(f"      {cells} standard cells by flavor: "
          + ", ".join(f"{name} {count}" for name, count in sorted(flavors.items())))
    print(f"      excluded: macros and {skipped}")
    if cells == 0:
        print("FAIL  SLVT share: no standard cells")
        sys.exit(1)

    share = 100.0 * flavors["SL"] / cells
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"{verdict}  SLVT share {share:.1f}% of cells ({flavors['SL']} of {cells}), limit {LIMIT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


main()
