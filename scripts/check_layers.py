import os
import re
import sys
from pathlib import Path

from klayout import db

REMOVED = ("M8", "M9", "V7", "V8")
KEPT = ("M7", "V6")


def layer_numbers(folder):
    # Layer names against GDS layer numbers, from the LEF/DEF map of every .lyt and the
    # entries of every .lyp in the folder
    numbers = {}
    files = sorted(Path(folder).glob("*.lyt")) + sorted(Path(folder).glob("*.lyp"))
    for path in files:
        text = path.read_text()
        for name, number in re.findall(r"'(\w+)\s*:\s*(\d+)/\d+'", text):
            numbers.setdefault(name, set()).add(int(number))
        for number, name in re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+(\w+)", text):
            numbers.setdefault(name, set()).add(int(number))
    if not numbers:
        raise RuntimeError(f"no layer map in {folder}")
    return numbers, [path.name for path in files]


def main():
    build = os.environ.get("BUILD", "build/hge")
    gds = sys.argv[1] if len(sys.argv) > 1 else f"{build}/7_final.gds"
    kit = os.environ.get("KIT", "build/kit")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout"
    failed = 0

    # LAYER NUMBERS
    try:
        original, original_files = layer_numbers(platform)
        derived, derived_files = layer_numbers(kit)
        removed = {name: original[name] for name in REMOVED}
    except Exception as error:
        print(f"FAIL  layer maps: {error!r}")
        sys.exit(1)
    print(f"      removed layers from {platform} ({', '.join(original_files)}): "
          + ", ".join(f"{name} {'/'.join(map(str, sorted(removed[name])))}" for name in REMOVED))
    print(f"      derived kit map {kit} ({', '.join(derived_files)})")

    # The derived kit must not name the removed layers or reuse their numbers.
    derived_numbers = {number for found in derived.values() for number in found}
    kept = [name for name in REMOVED if name in derived or removed[name] & derived_numbers]
    moved = [name for name in KEPT if derived.get(name) != original.get(name)]
    if kept or moved:
        problems = [f"{name} still mapped" for name in kept] + [f"{name} renumbered" for name in moved]
        print(f"FAIL  derived kit map ({', '.join(problems)})")
        failed += 1
    else:
        print(f"PASS  derived kit map leaves out {', '.join(REMOVED)} and keeps {', '.join(KEPT)}")

    # SCAN
    layout = db.Layout()
    try:
        if not Path(gds).is_file():
            raise FileNotFoundError(gds)
        layout.read(gds)
        if layout.cells() == 0 or not list(layout.each_top_cell()):
            raise RuntimeError("no cells")
    except Exception as error:
        print(f"FAIL  GDS {gds} cannot be read: {error}")
        sys.exit(1)

    counts = {name: 0 for name in REMOVED}
    places = {name: set() for name in REMOVED}
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell in layout.each_cell():
            shapes = cell.shapes(index).size()
            total += shapes
            for name in REMOVED:
                if shapes and info.layer in removed[name]:
                    counts[name] += shapes
                    places[name].add(cell.name)
    print(f"      {gds}: {layout.cells()} cells, {total} shapes")
    if total == 0:
        print("FAIL  the GDS holds no shapes")
        failed += 1

    for name in REMOVED:
        if counts[name]:
            cells = sorted(places[name])
            print(f"FAIL  {name}: {counts[name]} shape(s), in {', '.join(cells[:5])}"
                  + (f" and {len(cells) - 5} more cells" if len(cells) > 5 else ""))
            failed += 1
        else:
            print(f"PASS  {name}: no shapes")
    sys.exit(1 if failed else 0)


main()
