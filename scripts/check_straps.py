import os
import sys
from pathlib import Path

import odb

LIMIT = 30.0  # percent of a layer's tracks
LAYERS = ("M6", "M7")
NETS = ("VDD", "VSS")


def occupancy(block, layer):
    core = block.getCoreArea()
    vertical = layer.getDirection() == "VERTICAL"
    cross = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
    along = (core.yMin(), core.yMax()) if vertical else (core.xMin(), core.xMax())

    # CORE TRACKS
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise RuntimeError(f"{layer.getName()} has no tracks")
    positions = grid.getGridX() if vertical else grid.getGridY()
    tracks = [position for position in positions if cross[0] <= position <= cross[1]]

    # BLOCKED SPANS
    # A minimum-width wire must keep the spacing that the strap's width calls for, so a strap
    # takes every track nearer to its edges than that spacing plus half the minimum width.
    # A track that any strap piece blocks counts as taken over the whole core, as in the
    # power-grid stage's report (3_pdn_occupancy.rpt).
    spans = []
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
                if high - low >= stop - start or stop <= along[0] or start >= along[1]:
                    continue
                reach = layer.getSpacing(high - low) + layer.getWidth() / 2
                spans.append((low - reach, high + reach))
    if not spans or not tracks:
        raise RuntimeError(f"{len(spans)} strap shapes and {len(tracks)} tracks in the core")

    taken = sum(any(low < track < high for low, high in spans) for track in tracks)
    return 100.0 * taken / len(tracks), len(spans), taken, len(tracks)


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

    for layer_name in LAYERS:
        try:
            layer = tech.findLayer(layer_name)
            if layer is None:
                raise RuntimeError("no such layer")
            share, shapes, taken, tracks = occupancy(block, layer)
        except Exception as error:
            print(f"FAIL  {layer_name} strap occupancy: {error}")
            failed += 1
            continue
        verdict = "PASS" if share <= LIMIT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {layer_name} strap occupancy {share:.1f}%, limit {LIMIT:.0f}% "
              f"({shapes} shapes, {taken} of {tracks} tracks taken)")
    sys.exit(1 if failed else 0)


main()
