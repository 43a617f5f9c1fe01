import re
import sys

import odb

COPY = "fakeregfile_128x64"
BANK = "fakeram7_256x32"
SITE = "asap7sc7p5t"

DIE = (140.076, 167.670)  # release 2.0 outline, um
CORE_MARGIN = 1.08  # die edge to core, four rows and twenty sites
HALO_X = 1.08  # east and west of every macro
HALO_Y = 0.54  # north and south of every macro
CHANNEL = 8.0  # narrowest row left beside a copy
BANK_GAP = 4.0  # routing channel between the banks, no rows


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def lane_order(instances):
    # The lane index is the only number that differs across the copies' names.
    numbers = [[int(n) for n in re.findall(r"\d+", inst.getName())] for inst in instances]
    for position in range(min(len(n) for n in numbers)):
        values = [n[position] for n in numbers]
        if sorted(values) == list(range(len(instances))):
            return [inst for _, inst in sorted(zip(values, instances), key=lambda pair: pair[0])]
    sys.exit(f"floorplan: no lane index in the names of the {COPY} instances")


def find_site(db):
    for lib in db.getLibs():
        site = lib.findSite(SITE)
        if site:
            return site
    sys.exit(f"floorplan: no site {SITE}")


def macros(block, name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == name]


# OUTLINE

def scan_master(db, master):
    match = re.match(r"DFFHQNx(\d)(_ASAP7_75t_\w+)$", master.getName())
    return db.findMaster(f"SDFHx{match.group(1)}{match.group(2)}") if match else None


def east_column(bank_width):
    return 2 * bank_width + BANK_GAP + 2 * HALO_X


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

    # The die is a fixed input, and the core must still come out in whole rows and sites.
    site = find_site(db)
    die = (0, 0, dbu(block, DIE[0]), dbu(block, DIE[1]))
    margin = dbu(block, CORE_MARGIN)
    core = (margin, margin, die[2] - margin, die[3] - margin)
    width = core[2] - core[0]
    height = core[3] - core[1]
    if width % site.getWidth() or height % site.getHeight():
        sys.exit(f"floorplan: core {microns(block, width):.3f} x {microns(block, height):.3f} um "
                 "is not a whole number of sites and rows")
    width = microns(block, width)
    height = microns(block, height)

    # Copy columns need a channel for the update unit, and the east column holds both banks.
    lanes = len(macros(block, COPY))
    copy_width = microns(block, db.findMaster(COPY).getWidth())
    bank_width = microns(block, db.findMaster(BANK).getWidth())
    column = copy_width + 2 * HALO_X + CHANNEL
    minimum = lanes // 2 * column + east_column(bank_width)
    if width < minimum:
        sys.exit(f"floorplan: core width {width:.2f} um is below the {minimum:.2f} um that the columns need")

    with open(out, "w") as tcl:
        tcl.write(f"set die_area {{{' '.join(f'{microns(block, v):.3f}' for v in die)}}}\n")
        tcl.write(f"set core_area {{{' '.join(f'{microns(block, v):.3f}' for v in core)}}}\n")
        tcl.write(f"set site {SITE}\n")

    print(f"cells          {cells:10.1f} um2")
    print(f"scan flops     {int(flops):10d} (+{scan_extra:.1f} um2 as SDFH)")
    print(f"macros         {macro_area:10.1f} um2")
    print(f"total          {total:10.1f} um2")
    print(f"die            {DIE[0]:.3f} x {DIE[1]:.3f} um (fixed)")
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
    copies = lane_order(macros(block, COPY))
    banks = sorted(macros(block, BANK), key=lambda inst: inst.getName())
    lanes = len(copies)
    if lanes % 2 or len(banks) != 2:
        sys.exit(f"floorplan: expected an even number of copies and two banks, found {lanes} and {len(banks)}")

    copy_master = copies[0].getMaster()
    bank_master = banks[0].getMaster()
    copy_width, copy_height = copy_master.getWidth(), copy_master.getHeight()
    bank_width, bank_height = bank_master.getWidth(), bank_master.getHeight()

    # Equal columns by copy east edges, unless the east column would then be too narrow for the banks
    columns = lanes // 2 + 1
    east = dbu(block, east_column(microns(block, bank_master.getWidth())))
    column = min(core.dx() // columns, (core.dx() - east) // (lanes // 2))
    column = column // site_width * site_width
    placements = []
    copy_offset = pin_offset(block, copy_master)
    mirrored_offset = copy_height - copy_offset
    for k in range(lanes // 2):
        x = core.xMin() + (k + 1) * column - copy_width
        x -= (x - core.xMin()) % site_width
        north = on_track(block, core.yMax() - copy_height, copy_offset, up=False)
        south = on_track(block, core.yMin(), mirrored_offset, up=True)
        placements.append((copies[k], "R0", x, north))
        placements.append((copies[lanes - 1 - k], "MX", x, south))

    # Banks side by side at the east edge, centred on the band
    band_low = core.yMin() + copy_height
    band_high = core.yMax() - copy_height
    bank_offset = pin_offset(block, bank_master)
    bank_y = on_track(block, (band_low + band_high - bank_height) // 2, bank_offset, up=False)
    east_x = core.xMax() - bank_width
    east_x -= (east_x - core.xMin()) % site_width
    west_x = east_x - dbu(block, BANK_GAP) - bank_width
    west_x -= (west_x - core.xMin()) % site_width
    placements.append((banks[0], "R0", west_x, bank_y))
    placements.append((banks[1], "R0", east_x, bank_y))

    with open(out, "w") as tcl:
        tcl.write("set macro_placement {\n")
        for inst, orient, x, y in placements:
            tcl.write(f"  {{{{{inst.getName()}}} {orient} {microns(block, x):.3f} {microns(block, y):.3f}}}\n")
        tcl.write("}\n")
        tcl.write(f"set macro_halo {{{HALO_X} {HALO_Y}}}\n")

    for inst, orient, x, y in placements:
        print(f"{inst.getName():60s} {orient:3s} {microns(block, x):8.3f} {microns(block, y):8.3f}")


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
