import csv
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import scan

LAYER = "M4"
PIN_LENGTH = 0.192
EAST_PITCH = 0.48  # result and APB pins, packed beside the banks


def bus_bit(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def spread(names, top, bottom):
    # Evenly from north to south, the first name at the top
    if len(names) == 1:
        return [(names[0], (top + bottom) / 2)]
    step = (top - bottom) / (len(names) - 1)
    return [(name, top - i * step) for i, name in enumerate(names)]


def packed(names, start, pitch, downward):
    sign = -1 if downward else 1
    return [(name, start + sign * i * pitch) for i, name in enumerate(names)]


def snap(block, wanted, blocked):
    # Each pin takes the free M4 track nearest to where it is wanted, outside the blocked spans.
    grid = block.findTrackGrid(block.getDb().getTech().findLayer(LAYER))
    tracks = sorted(grid.getGridY())
    taken = set()
    result = []
    for name, y in sorted(wanted, key=lambda pair: -pair[1]):
        target = int(round(y * block.getDbUnitsPerMicron()))
        free = [t for t in tracks
                if t not in taken and not any(low <= t <= high for low, high in blocked)]
        best = min(free, key=lambda t: abs(t - target))
        # Two tracks between pins
        pitch = tracks[1] - tracks[0]
        taken.update({best - 2 * pitch, best - pitch, best, best + pitch, best + 2 * pitch})
        result.append((name, best))
    return result


def main():
    source, out = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    ports = {bterm.getName() for bterm in block.getBTerms()}
    buses = {}
    for name in ports:
        base, bit = bus_bit(name)
        buses.setdefault(base, []).append((bit, name))

    def bits(base, low, high):
        # Most significant bit first, north to south
        return [f"{base}[{bit}]" for bit in range(high, low - 1, -1)]

    # SCAN PORT SIDES
    core_chains, apb_chains = scan.chain_counts(block)
    scan_chains = len(buses.get("scan_in", []))
    if core_chains + apb_chains > scan_chains:
        sys.exit(f"pins: {core_chains + apb_chains} chains are needed, the RTL has {scan_chains} scan ports")
    apb_first = scan_chains - apb_chains

    # WEST EDGE
    copies = [i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_128x64"]
    middle = (core.yMin() + core.yMax()) / 2
    band_low = max(i.getBBox().yMax() for i in copies if i.getBBox().yMin() < middle) / units
    band_high = min(i.getBBox().yMin() for i in copies if i.getBBox().yMin() > middle) / units
    north = []
    south = []
    lanes = len({re.search(r"lane_slice\\?\[(\d+)", i.getName()).group(1) for i in copies})
    for lane in range(lanes):
        group = (bits("req_op", 2 * lane, 2 * lane + 1)
                 + bits("req_bin", 8 * lane, 8 * lane + 7)
                 + bits("req_weight", 16 * lane, 16 * lane + 15))
        (north if lane < lanes // 2 else south).extend(group)
    centre = ["req_valid", "req_ready", "clk", "rst_n", "scan_en"]
    request = spread(north + centre + south, band_high - 1.0, band_low + 1.0)
    west_scan = []
    for chain in range(apb_first):
        west_scan += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    # The first lane's copies stand at the west edge of both rows, so the scan pins share the
    # band with the request pins.
    west = request + spread(west_scan, band_high - 1.0, band_low + 1.0)

    # EAST EDGE
    # Bank B is flush with the east core edge, so M4 pins must avoid its span.
    banks = [i for i in block.getInsts() if i.getMaster().getName() == "fakeram7_256x32"]
    bank_low = min(i.getBBox().yMin() for i in banks) / units - 1.0
    bank_high = max(i.getBBox().yMax() for i in banks) / units + 1.0
    apb = ["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_pready", "apb_pslverr", "irq"]
    apb += bits("apb_paddr", 0, 11) + bits("apb_pwdata", 0, 31) + bits("apb_prdata", 0, 31)
    for chain in range(apb_first, scan_chains):
        apb += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    result = ["res_valid", "res_ready", "res_last"] + bits("res_data", 0, 31)
    room = core.yMax() / units - 1.0 - bank_high
    east = packed(list(reversed(apb)), bank_high + 0.5, min(EAST_PITCH, room / len(apb)), downward=False)
    room = bank_low - core.yMin() / units - 1.0
    east += packed(result, bank_low - 0.5, min(EAST_PITCH, room / len(result)), downward=True)

    # Every port must have a place.
    named = [name for name, _ in west + east]
    missing = ports - set(named)
    unknown = set(named) - ports
    if missing or unknown or len(named) != len(set(named)):
        sys.exit(f"pins: unplaced {sorted(missing)}, unknown {sorted(unknown)}")

    blocked = [(int(bank_low * units), int(bank_high * units))]
    # place_pin takes the pin's centre
    west_x = die.xMin() / units + PIN_LENGTH / 2
    east_x = die.xMax() / units - PIN_LENGTH / 2
    # The pin order for the top is written here, from the same positions as the placement,
    # and is only copied afterwards. Regenerating it from a later database would hide a pin
    # that moved.
    order_file = os.path.splitext(out)[0] + ".csv"
    with open(out, "w") as tcl, open(order_file, "w", newline="") as order:
        rows = csv.writer(order, lineterminator="\n")
        rows.writerow(["port", "side", "layer", "x_um", "y_um", "index"])
        tcl.write(f"array set pin_size {{{LAYER} {{{PIN_LENGTH} 0.024}}}}\n")
        tcl.write("set pin_placement {\n")
        for x, side, edge, blocks in ((west_x, "west", west, []), (east_x, "east", east, blocked)):
            placed = sorted(snap(block, edge, blocks), key=lambda pair: -pair[1])
            for index, (name, y) in enumerate(placed, start=1):
                tcl.write(f"  {{{{{name}}} {LAYER} {x:.3f} {y / units:.3f}}}\n")
                rows.writerow([name, side, LAYER, f"{x:.3f}", f"{y / units:.3f}", index])
        tcl.write("}\n")
    print(f"pins: {len(west)} west, {len(east)} east, {apb_first} core chains, {apb_chains} APB chains")


if __name__ == "__main__":
    main()
