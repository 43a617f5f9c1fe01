import os
import sys
from pathlib import Path

import odb

LIMIT = 30.0  # percent of a layer's tracks
LAYERS = ("M6", "M7")
NETS = ("VDD", "VSS")


def union_area(boxes):
    # Boxes as (cross low, cross high, along low, along high). Overlapping strap pieces
    # are merged, so a shape drawn twice is counted once.
    cuts = sorted({edge for box in boxes for edge in box[:2]})
    area = 0
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted(box[2:] for box in boxes if box[0] <= low and high <= box[1])
        covered, end = 0, None
        for start, stop in spans:
            if end is None or start > end:
                covered += stop - start
                end = stop
            elif stop > end:
                covered += stop - end
                end = stop
        area += (high - low) * covered
    return area


def occupancy(block, layer):
    # Strap area inside the core, over the area of every track that crosses the core.
    # For straps that run the full core this is the sum of their widths divided by
    # the track pitch, over the number of tracks.
    core = block.getCoreArea()
    vertical = layer.getDirection() == "VERTICAL"
    cross = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
    along = (core.yMin(), core.yMax()) if vertical else (core.xMin(), core.xMax())

    grid = block.findTrackGrid(layer)
    if grid is None:
        raise RuntimeError(f"{layer.getName()} has no tracks")
    positions = grid.getGridX() if vertical else grid.getGridY()
    tracks = sum(cross[0] <= position <= cross[1] for position in positions)
    pitch = layer.getPitch()

    boxes = []
    for net_name in NETS:
        net = block.findNet(net_name)
        if net is None:
            raise RuntimeError(f"no net {net_name}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer.getName():
                    continue
                low, high = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
                start, stop = (box.yMin(), box.yMax()) if vertical else (box.xMin(), box.xMax())
                low, high = max(low, cross[0]), min(high, cross[1])
                start, stop = max(start, along[0]), min(stop, along[1])
                if low < high and start < stop:
                    boxes.append((low, high, start, stop))
    if not boxes or tracks == 0:
        raise RuntimeError(f"{len(boxes)} strap shapes and {tracks} tracks in the core")

    area = union_area(boxes)
    widths = area / (along[1] - along[0])
    return 100.0 * widths / pitch / tracks, len(boxes), widths, pitch, tracks


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("BUILD", "build/hge") + "/7_final.odb"
    failed = 0
    try:
        if not Path(path).is_file():
            raise FileNotFoundError(path)
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        tech = db.getTech()
    except Exception as error:
        print(f"FAIL  strap occupancy: cannot read the database ({error!r})")
        sys.exit(1)

    units = block.getDbUnitsPerMicron()
    for layer_name in LAYERS:
        try:
            layer = tech.findLayer(layer_name)
            if layer is None:
                raise RuntimeError("no such layer")
            share, shapes, widths, pitch, tracks = occupancy(block, layer)
        except Exception as error:
            print(f"FAIL  {layer_name} strap occupancy: {error}")
            failed += 1
            continue
        verdict = "PASS" if share <= LIMIT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {layer_name} strap occupancy {share:.1f}%, limit {LIMIT:.0f}% "
              f"({shapes} shapes, {widths / units:.3f} um of width / {pitch / units:.3f} um pitch "
              f"/ {tracks} tracks)")
    sys.exit(1 if failed else 0)


main()
