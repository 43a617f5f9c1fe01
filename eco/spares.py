import argparse
import csv
import math

import odb

# Spare cells for later metal-only fixes. Clusters sit on a grid over the core, so that every
# point outside the macros has a cluster within REACH_UM. Each cluster holds the same mix.
REACH_UM = 20.0
PITCH_UM = 27.0
HALO_UM = 2.0
MIX = [
    ("INVx2_ASAP7_75t_L", 3),
    ("BUFx2_ASAP7_75t_L", 3),
    ("NAND2xp5_ASAP7_75t_L", 5),
    ("NOR2xp33_ASAP7_75t_L", 5),
    ("AOI21xp5_ASAP7_75t_L", 4),
    ("OAI21xp5_ASAP7_75t_L", 4),
    ("AOI22xp5_ASAP7_75t_L", 2),
    ("OAI22xp5_ASAP7_75t_L", 2),
    ("NAND3xp33_ASAP7_75t_L", 1),
    ("NOR3xp33_ASAP7_75t_L", 1),
    ("SDFHx1_ASAP7_75t_L", 2),
]
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
PINS_PER_TIE = 20
PREFIX = "spare_"


def macro_boxes(block, halo):
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    return boxes


def inside(point, boxes):
    x, y = point
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def nearest_outside(point, boxes, core):
    # Step out of a macro towards its nearest edge, then clamp to the core.
    x, y = point
    for _ in range(8):
        hit = [b for b in boxes if b[0] <= x <= b[2] and b[1] <= y <= b[3]]
        if not hit:
            break
        x0, y0, x1, y1 = hit[0]
        moves = [(x0 - 1, y), (x1 + 1, y), (x, y0 - 1), (x, y1 + 1)]
        moves = [m for m in moves if core[0] <= m[0] <= core[2] and core[1] <= m[1] <= core[3]]
        x, y = min(moves, key=lambda m: (m[0] - x) ** 2 + (m[1] - y) ** 2)
    return (x, y)


def free_points(core, boxes, step):
    points = []
    y = core[1]
    while y <= core[3]:
        x = core[0]
        while x <= core[2]:
            if not inside((x, y), boxes):
                points.append((x, y))
            x += step
        y += step
    return points


def farthest(points, centers):
    worst = None
    worst_distance = -1.0
    for point in points:
        distance = min(math.dist(point, c) for c in centers)
        if distance > worst_distance:
            worst, worst_distance = point, distance
    return worst, worst_distance


def add(args):
    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    core_box = block.getCoreArea()
    core = (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())
    boxes = macro_boxes(block, int(HALO_UM * units))

    # CLUSTER CENTRES
    columns = max(1, math.ceil((core[2] - core[0]) / (PITCH_UM * units)))
    rows = max(1, math.ceil((core[3] - core[1]) / (PITCH_UM * units)))
    centers = []
    for row in range(rows):
        for column in range(columns):
            point = (core[0] + (column + 0.5) * (core[2] - core[0]) / columns,
                     core[1] + (row + 0.5) * (core[3] - core[1]) / rows)
            centers.append(nearest_outside(point, boxes, core))

    # A centre pushed out of a macro can leave a gap, which gets a cluster of its own.
    points = free_points(core, boxes, 2 * units)
    while True:
        point, distance = farthest(points, centers)
        if distance <= REACH_UM * units * 0.9:
            break
        centers.append(point)

    # CELLS
    # Supplies are joined here. The routing stage sets dont_touch once the cells are placed
    # and routed, because ODB refuses to connect a pin of a dont_touch instance.
    tie_master = db.findMaster(TIE_MASTER)
    supplies = {"VDD": block.findNet("VDD"), "VSS": block.findNet("VSS")}
    created = []
    cells = 0
    for index, (cx, cy) in enumerate(centers):
        pins = []
        for master_name, count in MIX:
            master = db.findMaster(master_name)
            for number in range(count):
                inst = odb.dbInst_create(block, master, f"{PREFIX}{index}_{master_name.split('_')[0]}_{number}")
                inst.setLocation(int(cx), int(cy))
                inst.setPlacementStatus("PLACED")
                created.append(inst)
                for iterm in inst.getITerms():
                    if iterm.isInputSignal() or (iterm.getSigType() == "CLOCK" and iterm.getIoType() == "INPUT"):
                        pins.append(iterm)
                cells += 1

        # TIES
        for number in range(math.ceil(len(pins) / PINS_PER_TIE)):
            tie = odb.dbInst_create(block, tie_master, f"{PREFIX}{index}_tie_{number}")
            tie.setLocation(int(cx), int(cy))
            tie.setPlacementStatus("PLACED")
            created.append(tie)
            net = odb.dbNet_create(block, f"{PREFIX}{index}_low_{number}")
            next(i for i in tie.getITerms() if i.isOutputSignal()).connect(net)
            for iterm in pins[number * PINS_PER_TIE:(number + 1) * PINS_PER_TIE]:
                iterm.connect(net)
            cells += 1

    for inst in created:
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if name in supplies:
                iterm.connect(supplies[name])

    odb.write_db(db, args.output)
    print(f"spares: {len(centers)} clusters, {cells} cells with ties")


def report(args):
    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    core_box = block.getCoreArea()
    core = (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())
    boxes = macro_boxes(block, 0)

    spares = [inst for inst in block.getInsts() if inst.getName().startswith(PREFIX)]
    clusters = {}
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um"])
        for inst in sorted(spares, key=lambda i: i.getName()):
            x, y = inst.getLocation()
            writer.writerow([inst.getName(), inst.getMaster().getName(), f"{x / units:.3f}", f"{y / units:.3f}"])
            clusters.setdefault(inst.getName().split("_")[1], []).append((x, y))

    # REACH
    # Each cluster is taken at its cells' centroid, and every free point of the core within
    # REACH_UM of it passes.
    centers = [(sum(p[0] for p in c) / len(c), sum(p[1] for p in c) / len(c)) for c in clusters.values()]
    points = free_points(core, boxes, 2 * units)
    point, distance = farthest(points, centers)
    spread = max(max(math.dist(p, (sum(q[0] for q in c) / len(c), sum(q[1] for q in c) / len(c))) for p in c)
                 for c in clusters.values())
    gates = sum(1 for inst in spares if "_tie_" not in inst.getName())
    logic = sum(1 for inst in block.getInsts() if not inst.getName().startswith(PREFIX)
                and inst.getMaster().getType() == "CORE" and not inst.getMaster().getName().startswith("TAPCELL"))
    lines = [
        f"spare_clusters {len(clusters)}",
        f"spare_cells {gates}",
        f"spare_ties {len(spares) - gates}",
        f"spare_share_pct {100.0 * gates / logic:.2f}",
        f"farthest_free_point_um {distance / units:.1f} at {point[0] / units:.1f} {point[1] / units:.1f}",
        f"largest_cluster_radius_um {spread / units:.1f}",
    ]
    print("\n".join(lines))
    if args.limit is not None and distance / units > args.limit:
        raise SystemExit(f"spares: a free point lies {distance / units:.1f} um from the nearest cluster")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
add_command = commands.add_parser("add")
add_command.add_argument("input")
add_command.add_argument("output")
add_command.set_defaults(run=add)
report_command = commands.add_parser("report")
report_command.add_argument("input")
report_command.add_argument("csv")
report_command.add_argument("--limit", type=float)
report_command.set_defaults(run=report)
arguments = parser.parse_args()
arguments.run(arguments)
