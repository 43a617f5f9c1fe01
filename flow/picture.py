import collections
import json
import os
import re
import sys

# UNITS
# Trees take eight distinct colours and copies one hue in eight shades, from lane 0 (light) to 7.
TREE_COLOURS = ["#1f77b4", "#17becf", "#e377c2", "#8c564b", "#bcbd22", "#aec7e8", "#393b79", "#ff9896"]
COPY_SHADES = ["#a6dba0", "#7fc97f", "#5aae61", "#3f9a4f", "#2b8a3e", "#1b7837", "#116530", "#00441b"]
COLOURS = {
    "ingress": "#f2a81d",
    "readout": "#9c4fb8",
    "control": "#d62728",
    "clock": "#5a5a5a",
    "buffer": "#c8c8c8",
    **{f"tree{lane}": colour for lane, colour in enumerate(TREE_COLOURS)},
    **{f"copy{lane}": shade for lane, shade in enumerate(COPY_SHADES)},
}
SUPPLY_COLOURS = {"VDD": "#b00000", "VSS": "#000000"}

# Buffers are matched before the hierarchy, so that a repair buffer inside a unit stays grey.
NAME_RULES = [
    (r"(clkbuf|clkload|delaybuf)", "clock"),
    (r"(hold|place|rebuffer|split|wire|input|output|load_slew|clone)\d", "buffer"),
    (r"u_lanes\.lane_slice\[(\d+)\]\.u_copy\.", "copy"),
    (r"u_lanes\.lane_slice\[(\d+)\]\.partial_in", "link"),
    (r"u_lanes\.lane_slice\[\d+\]\.member", "ingress"),
    (r"u_lanes\.lane_slice\[(\d+)\]\.", "tree"),
    (r"u_lanes\.(u_ingress|u_conflict|a_)", "ingress"),
    (r"(u_lanes\.|u_readout\.|merge_|res_|sweep_)", "readout"),
    (r"(u_apb|u_command|u_core_reset|command_|core_|apb_|irq|active_format|pipe_empty)", "control"),
]
PORT_RULES = [
    (r"req_", "ingress"),
    (r"res_", "readout"),
    (r"(apb_|irq|presetn)", "control"),
]


# Synthesis names the partial sum register of a merge row after the next lane's input, so
# lane_slice[k].partial_in belongs to the copy before k in its row.
def match(rules, name):
    for pattern, unit in rules:
        found = re.match(pattern, name)
        if not found:
            continue
        if unit == "link":
            lane = int(found.group(1))
            return f"copy{lane - 1 if lane < 4 else lane + 1}"
        return unit + (found.group(1) if unit in ("tree", "copy") else "")
    return None


# EXTRACTION
# Runs under openroad -python. Unnamed synthesized cells take the unit of the nearest named
# register they feed, and cells that feed none take the unit of the nearest one feeding them.
def extract(final_odb, grt_odb, out_json):
    import odb

    # Check first, because read_db aborts the whole process on a missing file.
    for path in (final_odb, grt_odb):
        if not os.path.isfile(path):
            sys.exit(f"picture: {path} not found")

    database = odb.dbDatabase.create()
    odb.read_db(database, final_odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    shown = [inst for inst in block.getInsts()
             if inst.getMaster().getType() in ("CORE", "CORE_TIELOW", "CORE_TIEHIGH", "BLOCK")]
    if not any(inst.getMaster().getType() == "BLOCK" for inst in shown):
        sys.exit(f"picture: no macros in {final_odb}")

    display = {}
    unit = {}
    for inst in shown:
        name = inst.getName().replace("\\", "")
        found = match(NAME_RULES, name)
        display[inst.getName()] = found
        if found not in (None, "clock", "buffer"):
            unit[inst.getName()] = found

    def is_signal(net):
        return net is not None and net.getSigType() == "SIGNAL"

    # backward from registers, macros and output ports
    queue = collections.deque(inst for inst in shown if inst.getName() in unit)
    for bterm in block.getBTerms():
        port_unit = match(PORT_RULES, bterm.getName())
        if port_unit and bterm.getIoType() == "OUTPUT" and is_signal(bterm.getNet()):
            for iterm in bterm.getNet().getITerms():
                driver = iterm.getInst()
                if iterm.isOutputSignal() and driver.getName() not in unit and driver.getName() in display:
                    unit[driver.getName()] = port_unit
                    queue.append(driver)
    while queue:
        inst = queue.popleft()
        if display[inst.getName()] == "clock":
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or not is_signal(iterm.getNet()):
                continue
            for source in iterm.getNet().getITerms():
                driver = source.getInst()
                if source.isOutputSignal() and driver.getName() not in unit and driver.getName() in display:
                    unit[driver.getName()] = unit[inst.getName()]
                    queue.append(driver)

    # forward from what is known
    queue = collections.deque(inst for inst in shown if inst.getName() in unit)
    for bterm in block.getBTerms():
        port_unit = match(PORT_RULES, bterm.getName())
        if port_unit and bterm.getIoType() == "INPUT" and is_signal(bterm.getNet()):
            for iterm in bterm.getNet().getITerms():
                sink = iterm.getInst()
                if iterm.isInputSignal() and sink.getName() not in unit and sink.getName() in display:
                    unit[sink.getName()] = port_unit
                    queue.append(sink)
    while queue:
        inst = queue.popleft()
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or not is_signal(iterm.getNet()):
                continue
            for target in iterm.getNet().getITerms():
                sink = target.getInst()
                if target.isInputSignal() and sink.getName() not in unit and sink.getName() in display:
                    unit[sink.getName()] = unit[inst.getName()]
                    queue.append(sink)

    cells = collections.defaultdict(list)
    macros = []
    unassigned = 0
    for inst in shown:
        box = inst.getBBox()
        rectangle = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
        if inst.getMaster().getType() == "BLOCK":
            lane = re.search(r"lane_slice\\?\[(\d+)", inst.getName())
            bank = re.search(r"g_bank\\?\[(\d+)", inst.getName())
            label = f"copy {lane.group(1)}" if lane else f"bank {bank.group(1)}" if bank else inst.getMaster().getName()
            macros.append({"label": label, "master": inst.getMaster().getName(), "box": rectangle})
            continue
        category = display[inst.getName()]
        if category is None:
            category = unit.get(inst.getName())
        if category is None:
            category = "buffer"
            unassigned += 1
        cells[category].append(rectangle)

    missing = sorted(set(COLOURS) - set(cells))
    if missing:
        sys.exit(f"picture: no cells found for {', '.join(missing)} in {final_odb}")

    pins = collections.defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == "M7":
                    pins[bterm.getName()].append([box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])
    if not pins.get("VDD") or not pins.get("VSS"):
        sys.exit(f"picture: no M7 supply pins in {final_odb}")

    die = block.getDieArea()
    picture = {
        "die": [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu],
        "cells": cells,
        "macros": macros,
        "pins": pins,
        "congestion": congestion(odb, grt_odb),
    }
    with open(out_json, "w") as stream:
        json.dump(picture, stream)

    print(f"picture: {len(shown) - len(macros)} cells, {len(macros)} macros, "
          f"{len(pins['VDD'])} VDD and {len(pins['VSS'])} VSS pins on M7, {unassigned} cells without a unit")
    for category in sorted(cells):
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in cells[category])
        print(f"  {category:8s} {len(cells[category]):7d} cells {area:9.1f} um2")


# Usage and capacity are those that the global router stored per gcell and layer in the database.
# Its usage counts tracks blocked by macros and the power grid as used.
def congestion(odb, grt_odb):
    database = odb.dbDatabase.create()
    odb.read_db(database, grt_odb)
    block = database.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"picture: no gcell grid in {grt_odb}")
    dbu = block.getDbUnitsPerMicron()
    columns, rows = len(grid.getGridX()), len(grid.getGridY())
    layers = [layer for layer in database.getTech().getLayers() if layer.getRoutingLevel() > 0]

    usage = [[0.0] * columns for _ in range(rows)]
    capacity = [[0.0] * columns for _ in range(rows)]
    routed = []
    for layer in layers:
        layer_usage = layer_capacity = 0.0
        over = full = 0
        for row in range(rows):
            for column in range(columns):
                used = grid.getUsage(layer, column, row)
                available = grid.getCapacity(layer, column, row)
                usage[row][column] += used
                capacity[row][column] += available
                layer_usage += used
                layer_capacity += available
                over += used > available
                full += available > 0 and used >= available
        if layer_capacity:
            routed.append(layer.getName())
            print(f"  {layer.getName():3s} usage {layer_usage:8.0f} of {layer_capacity:8.0f} tracks, "
                  f"{full} of {rows * columns} gcells at capacity, {over} over")
    if sum(map(sum, capacity)) == 0:
        sys.exit(f"picture: no global-route capacity stored in {grt_odb}")

    return {
        "x": [x / dbu for x in grid.getGridX()],
        "y": [y / dbu for y in grid.getGridY()],
        "layers": routed,
        "usage": usage,
        "capacity": capacity,
    }


# DRAWING
# Runs under KLayout's Python. Shapes and text are put into a scratch layout in microns and
# rendered by a layout view.
class Canvas:
    def __init__(self):
        import klayout.db as db

        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, colour, outline=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, outline or colour, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(self.db.DBox(x0, y0, x1, y1))

    def text(self, layer, string, x, y, height, rotate=False):
        generator = self.db.TextGenerator.default_generator()
        region = generator.text(string, self.layout.dbu, height / 0.7)
        transform = self.db.ICplxTrans(1.0, 90.0 if rotate else 0.0, False, 0, 0)
        region.transform(transform)
        origin = self.db.Vector(int(x / self.layout.dbu), int(y / self.layout.dbu))
        self.top.shapes(layer).insert(region.moved(origin))

    def save(self, png_file, long_side, margin):
        import klayout.lay as lay

        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, outline, width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = int(colour[1:], 16) if colour else 0
            properties.frame_color = int(outline[1:], 16)
            properties.dither_pattern = 0 if colour else 1
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()

        extent = self.top.dbbox().enlarged(margin, margin)
        scale = long_side / max(extent.width(), extent.height())
        width, height = round(extent.width() * scale), round(extent.height() * scale)
        view.save_image_with_options(png_file, width, height, 0, 2, 0, extent, False)
        return width, height


# colour scale, pale yellow to dark red
def shade(fraction):
    stops = [(0.0, (255, 255, 204)), (0.5, (253, 141, 60)), (0.8, (227, 26, 28)), (1.0, (90, 0, 38))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb)]
            return "#%02x%02x%02x" % tuple(rgb)


def draw_floorplan(picture, png_file):
    canvas = Canvas()
    x0, y0, x1, y1 = picture["die"]
    text_height = 0.032 * (x1 - x0)

    # cells by unit
    order = ["buffer", "clock", "ingress", "readout", "control"] + [f"tree{lane}" for lane in range(8)] \
        + [f"copy{lane}" for lane in range(8)]
    for category in order:
        layer = canvas.layer(COLOURS[category])
        for rectangle in picture["cells"].get(category, []):
            canvas.box(layer, *rectangle)

    # macros and die
    die_layer = canvas.layer(None, "#000000", 1)
    canvas.box(die_layer, x0, y0, x1, y1)
    macro_layer = canvas.layer("#ffffff", "#000000", 3)
    label_layer = canvas.layer("#000000")
    for macro in picture["macros"]:
        mx0, my0, mx1, my1 = macro["box"]
        canvas.box(macro_layer, mx0, my0, mx1, my1)
        label_height = min(0.7 * (mx1 - mx0), text_height)
        label_width = 0.83 * label_height * len(macro["label"])
        canvas.text(label_layer, macro["label"], (mx0 + mx1) / 2 + label_height / 2,
                    (my0 + my1) / 2 - label_width / 2, label_height, rotate=True)

    # M7 supply pins
    # The pins are 1 um or less across, so each is drawn as a mark reaching out of the die edge.
    mark = 0.012 * (x1 - x0)
    for net, colour in SUPPLY_COLOURS.items():
        layer = canvas.layer(colour)
        for px0, py0, px1, py1 in picture["pins"][net]:
            centre = (px0 + px1) / 2
            if py1 >= y1:
                canvas.box(layer, centre - mark / 4, y1, centre + mark / 4, y1 + 2.5 * mark)
            elif py0 <= y0:
                canvas.box(layer, centre - mark / 4, y0 - 2.5 * mark, centre + mark / 4, y0)
            else:
                canvas.box(layer, px0, py0, px1, py1)

    # legend
    columns = [
        [("ingress", "ingress, conflict"), ("tree", "trees"), ("copy", "copy updates"), ("readout", "merge, readout")],
        [("control", "APB, command"), ("clock", "clock tree"), ("buffer", "hold, buffers"), ("supply", "M7 VDD, VSS")],
    ]
    swatch = text_height
    row = 1.5 * text_height
    for column, entries in enumerate(columns):
        left = x0 + column * 0.57 * (x1 - x0)
        for line, (key, label) in enumerate(entries):
            base = y0 - 4 * mark - (line + 1) * row
            label_left = left + 2.6 * swatch
            if key == "supply":
                for offset, colour in enumerate(SUPPLY_COLOURS.values()):
                    centre = left + (offset + 0.5) * swatch
                    canvas.box(canvas.layer(colour), centre - mark / 4, base, centre + mark / 4, base + swatch)
            elif key == "copy":
                step = 2 * swatch / 8
                for lane in range(8):
                    canvas.box(canvas.layer(COLOURS[f"copy{lane}"]), left + lane * step, base, left + (lane + 1) * step, base + swatch)
            elif key == "tree":
                label_left = left + 8 * 1.1 * swatch + 0.6 * swatch
                for lane in range(8):
                    start = left + lane * 1.1 * swatch
                    canvas.box(canvas.layer(COLOURS[f"tree{lane}"]), start, base, start + swatch, base + swatch)
                digit_layer = canvas.layer("#000000")
                for lane in range(8):
                    start = left + lane * 1.1 * swatch
                    canvas.text(digit_layer, str(lane), start + 0.25 * swatch, base + 0.15 * swatch, 0.7 * swatch)
            else:
                canvas.box(canvas.layer(COLOURS[key]), left, base, left + 2 * swatch, base + swatch)
            canvas.text(label_layer, label, label_left, base, text_height)

    return canvas.save(png_file, 1000, 2.0)


def draw_congestion(map_data, png_file, tile=2):
    canvas = Canvas()
    xs, ys = map_data["x"], map_data["y"]
    usage, capacity = map_data["usage"], map_data["capacity"]
    rows, columns = len(ys), len(xs)
    right = 2 * xs[-1] - xs[-2]
    top = 2 * ys[-1] - ys[-2]
    edges_x = xs + [right]
    edges_y = ys + [top]

    bins = 20
    layers = [canvas.layer(shade((index + 0.5) / bins)) for index in range(bins)]
    worst = 0.0
    for row in range(0, rows, tile):
        for column in range(0, columns, tile):
            used = sum(usage[r][c] for r in range(row, min(row + tile, rows)) for c in range(column, min(column + tile, columns)))
            available = sum(capacity[r][c] for r in range(row, min(row + tile, rows)) for c in range(column, min(column + tile, columns)))
            if not available:
                continue
            ratio = used / available
            worst = max(worst, ratio)
            index = min(int(ratio * bins), bins - 1)
            canvas.box(layers[index], edges_x[column], edges_y[row],
                       edges_x[min(column + tile, columns)], edges_y[min(row + tile, rows)])
    frame = canvas.layer(None, "#000000", 1)
    canvas.box(frame, edges_x[0], edges_y[0], right, top)

    # colour bar
    text_layer = canvas.layer("#000000")
    text_height = 0.05 * (right - edges_x[0])
    bar_left = right + 0.05 * right
    bar_width = 0.06 * right
    step = (top - edges_y[0]) / bins
    for index in range(bins):
        canvas.box(layers[index], bar_left, index * step, bar_left + bar_width, (index + 1) * step)
    canvas.box(frame, bar_left, 0, bar_left + bar_width, top)
    for value in (0, 25, 50, 75, 100):
        y = value / 100 * (top - edges_y[0]) - text_height / 2
        canvas.text(text_layer, f"{value}%" if value < 100 else "100%+", bar_left + 1.3 * bar_width, y, text_height)
    title = f"global-route usage, {map_data['layers'][0]} to {map_data['layers'][-1]}, {tile}x{tile} gcells"
    canvas.text(text_layer, title, edges_x[0], -1.8 * text_height, text_height * 0.9)
    canvas.text(text_layer, "blocked tracks count as used", edges_x[0], -3.4 * text_height, text_height * 0.9)

    size = canvas.save(png_file, 400, 1.0)
    return size, worst


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "extract":
        extract(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "draw":
        with open(sys.argv[2]) as stream:
            picture = json.load(stream)
        width, height = draw_floorplan(picture, sys.argv[3])
        print(f"picture: {sys.argv[3]} {width} x {height} px")
        (width, height), worst = draw_congestion(picture["congestion"], sys.argv[4])
        print(f"picture: {sys.argv[4]} {width} x {height} px, worst tile at {100 * worst:.1f}% of capacity")
    else:
        sys.exit("usage: openroad -python picture.py extract FINAL_ODB GRT_ODB JSON\n"
                 "       python3 picture.py draw JSON FLOORPLAN_PNG CONGESTION_PNG")


if __name__ == "__main__":
    main()
