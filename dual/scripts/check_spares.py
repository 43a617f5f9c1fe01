"""Spare reach of hge_dual: every row site within the limit of a spare cluster's centroid.

usage: openroad -python -exit dual/scripts/check_spares.py DATABASE [--limit UM]

Release 2.1's report (eco/spares.py report) measures every point of the core outside the
macros. The hge_dual floorplan drops the rows in the two east corners beside the banks, so
no cell, and no spare, can stand there, and those points are measured here only as a figure.
"""
import argparse
import math
import sys

import odb

PREFIX = "spare_"
STEP_UM = 2.0


def farthest(points, centres):
    worst, worst_distance = None, -1.0
    for point in points:
        distance = min(math.dist(point, centre) for centre in centres)
        if distance > worst_distance:
            worst, worst_distance = point, distance
    return worst, worst_distance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--limit", type=float, default=20.0)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.database) is None:
        sys.exit(f"FAIL  cannot read {args.database}")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    step = STEP_UM * units

    # CLUSTERS
    clusters = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith(PREFIX):
            x, y = inst.getLocation()
            clusters.setdefault(name.split("_")[1], []).append((x, y))
    if not clusters:
        sys.exit(f"FAIL  no spare cells ({PREFIX}*) in {args.database}")
    centres = [(sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells))
               for cells in clusters.values()]
    radius = max(max(math.dist(p, centre) for p in cells) for cells, centre in zip(clusters.values(), centres))

    # ROW SITES
    points = []
    for row in block.getRows():
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) / 2
        x = box.xMin()
        while x <= box.xMax():
            points.append((x, y))
            x += step
    if not points:
        sys.exit(f"FAIL  no rows in {args.database}")
    point, distance = farthest(points, centres)

    # FREE CORE, FOR THE RECORD
    core = block.getCoreArea()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    free = []
    y = core.yMin()
    while y <= core.yMax():
        x = core.xMin()
        while x <= core.xMax():
            if not any(m.xMin() <= x <= m.xMax() and m.yMin() <= y <= m.yMax() for m in macros):
                free.append((x, y))
            x += step
        y += step
    free_point, free_distance = farthest(free, centres)

    print(f"spare_clusters {len(clusters)}")
    print(f"largest_cluster_radius_um {radius / units:.1f}")
    print(f"farthest_free_core_point_um {free_distance / units:.1f} at "
          f"{free_point[0] / units:.1f} {free_point[1] / units:.1f} (not judged)")
    verdict = "PASS" if distance / units <= args.limit else "FAIL"
    print(f"{verdict}  farthest row site {distance / units:.1f} um from a cluster at "
          f"{point[0] / units:.1f} {point[1] / units:.1f}, {len(points)} sites, limit {args.limit:.1f} um")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
