import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import picture

LANE = re.compile(r"lane_slice\\?\[(\d+)")
SET = re.compile(r"memory\\?\[(\d+)")


# EXTRACTION
# Release 2.0's extraction. A placed database has no global route and no clock tree yet, so
# it is drawn without congestion and clock. Each copy is labelled with its lane and set.
def extract(placed_odb, out_json):
    picture.congestion = lambda odb_module, path: None
    picture.COLOURS = {unit: colour for unit, colour in picture.COLOURS.items() if unit != "clock"}
    picture.extract(placed_odb, placed_odb, out_json)
    label_copies(placed_odb, out_json)


def extract_routed(final_odb, grt_odb, out_json):
    picture.extract(final_odb, grt_odb, out_json)
    label_copies(final_odb, out_json)


def label_copies(database_path, out_json):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    labels = {}
    for inst in block.getInsts():
        lane, copy_set = LANE.search(inst.getName()), SET.search(inst.getName())
        if inst.getMaster().isBlock() and lane and copy_set:
            box = inst.getBBox()
            key = tuple(round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            labels[key] = f"{lane.group(1)}.{copy_set.group(1)}"

    with open(out_json) as stream:
        data = json.load(stream)
    for macro in data["macros"]:
        key = tuple(round(value, 3) for value in macro["box"])
        if key in labels:
            macro["label"] = f"copy {labels[key]}"
    with open(out_json, "w") as stream:
        json.dump(data, stream)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "extract":
        extract(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "extract-routed":
        extract_routed(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "draw":
        with open(sys.argv[2]) as stream:
            data = json.load(stream)
        width, height = picture.draw_floorplan(data, sys.argv[3])
        print(f"picture: {sys.argv[3]} {width} x {height} px")
    elif len(sys.argv) == 5 and sys.argv[1] == "draw-routed":
        with open(sys.argv[2]) as stream:
            data = json.load(stream)
        width, height = picture.draw_floorplan(data, sys.argv[3])
        print(f"picture: {sys.argv[3]} {width} x {height} px")
        (width, height), worst = picture.draw_congestion(data["congestion"], sys.argv[4])
        print(f"picture: {sys.argv[4]} {width} x {height} px, worst tile at {100 * worst:.1f}% of capacity")
    else:
        sys.exit("usage: openroad -python picture.py extract PLACED_ODB JSON\n"
                 "       openroad -python picture.py extract-routed FINAL_ODB GRT_ODB JSON\n"
                 "       python3 picture.py draw JSON PNG\n"
                 "       python3 picture.py draw-routed JSON PNG CONGESTION_PNG")


if __name__ == "__main__":
    main()
