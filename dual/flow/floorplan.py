import math
import re
import sys

import odb

COPY = "fakeregfile_128x64"
BANK = "fakeram7_256x32"
SITE = "asap7sc7p5t"

UTILIZATION = 0.56
ASPECT = 1.2  # core height over width
CORE_MARGIN = 1.08  # die edge to core, four rows and twenty sites
HALO_X = 1.08  # east and west of every macro
HALO_Y = 0.54  # north and south of every macro
CHANNEL = 8.0  # narrowest gap between the two copies of a lane
BANK_GAP = 4.0  # routing channel between the banks, no rows

# Outline from the first synthesis of hge_dual (16,990.0 um2 with scan flops and macros),
# um. None derives it from the netlist at hand.
DIE = (161.190, 193.050)

LANE = re.compile(r"lane_slice\\?\[(\d+)\\?\]")
SET = re.compile(r"memory\\?\[(\d+)\\?\]")
BANK_INDEX = re.compile(r"g_bank\\?\[(\d+)\\?\]")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def find_site(db):
    for lib in db.getLibs():
        site = lib.findSite(SITE)
        if site:
            return site
    sys.exit(f"floorplan: no site {SITE}")


def macros(block, name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == name]


def index(pattern, inst):
    match = pattern.search(inst.getName())
    if not match:
        sys.exit(f"floorplan: no {pattern.pattern} in {inst.getName()}")
    return int(match.group(1))


def copy_pairs(block):
    # Copies by lane, each lane holding set 0 and set 1
    pairs = {}
    for inst in macros(block, COPY):
        pairs.setdefault(index(LANE, inst), {})[index(SET, inst)] = inst
    lanes = len(pairs)
    if lanes % 2 or sorted(pairs) != list(range(lanes)):
        sys.exit(f"floorplan: copies found for lanes {sorted(pairs)}")
    for lane, sets in sorted(pairs.items()):
        if sorted(sets) != [0, 1]:
            sys.exit(f"floorplan: lane {lane} has copies of sets {sorted(sets)}")
    return [pairs[lane] for lane in range(lanes)]


# OUTLINE

def scan_master(db, master):
    match = re.match(r"DFFHQNx(\d)(_ASAP7_75t_\w+)$", master.getName())
    return db.findMaster(f"SDFHx{match.group(1)}{match.group(2)}") if match else None


def east_column(bank_width):
    return 2 * bank_width + BANK_GAP + 2 * HALO_X


def derive(total, site_width, row_height):
    # Width in whole sites, height the nearest whole row to 1.2 times the width
    width = round(math.sqrt(total / UTILIZATION / ASPECT) / site_width) * site_width
    height = round(ASPECT * width / row_height) * row_height
    return width, height


def core_size(block, out):
    db = block.getDb()
    cells = flops = scan_extra = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area(block, master)
            continue
        cells += area(block, master)
        twin = scan_master(db, master)
        if twin:
            flops += 1
            scan_extra += area(block, twin) - area(block, master)
    total = cells + scan_extra + macro_area

    site = find_site(db)
    site_width = microns(block, site.getWidth())
    row_height = microns(block, site.getHeight())
    derived = derive(total, site_width, row_height)
    if DIE is None:
        width, height = derived
        die = (width + 2 * CORE_MARGIN, height + 2 * CORE_MARGIN)
    else:
        die = DIE
        width, height = die[0] - 2 * CORE_MARGIN, die[1] - 2 * CORE_MARGIN

    # The core must still come out in whole rows and sites.
    die_dbu = (0, 0, dbu(block, die[0]), dbu(block, die[1]))
    margin = dbu(block, CORE_MARGIN)
    core = (margin, margin, die_dbu[2] - margin, die_dbu[3] - margin)
    if (core[2] - core[0]) % site.getWidth() or (core[3] - core[1]) % site.getHeight():
        sys.exit(f"floorplan: core {width:.3f} x {height:.3f} um is not a whole number of sites and rows")

    # Each lane column holds a pair of copies with its channel, and the east column both banks.
    lanes = len(copy_pairs(block))
    copy_width = microns(block, db.findMaster(COPY).getWidth())
    bank_width = microns(block, db.findMaster(BANK).getWidth())
    column = 2 * (copy_width + HALO_X) + CHANNEL
    minimum = lanes // 2 * column + east_column(bank_width)
    if width < minimum:
        sys.exit(f"floorplan: core width {width:.2f} um is below the {minimum:.2f} um that the columns need")

    with open(out, "w") as tcl:
        tcl.write(f"set die_area {{{' '.join(f'{microns(block, v):.3f}' for v in die_dbu)}}}\n")
        tcl.write(f"set core_area {{{' '.join(f'{microns(block, v):.3f}' for v in core)}}}\n")
        tcl.write(f"set site {SITE}\n")

    print(f"cells          {cells:10.1f} um2")
    print(f"scan flops     {int(flops):10d} (+{scan_extra:.1f} um2 as SDFH)")
    print(f"macros         {macro_area:10.1f} um2")
    print(f"total          {total:10.1f} um2")
    print(f"derived core   {derived[0]:.3f} x {derived[1]:.3f} um at {100 * UTILIZATION:.0f}% and {ASPECT}:1")
    print(f"die            {die[0]:.3f} x {die[1]:.3f} um{' (fixed)' if DIE else ''}")
    print(f"core           {width:.3f} x {height:.3f} um = {width * height:.1f} um2")
    print(f"utilization    {100 * total / (width * height):10.2f} %")
    print(f"aspect         {height / width:10.4f}")


# MACROS

def pin_offset(block, master):
    # Distance from the macro's lower edge to the centre of its first signal pin
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = mterm.getBBox()
        return (box.yMin() + box.yMax()) // 2
    sys.exit(f"floorplan: {master.getName()} has no signal pin")


def on_track(block, y, offset, up):
    # Move y by less than one pitch so that the pin centres sit on M4 tracks.
    grid = block.findTrackGrid(block.getDb().getTech().findLayer("M4"))
    origin, count, pitch = grid.getGridPatternY(0)
    shift = (y + offset - origin) % pitch
    if shift == 0:
        return y
    return y + pitch - shift if up else y - shift


def place_macros(block, out):
    core = block.getCoreArea()
    db = block.getDb()
    site_width = find_site(db).getWidth()
    pairs = copy_pairs(block)
    banks = sorted(macros(block, BANK), key=lambda inst: index(BANK_INDEX, inst))
    lanes = len(pairs)
    if len(banks) != 2:
        sys.exit(f"floorplan: expected two banks, found {len(banks)}")

    copy_master = pairs[0][0].getMaster()
    bank_master = banks[0].getMaster()
    copy_width, copy_height = copy_master.getWidth(), copy_master.getHeight()
    bank_width, bank_height = bank_master.getWidth(), bank_master.getHeight()
    halo_x = dbu(block, HALO_X)

    # LANE COLUMNS
    # Lanes 0 to 3 run west to east in the north row and 7 to 4 in the south row. Set 0 is
    # mirrored so that its pins face east, set 1 faces west, and the lane's update and merge
    # logic fills the channel between them. Neighbouring lanes stand back to back, halo to halo.
    per_row = lanes // 2
    east = dbu(block, east_column(microns(block, bank_width)))
    column = (core.dx() - east) // per_row // site_width * site_width
    if column - 2 * (copy_width + halo_x) < dbu(block, CHANNEL):
        sys.exit(f"floorplan: lane columns of {microns(block, column):.2f} um leave no {CHANNEL} um channel")

    def site_floor(x):
        return x - (x - core.xMin()) % site_width

    def site_ceiling(x):
        return x + (-(x - core.xMin())) % site_width

    copy_offset = pin_offset(block, copy_master)
    mirrored_offset = copy_height - copy_offset
    north = on_track(block, core.yMax() - copy_height, copy_offset, up=False)
    south = on_track(block, core.yMin(), mirrored_offset, up=True)
    placements = []
    for position in range(per_row):
        left = core.xMin() + position * column
        west_x = site_ceiling(left + halo_x)
        east_x = site_floor(left + column - halo_x - copy_width)
        north_pair = pairs[position]
        south_pair = pairs[lanes - 1 - position]
        placements.append((north_pair[0], "MY", west_x, north))
        placements.append((north_pair[1], "R0", east_x, north))
        placements.append((south_pair[0], "R180", west_x, south))
        placements.append((south_pair[1], "MX", east_x, south))

    # BANKS
    # Side by side at the east edge, centred on the band
    band_low = core.yMin() + copy_height
    band_high = core.yMax() - copy_height
    bank_offset = pin_offset(block, bank_master)
    bank_y = on_track(block, (band_low + band_high - bank_height) // 2, bank_offset, up=False)
    east_x = site_floor(core.xMax() - bank_width)
    west_x = site_floor(east_x - dbu(block, BANK_GAP) - bank_width)
    placements.append((banks[0], "R0", west_x, bank_y))
    placements.append((banks[1], "R0", east_x, bank_y))

    with open(out, "w") as tcl:
        tcl.write("set macro_placement {\n")
        for inst, orient, x, y in placements:
            tcl.write(f"  {{{{{inst.getName()}}} {orient} {microns(block, x):.3f} {microns(block, y):.3f}}}\n")
        tcl.write("}\n")
        tcl.write(f"set macro_halo {{{HALO_X} {HALO_Y}}}\n")

    channel = column - 2 * (copy_width + halo_x)
    print(f"lane column {microns(block, column):.3f} um, {microns(block, channel):.3f} um between the copies of a lane")
    for inst, orient, x, y in placements:
        print(f"{inst.getName():60s} {orient:4s} {microns(block, x):8.3f} {microns(block, y):8.3f}")


def main():
    step, source, out = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    if step == "core":
        core_size(block, out)
    elif step == "macros":
        place_macros(block, out)
    else:
        sys.exit(f"floorplan: unknown step {step}")


main()
