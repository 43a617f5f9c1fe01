import csv
import sys
from pathlib import Path

import odb

FIELDS = ["port", "side", "layer", "x_um", "y_um", "index"]
SIDES = ("west", "east", "north", "south")
TOLERANCE = 0.001  # um, the rounding of the file's three decimals


def read_order(path):
    pins = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != FIELDS:
        raise ValueError(f"header is {rows[0] if rows else 'missing'}, expected {FIELDS}")
    for number, row in enumerate(rows[1:], start=2):
        try:
            name, side, layer, x, y, index = row
            if side not in SIDES or name in pins:
                raise ValueError
            pins[name] = (side, layer, float(x), float(y), int(index))
        except ValueError:
            raise ValueError(f"line {number} cannot be read: {row}")
    if not pins:
        raise ValueError("no pins")
    return pins


def side_of(box, die):
    x_low, y_low, x_high, y_high = box
    edges = {"west": x_low <= die[0], "east": x_high >= die[2],
             "south": y_low <= die[1], "north": y_high >= die[3]}
    touched = [side for side, on in edges.items() if on]
    return touched[0] if len(touched) == 1 else "inside" if not touched else "corner"


def read_database(path):
    if not Path(path).is_file():
        raise ValueError("no such file")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError("no block")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = tuple(value / units for value in (area.xMin(), area.yMin(), area.xMax(), area.yMax()))
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            pins[bterm.getName()] = (f"{len(boxes)} shapes", None)
            continue
        box = boxes[0]
        pins[bterm.getName()] = (box.getTechLayer().getName(),
                                 tuple(value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return die, pins


def read_lef(path):
    # Signal pins of the abstract with their layer and rectangles
    pins = {}
    die = None
    name = None
    layer = None
    power = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            die = (0.0, 0.0, float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name, layer, power = words[1], None, False
            pins[name] = []
        elif words[0] == "USE" and name and words[1] in ("POWER", "GROUND"):
            power = True
        elif words[0] == "LAYER" and name:
            layer = words[1]
        elif words[0] == "RECT" and name:
            pins[name].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            if power:
                del pins[name]
            name = None
        elif words[0] == "OBS":
            break
    if die is None or not pins:
        raise ValueError(f"{path}: no SIZE or no signal PIN")
    return die, pins


def compare(label, order, die, shapes):
    problems = []
    missing = sorted(set(order) - set(shapes))
    extra = sorted(set(shapes) - set(order))
    if missing:
        problems.append(f"{len(missing)} ports in the order file only, first {missing[:3]}")
    if extra:
        problems.append(f"{len(extra)} ports in the {label} only, first {extra[:3]}")
    placed = {}
    for name, (side, layer, x, y, index) in order.items():
        if name not in shapes:
            continue
        found_layer, box = shapes[name]
        if box is None:
            problems.append(f"{name}: {found_layer}")
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        found_side = side_of(box, die)
        if found_layer != layer or found_side != side:
            problems.append(f"{name}: {found_layer} on {found_side}, the order file has {layer} on {side}")
        if abs(centre[0] - x) > TOLERANCE or abs(centre[1] - y) > TOLERANCE:
            problems.append(f"{name}: at ({centre[0]:.3f}, {centre[1]:.3f}), the order file has ({x:.3f}, {y:.3f})")
        placed.setdefault(found_side, []).append((centre, name))

    # Index along each edge, from north on the vertical edges and from west on the others
    for side, pins in placed.items():
        vertical = side in ("west", "east")
        pins.sort(key=lambda item: -item[0][1] if vertical else item[0][0])
        for position, (_, name) in enumerate(pins, start=1):
            if order[name][4] != position:
                problems.append(f"{name}: number {position} along the {side} edge, the order file has {order[name][4]}")
    return problems


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_pin_order.py ORDER.csv FINAL.odb ABSTRACT.lef")
    order_path, odb_path, lef_path = sys.argv[1:]
    failed = 0

    try:
        order = read_order(order_path)
    except (OSError, ValueError) as error:
        print(f"FAIL  pin order {order_path}: {error}")
        sys.exit(1)
    print(f"      {order_path}: {len(order)} pins, "
          + ", ".join(f"{sum(pin[0] == side for pin in order.values())} {side}" for side in SIDES))

    # The indices on each edge must run from 1 without a gap.
    for side in SIDES:
        indices = sorted(pin[4] for pin in order.values() if pin[0] == side)
        if indices != list(range(1, len(indices) + 1)):
            print(f"FAIL  pin order: the indices on the {side} edge are not 1 to {len(indices)}")
            failed += 1

    # DATABASE
    try:
        die, pins = read_database(odb_path)
    except Exception as error:
        print(f"FAIL  database {odb_path}: {error}")
        sys.exit(1)
    problems = compare("database", order, die, pins)
    for problem in problems[:20]:
        print(f"      {problem}")
    print(f"{'FAIL' if problems else 'PASS'}  database {odb_path}: {len(pins)} signal pins, "
          f"{len(problems)} differences")
    failed += bool(problems)

    # ABSTRACT
    try:
        lef_die, lef_pins = read_lef(lef_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  abstract {lef_path}: {error}")
        sys.exit(1)
    shapes = {name: rects[0] if len(rects) == 1 else (f"{len(rects)} shapes", None)
              for name, rects in lef_pins.items()}
    problems = compare("abstract", order, lef_die, shapes)
    if any(abs(a - b) > TOLERANCE for a, b in zip(lef_die, die)):
        problems.append(f"abstract size {lef_die[2]} x {lef_die[3]} um, the database's die is {die[2]} x {die[3]} um")
    for problem in problems[:20]:
        print(f"      {problem}")
    print(f"{'FAIL' if problems else 'PASS'}  abstract {lef_path}: {len(lef_pins)} signal pins, "
          f"{len(problems)} differences")
    failed += bool(problems)

    sys.exit(1 if failed else 0)


main()
