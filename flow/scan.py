import json
import math
import re
import sys

import odb

MAX_CHAIN = 600
DOMAINS = {"clk": "core_clk", "pclk": "apb_clk"}

# First stages of hge_reset_sync (stage[0]) and hge_sync (first)
SYNC_FIRST = [re.compile(r"(^|\.)u_\w*reset\.stage\\?\[0\\?\]"), re.compile(r"(^|\.)u_sync_\w+\.first\b")]


def plain_flop(master):
    return re.match(r"DFFHQNx(\d)(_ASAP7_75t_\w+)$", master.getName())


def scan_flop(master):
    return re.match(r"SDFHx\d_ASAP7_75t_\w+$", master.getName())


def sequential(master):
    return re.match(r"(DFF|SDF|DHL|DLL)", master.getName())


def flops(block):
    return [inst for inst in block.getInsts() if plain_flop(inst.getMaster()) or scan_flop(inst.getMaster())]


def clock_port(inst):
    # Walk back from the clock pin through buffers, inverters and clock gates to a port.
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
        name = driver.getMaster().getName()
        if name.startswith("ICG"):
            iterm = driver.findITerm("CLK")
        elif re.match(r"(BUF|INV|HB|CKINV)", name):
            iterm = next(i for i in driver.getITerms() if i.isInputSignal())
        else:
            return None
    return None


def domains(block):
    result = {}
    for inst in flops(block):
        port = clock_port(inst)
        if port not in DOMAINS:
            sys.exit(f"scan: {inst.getName()} is clocked from {port}, not from a clock port")
        result.setdefault(DOMAINS[port], []).append(inst)
    return result


def chain_counts(block):
    found = domains(block)
    core = math.ceil(len(found.get("core_clk", [])) / MAX_CHAIN)
    apb = math.ceil(len(found.get("apb_clk", [])) / MAX_CHAIN)
    return core, apb


def sync_first(name):
    return any(pattern.search(name) for pattern in SYNC_FIRST)


# SWAP

def swap(block, out):
    db = block.getDb()
    others = [inst.getName() for inst in block.getInsts()
              if sequential(inst.getMaster()) and not plain_flop(inst.getMaster())]
    if others:
        sys.exit(f"scan: {len(others)} flops have no scan twin, for example {others[0]}")
    lines = []
    for inst in flops(block):
        match = plain_flop(inst.getMaster())
        if not match:
            continue
        twin = f"SDFHx{match.group(1)}{match.group(2)}"
        if db.findMaster(twin) is None:
            sys.exit(f"scan: no master {twin}")
        lines.append(f"  {{{{{inst.getName()}}} {twin}}}\n")
    with open(out, "w") as tcl:
        tcl.write("set scan_swaps {\n" + "".join(lines) + "}\n")
    print(f"scan: {len(lines)} flops to swap")


# STITCH

def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def port_location(block, name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def order_stripe(members, west):
    # Out along the upper half of the stripe and back along the lower half, so that
    # the chain starts and ends at the edge that holds its ports.
    members = sorted(members, key=lambda inst: location(inst)[1])
    half = len(members) // 2
    lower, upper = members[:half], members[half:]
    outward = sorted(upper, key=lambda inst: location(inst)[0], reverse=not west)
    inward = sorted(lower, key=lambda inst: location(inst)[0], reverse=west)
    return outward + inward


def split(members, count):
    # Stripes by height with equal counts, south first
    members = sorted(members, key=lambda inst: location(inst)[1])
    size = math.ceil(len(members) / count)
    return [members[i * size:(i + 1) * size] for i in range(count)]


def stitch(block, out, chains_file):
    found = domains(block)
    scan_ports = len([b for b in block.getBTerms() if b.getName().startswith("scan_in[")])
    core_count, apb_count = chain_counts(block)
    if core_count + apb_count > scan_ports:
        sys.exit(f"scan: {core_count + apb_count} chains are needed, the RTL has {scan_ports} scan ports")

    # Spare ports go to the core domain, so its chains are shorter.
    apb_first = scan_ports - apb_count
    plan = [("core_clk", list(range(apb_first)), True), ("apb_clk", list(range(apb_first, scan_ports)), False)]

    chains = []
    for clock, indices, west in plan:
        members = found.get(clock, [])
        if not members:
            continue
        # Port pairs south to north, matched to stripes south to north
        indices = sorted(indices, key=lambda i: port_location(block, f"scan_in[{i}]")[1])
        for index, stripe in zip(indices, split(members, len(indices))):
            ordered = order_stripe(stripe, west)
            last = max(i for i, inst in enumerate(ordered) if not sync_first(inst.getName()))
            ordered.append(ordered.pop(last))
            chains.append({
                "clock": clock,
                "scan_in": f"scan_in[{index}]",
                "scan_out": f"scan_out[{index}]",
                "flops": [inst.getName() for inst in ordered],
            })

    chains.sort(key=lambda chain: int(re.search(r"\d+", chain["scan_in"]).group()))
    with open(out, "w") as tcl:
        tcl.write("set scan_chains {\n")
        for chain in chains:
            flops_list = " ".join(f"{{{name}}}" for name in chain["flops"])
            tcl.write(f"  {{{{{chain['scan_in']}}} {{{chain['scan_out']}}} {{{flops_list}}}}}\n")
        tcl.write("}\n")
    # The database escapes brackets in instance names, the netlist does not.
    listed = [dict(chain, flops=[name.replace("\\", "") for name in chain["flops"]]) for chain in chains]
    with open(chains_file, "w") as handle:
        json.dump({"cell": {"data": "D", "scan_in": "SI", "scan_enable": "SE", "output": "QN", "clock": "CLK"},
                   "chains": listed}, handle, indent=1)
        handle.write("\n")
    for chain in chains:
        print(f"scan: {chain['scan_in']:12s} {chain['clock']:9s} {len(chain['flops']):4d} flops")


def main():
    step, source = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    if step == "swap":
        swap(block, sys.argv[3])
    elif step == "stitch":
        stitch(block, sys.argv[3], sys.argv[4])
    else:
        sys.exit(f"scan: unknown step {step}")


if __name__ == "__main__":
    main()
