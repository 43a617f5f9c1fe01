import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

import odb

DIE = (161.190, 193.050)  # first synthesis of hge_dual, um
CORE = (159.030, 190.890)
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01  # relative
UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0  # points
MAX_CHAIN = 600
TOP_LAYER = "M7"
COPY = "fakeregfile_128x64"
BANK = "fakeram7_256x32"
LANES = 8
HALO = (1.08, 0.54)  # east and west, north and south
WEST = [r"req_", r"clk$", r"rst_n$"]
EAST = [r"res_", r"apb_", r"pclk$", r"presetn$", r"irq$"]
CLOCKS = {"clk": "core_clk", "pclk": "apb_clk"}
ASYNC_PORTS = {"rst_n", "presetn"}

LANE = re.compile(r"lane_slice\\?\[(\d+)\\?\]")
SET = re.compile(r"memory\\?\[(\d+)\\?\]")

# First stages of hge_reset_sync (stage[0]) and hge_sync (first)
SYNC_NAMES = [re.compile(r"(^|\.)u_\w*reset\.stage\\?\[0\\?\]"), re.compile(r"(^|\.)u_sync_\w+\.first\b")]

# OPEN ITEMS
# A target that the design misses for a known reason stands as a row of its own in
# signoff/pending, as sign-off's open items do. The check still runs and prints every miss,
# as OPEN in place of FAIL, and does not fail the run. A listed check that passes fails, so
# that its row is removed. A check that cannot run always fails.
LISTED = {"each lane's copy logic centred between its two copies": "floorplan_channels_hge_dual"}
PENDING = set()

results = []


def check(name):
    def wrap(function):
        def run(*args):
            crashed = False
            try:
                failures = function(*args)
            except Exception as error:
                failures = [f"could not run: {error!r}"]
                crashed = True
            key = LISTED.get(name)
            if key in PENDING and not crashed:
                if failures:
                    print(f"OPEN  {name} (row {key} in signoff/pending)")
                    for failure in failures[:10]:
                        print(f"      {failure}")
                    results.append((name, []))
                    return
                failures = [f"passes, but row {key} in signoff/pending says it fails: remove the row"]
            results.append((name, failures))
            verdict = "FAIL" if failures else "PASS"
            print(f"{verdict}  {name}")
            for failure in failures[:10]:
                print(f"      {failure}")
            if len(failures) > 10:
                print(f"      ... {len(failures) - 10} more")
        return run
    return wrap


def find(block, name):
    # The database escapes brackets in instance names, the chain file does not.
    return block.findInst(re.sub(r"([\[\]])", r"\\\1", name))


def load(path):
    if not Path(path).is_file():
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL")


def is_flop(master):
    return re.match(r"(DFF|SDF|DHL|DLL)", master.getName()) is not None


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


def upstream(net):
    # The net behind any buffers and inverter pairs that repair has inserted, and the
    # number of inversions on the way. An input port's net is a source; an output port's
    # net is traced back through its port buffer like any other.
    inversions = 0
    for _ in range(64):
        if net is None or any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return net, inversions
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return net, inversions
        master = drivers[0].getInst().getMaster().getName()
        if not re.match(r"(BUF|HB|INV)", master):
            return net, inversions
        inversions += master.startswith("INV")
        net = next(i.getNet() for i in drivers[0].getInst().getITerms() if i.isInputSignal())
    return net, inversions


def same(net, expected):
    found, inversions = upstream(net)
    return found is not None and expected is not None and found.getId() == expected.getId() and inversions % 2 == 0


def clock_port(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        if driver.getMaster().getName().startswith("ICG"):
            iterm = driver.findITerm("CLK")
        else:
            iterm = next((i for i in driver.getITerms() if i.isInputSignal()), None)
    return None


def sources(net, depth=4):
    # Ports and flops in the fan-in of a net, through at most depth gates
    found = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current is None:
                continue
            found.update(("port", bterm.getName()) for bterm in current.getBTerms())
            for iterm in current.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if is_flop(inst.getMaster()):
                    found.add(("flop", inst.getName().replace("\\", "")))
                else:
                    following += [i.getNet() for i in inst.getITerms() if i.isInputSignal()]
        frontier = following
    return found


# FLOORPLAN

def outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    if DIE is None or CORE is None:
        return ["no outline fixed in the checker"]
    failures = []
    if (die.xMin(), die.yMin()) != (0, 0) or (die.dx(), die.dy()) != tuple(dbu(block, v) for v in DIE):
        failures.append(f"die ({um(block, die.xMin()):.3f}, {um(block, die.yMin()):.3f}) "
                        f"{um(block, die.dx()):.3f} x {um(block, die.dy()):.3f} um")
    if (core.dx(), core.dy()) != tuple(dbu(block, v) for v in CORE):
        failures.append(f"core {um(block, core.dx()):.3f} x {um(block, core.dy()):.3f} um")
    return failures


@check("die and core as fixed, floorplan")
def check_outline_floorplan(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f"      die {um(block, die.dx()):.3f} x {um(block, die.dy()):.3f} um, "
          f"core {um(block, core.dx()):.3f} x {um(block, core.dy()):.3f} um")
    return outline(block)


@check("die and core as fixed, placed")
def check_outline_placed(block):
    return outline(block)


@check("core aspect 1.2 within 1%")
def check_aspect(block):
    core = block.getCoreArea()
    aspect = core.dy() / core.dx()
    print(f"      core {um(block, core.dx()):.3f} x {um(block, core.dy()):.3f} um, aspect {aspect:.4f}")
    return [] if abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE else [f"aspect {aspect:.4f}"]


@check("starting utilization 56% within 1 point")
def check_utilization(block):
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if not is_tap(inst.getMaster()))
    percent = 100.0 * used / (core.dx() * core.dy())
    print(f"      cells and macros {used / block.getDbUnitsPerMicron() ** 2:.1f} um2, {percent:.2f}%")
    return [] if abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE else [f"utilization {percent:.2f}%"]


# MACROS

def copies(block):
    # Copy macros by lane and set
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == COPY:
            lane, copy_set = LANE.search(inst.getName()), SET.search(inst.getName())
            if not lane or not copy_set:
                raise ValueError(f"{inst.getName()} names no lane or set")
            found[(int(lane.group(1)), int(copy_set.group(1)))] = inst
    return found


def banks(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK]


@check("16 copies, two a lane, and 2 banks")
def check_count(block):
    found = copies(block)
    expected = {(lane, copy_set) for lane in range(LANES) for copy_set in (0, 1)}
    failures = [f"no copy of lane {lane}, set {copy_set}" for lane, copy_set in sorted(expected - set(found))]
    failures += [f"copy of lane {lane}, set {copy_set} unexpected" for lane, copy_set in sorted(set(found) - expected)]
    others = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()
              and inst.getMaster().getName() not in (COPY, BANK)]
    failures += [f"{name} is no copy or bank" for name in others]
    if len(banks(block)) != 2:
        failures.append(f"{len(banks(block))} banks")
    return failures


@check("macros inside the core, on grid, apart, halos as planned and clear")
def check_macros(block):
    failures = []
    core = block.getCoreArea()
    grid = block.getDb().getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        return ["no macros"]
    halo_x, halo_y = (dbu(block, value) for value in HALO)
    keepouts = []
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            failures.append(f"{name} leaves the core")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            failures.append(f"{name} is off the {grid} dbu grid at ({x}, {y})")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"{name} is {inst.getPlacementStatus()}")
        halo = inst.getHalo()
        if halo is None:
            failures.append(f"{name} has no halo")
            keepouts.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            continue
        if (halo.xMin(), halo.xMax(), halo.yMin(), halo.yMax()) != (halo_x, halo_x, halo_y, halo_y):
            failures.append(f"{name} has a halo of {um(block, halo.xMin()):.3f}, {um(block, halo.yMin()):.3f}, "
                            f"{um(block, halo.xMax()):.3f}, {um(block, halo.yMax()):.3f} um")
        keepouts.append((name, box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                         box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                failures.append(f"{first.getName()} overlaps {second.getName()}")
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x1, y1, x2, y2 in keepouts:
            if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                failures.append(f"{inst.getName()} lies in the halo of {name}")
    return failures


def pin_side(block, inst):
    # The edge that holds every signal pin of the macro, or None
    box = inst.getBBox()
    reach = block.getDbUnitsPerMicron() // 10
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() - box.xMin() <= reach:
            sides.add("west")
        elif box.xMax() - pin.xMax() <= reach:
            sides.add("east")
        else:
            sides.add("inside")
    return sides.pop() if len(sides) == 1 else None


@check("pins of set 0 face east, of set 1 and the banks west")
def check_orientation(block):
    failures = []
    wanted = [(inst, "east" if copy_set == 0 else "west") for (_, copy_set), inst in copies(block).items()]
    wanted += [(inst, "west") for inst in banks(block)]
    for inst, side in wanted:
        found = pin_side(block, inst)
        if found != side:
            failures.append(f"{inst.getName()} ({inst.getOrient()}) has its pins {found or 'on more than one edge'}, "
                            f"not {side}")
    return failures


@check("lanes 0 to 3 north and 7 to 4 south, west to east, pairs facing, rows flush")
def check_rows(block):
    failures = []
    core = block.getCoreArea()
    found = copies(block)
    pitch = block.findTrackGrid(block.getDb().getTech().findLayer("M4")).getGridPatternY(0)[2]
    halo_x = dbu(block, HALO[0])
    rows = {"north": list(range(LANES // 2)), "south": list(range(LANES - 1, LANES // 2 - 1, -1))}
    for row, lanes in rows.items():
        order = []
        for lane in lanes:
            for copy_set in (0, 1):
                inst = found.get((lane, copy_set))
                if inst is None:
                    failures.append(f"lane {lane}, set {copy_set} missing")
                    continue
                box = inst.getBBox()
                gap = core.yMax() - box.yMax() if row == "north" else box.yMin() - core.yMin()
                if not 0 <= gap < pitch:
                    failures.append(f"{inst.getName()} stands {um(block, gap):.3f} um off the {row} core edge")
                order.append((box.xMin(), lane, copy_set, box))
        if [(lane, copy_set) for _, lane, copy_set, _ in sorted(order)] != \
                [(lane, copy_set) for lane in lanes for copy_set in (0, 1)]:
            failures.append(f"{row} row runs {[(lane, s) for _, lane, s, _ in sorted(order)]} west to east")
        # Neighbouring macros may meet halo to halo, no closer.
        boxes = [box for _, _, _, box in sorted(order)]
        for west, east in zip(boxes, boxes[1:]):
            if east.xMin() - west.xMax() < 2 * halo_x:
                failures.append(f"{row} row: {um(block, east.xMin() - west.xMax()):.3f} um between macros at "
                                f"x {um(block, west.xMax()):.3f}")
    return failures


@check("banks side by side at the east edge of the band")
def check_banks(block):
    failures = []
    core = block.getCoreArea()
    found = banks(block)
    site = block.getRows()[0].getSite().getWidth()
    copy_east = max(inst.getBBox().xMax() for inst in copies(block).values())
    band_low = max(inst.getBBox().yMax() for inst in copies(block).values() if inst.getBBox().yMin() < core.yCenter())
    band_high = min(inst.getBBox().yMin() for inst in copies(block).values() if inst.getBBox().yMin() > core.yCenter())
    for inst in found:
        box = inst.getBBox()
        if box.xMin() < copy_east:
            failures.append(f"{inst.getName()} is not east of every copy")
        if box.yMin() < band_low or box.yMax() > band_high:
            failures.append(f"{inst.getName()} leaves the band")
    if found and core.xMax() - max(inst.getBBox().xMax() for inst in found) >= site:
        failures.append("no bank is flush with the east core edge")
    if len(found) == 2 and found[0].getBBox().yMin() != found[1].getBBox().yMin():
        failures.append("the banks are not side by side")
    return failures


@check("each lane's copy logic centred between its two copies")
def check_channels(block):
    # By the median x of the cells that synthesis named after the lane's copy unit
    failures = []
    found = copies(block)
    units = block.getDbUnitsPerMicron()
    positions = {}
    for inst in block.getInsts():
        match = re.match(r"u_lanes\.lane_slice\\?\[(\d+)\\?\]\.u_copy\.", inst.getName())
        if match and not inst.getMaster().isBlock() and inst.isPlaced():
            box = inst.getBBox()
            positions.setdefault(int(match.group(1)), []).append((box.xMin() + box.xMax()) / 2)
    for lane in range(LANES):
        if (lane, 0) not in found or (lane, 1) not in found:
            failures.append(f"lane {lane} has no pair")
            continue
        west, east = found[(lane, 0)].getBBox().xMax(), found[(lane, 1)].getBBox().xMin()
        xs = sorted(positions.get(lane, []))
        if not xs:
            failures.append(f"lane {lane}: no cells named after its copy unit")
            continue
        median = xs[len(xs) // 2]
        inside = sum(west <= x <= east for x in xs)
        print(f"      lane {lane}: channel {west / units:.1f} to {east / units:.1f} um, "
              f"{len(xs)} cells, median x {median / units:.1f} um, {100 * inside / len(xs):.0f}% in the channel")
        if not west <= median <= east:
            failures.append(f"lane {lane}: median x {median / units:.1f} um outside {west / units:.1f} to "
                            f"{east / units:.1f} um")
    return failures


# PINS

@check("pin sides")
def check_pins(block, chains):
    failures = []
    die = block.getDieArea()
    east_chains = {chain["scan_in"] for chain in chains if chain["clock"] == "apb_clk"}
    east_chains |= {chain["scan_out"] for chain in chains if chain["clock"] == "apb_clk"}
    west_chains = {chain["scan_in"] for chain in chains if chain["clock"] == "core_clk"}
    west_chains |= {chain["scan_out"] for chain in chains if chain["clock"] == "core_clk"}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if any(re.match(p, name) for p in WEST) or name in west_chains:
            side = "west"
        elif any(re.match(p, name) for p in EAST) or name in east_chains:
            side = "east"
        else:
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            failures.append(f"{name} has no pin shape")
            continue
        for box in boxes:
            if side == "west" and box.xMin() != die.xMin():
                failures.append(f"{name} is not on the west edge")
            if side == "east" and box.xMax() != die.xMax():
                failures.append(f"{name} is not on the east edge")
    return failures


# SCAN
SPARES = None

@check("every flop a scan flop in exactly one chain")
def check_membership(block, chains):
    failures = []
    flops = {inst.getName().replace("\\", ""): inst for inst in block.getInsts() if is_flop(inst.getMaster())}
    counts = {}
    for chain in chains:
        for name in chain["flops"]:
            counts[name] = counts.get(name, 0) + 1
    # Spare flops carry no function: every input tied to a tie cell and QN unloaded. A spare
    # flop that a metal-only change put to use is in a chain and counts as a chain flop.
    for name in [name for name in flops if SPARES and fnmatch.fnmatchcase(name, SPARES) and name not in counts]:
        inst = flops.pop(name)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() or iterm.getMTerm().getName() == "CLK":
                drivers = [i for i in net.getITerms() if i.isOutputSignal()] if net else []
                if not drivers or not drivers[0].getInst().getMaster().getName().startswith("TIE"):
                    failures.append(f"{name} is taken as a spare, but {iterm.getMTerm().getName()} is not tied")
            elif iterm.isOutputSignal() and net is not None and len(net.getITerms()) > 1:
                failures.append(f"{name} is taken as a spare, but its output is loaded")
        counts.pop(name, None)
    for name, inst in flops.items():
        if not inst.getMaster().getName().startswith("SDFH"):
            failures.append(f"{name} is a {inst.getMaster().getName()}")
        if counts.get(name, 0) != 1:
            failures.append(f"{name} is in {counts.get(name, 0)} chains")
    failures += [f"{name} is in a chain but not a flop of the design" for name in counts if name not in flops]
    print(f"      {len(flops)} flops in {len(chains)} chains")
    return failures


@check("chains connected as listed")
def check_connections(block, chains):
    failures = []
    scan_enable = block.findBTerm("scan_en").getNet()
    for chain in chains:
        net = block.findBTerm(chain["scan_in"]).getNet()
        for name in chain["flops"]:
            inst = find(block, name)
            if inst is None:
                failures.append(f"{name} is missing")
                break
            if not same(net_of(inst, "SI"), upstream(net)[0]):
                failures.append(f"{chain['scan_in']}: SI of {name} is not on the previous output")
                break
            if not same(net_of(inst, "SE"), scan_enable):
                failures.append(f"{name}: SE is not on scan_en")
            net = net_of(inst, "QN")
        if not same(block.findBTerm(chain["scan_out"]).getNet(), net):
            failures.append(f"{chain['scan_out']} is not driven by the last flop")
    return failures


@check("one clock domain a chain, at most 600 flops")
def check_domains(block, chains):
    failures = []
    for chain in chains:
        if len(chain["flops"]) > MAX_CHAIN:
            failures.append(f"{chain['scan_in']} has {len(chain['flops'])} flops")
        clocks = {CLOCKS.get(clock_port(find(block, name))) for name in chain["flops"]}
        if clocks != {chain["clock"]}:
            failures.append(f"{chain['scan_in']} ({chain['clock']}) holds flops of {sorted(map(str, clocks))}")
    return failures


@check("no chain ends on a synchronizer's first stage")
def check_chain_ends(block, chains):
    failures = []
    for chain in chains:
        last = find(block, chain["flops"][-1])
        domain = CLOCKS.get(clock_port(last))
        # By name, and by a fan-in from an asynchronous port or the other clock domain
        crossing = False
        for kind, name in sources(net_of(last, "D")):
            if kind == "port" and name in ASYNC_PORTS:
                crossing = True
            if kind == "flop" and CLOCKS.get(clock_port(find(block, name))) != domain:
                crossing = True
        if crossing or any(p.search(last.getName()) for p in SYNC_NAMES):
            failures.append(f"{chain['scan_out']} ends on {last.getName()}")
    return failures


# ROUTING LAYERS

@check("no signal routing above M7")
def check_layers(block, settings):
    failures = []
    tech = block.getDb().getTech()
    top = tech.findLayer(TOP_LAYER)
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top.getRoutingLevel() \
                and re.match(r"M\d+$", layer.getName()):
            failures.append(f"the technology has {layer.getName()}")
    found = False
    for path in settings:
        for line in Path(path).read_text().splitlines():
            match = re.search(r"set_routing_layers\s+-(signal|clock)\s+(\S+)-(\S+)", line)
            if match:
                found = True
                layer = tech.findLayer(match.group(3))
                if layer is None or layer.getRoutingLevel() > top.getRoutingLevel():
                    failures.append(f"{path}: {match.group(1)} routing up to {match.group(3)}")
    if not found:
        failures.append("no set_routing_layers in the settings")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > top.getRoutingLevel():
                    failures.append(f"pin {bterm.getName()} on {layer.getName()}")
    return failures


def main():
    build = os.environ.get("DUAL_BUILD", "build/hge_dual")
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default=f"{build}/2_floorplan.odb")
    parser.add_argument("--placed", default=f"{build}/4_place.odb")
    parser.add_argument("--chains", default=f"{build}/scan_chains.json")
    parser.add_argument("--settings", nargs="+", default=[os.environ.get("KIT", "build/kit") + "/routing.tcl"])
    parser.add_argument("--spares", help="name pattern of spare flops, which join no chain")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one row each")
    args = parser.parse_args()

    for line in Path(args.pending).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            PENDING.add(line.split()[0])

    try:
        floorplan = load(args.floorplan)
    except Exception as error:
        floorplan = None
        results.append(("floorplan database", [repr(error)]))
        print(f"FAIL  floorplan database {error!r}")
    try:
        placed = load(args.placed)
        chains = json.loads(Path(args.chains).read_text())["chains"]
        global SPARES
        SPARES = args.spares
    except Exception as error:
        placed = None
        results.append(("placed database and chains", [repr(error)]))
        print(f"FAIL  placed database and chains {error!r}")

    if floorplan:
        check_outline_floorplan(floorplan)
        check_aspect(floorplan)
        check_utilization(floorplan)
    if placed:
        check_outline_placed(placed)
        check_count(placed)
        check_macros(placed)
        check_orientation(placed)
        check_rows(placed)
        check_banks(placed)
        check_channels(placed)
        check_pins(placed, chains)
        check_membership(placed, chains)
        check_connections(placed, chains)
        check_domains(placed, chains)
        check_chain_ends(placed, chains)
        check_layers(placed, args.settings)

    failed = [name for name, failures in results if failures]
    print(f"{len(results) - len(failed)} of {len(results)} checks pass or are open as listed")
    sys.exit(1 if failed else 0)


main()
