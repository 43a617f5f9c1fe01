import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import scan

# SCAN CHAINS OF HGE_DUAL
# Release 2.0's swap and stitch, with one more kind of flop kept off the chain ends: a flop
# whose D input is reached, within four gates, from a flop of the other clock domain or from
# an asynchronous reset port. Release 2.0 keeps only the synchronizers' first stages off the
# ends, by name. In the derivative's first placement the APB chain ended on a bit of
# EPOCH_BEATS, which is loaded from the core's epoch count (a qualified crossing), and the
# floorplan check refused that end.
ASYNC_PORTS = {"rst_n", "presetn"}
DEPTH = 4


def fan_in(net):
    # Ports and flops that reach the net through at most DEPTH gates
    found = set()
    frontier = [net]
    for _ in range(DEPTH):
        following = []
        for current in frontier:
            if current is None:
                continue
            found.update(("port", bterm.getName()) for bterm in current.getBTerms())
            for iterm in current.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if scan.sequential(inst.getMaster()):
                    found.add(("flop", inst))
                else:
                    following += [i.getNet() for i in inst.getITerms() if i.isInputSignal()]
        frontier = following
    return found


def crossing_captures(block):
    # Names of the flops whose D input comes from the other domain or an asynchronous port
    names = set()
    for inst in scan.flops(block):
        domain = scan.DOMAINS.get(scan.clock_port(inst))
        data = inst.findITerm("D")
        for kind, source in fan_in(data.getNet() if data else None):
            if kind == "port" and source in ASYNC_PORTS:
                names.add(inst.getName())
            elif kind == "flop" and scan.DOMAINS.get(scan.clock_port(source)) != domain:
                names.add(inst.getName())
    return names


def main():
    step = sys.argv[1]
    if step != "stitch":
        scan.main()
        return
    source, out, chains_file = sys.argv[2:5]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    kept_off = crossing_captures(block)
    print(f"scan: {len(kept_off)} flops capture from the other domain or a reset port, kept off the chain ends")
    first_stage = scan.sync_first
    scan.sync_first = lambda name: first_stage(name) or name in kept_off
    scan.stitch(block, out, chains_file)


if __name__ == "__main__":
    main()
