import argparse
import csv
import hashlib
import json
import math
import os
import random
import re
import subprocess
import sys
import threading
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from netlist import (Edit, Functions, Library, Netlist, Report, ConeWriter, cell_line, centre, compare, cone,  # noqa: E402
                     drivers, endpoint_label, endpoints, escaped, input_iterms, is_buffer, liberty_files, miter_proof,
                     net_loads, netlist_cones, output_iterms, plain, port_net, simulate, start_label, stitch)

PREFIX = "metal"
SPARE_PREFIX = "spare_"
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
SPARE_GATES = ["INVx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "NAND2xp5_ASAP7_75t_L", "NOR2xp33_ASAP7_75t_L",
               "AOI21xp5_ASAP7_75t_L", "OAI21xp5_ASAP7_75t_L", "AOI22xp5_ASAP7_75t_L", "OAI22xp5_ASAP7_75t_L",
               "NAND3xp33_ASAP7_75t_L", "NOR3xp33_ASAP7_75t_L"]


def status(text):
    print(f"patch.py: {text}", flush=True)


def fail(text):
    sys.exit(f"patch.py: {text}")


def metal_name(name):
    return escaped(f"{PREFIX}_{name.lstrip('_')}")


# SPARES
# A spare is free while every input pin sits on a tie net and its outputs drive nothing.

def is_tie_net(net):
    return net is not None and any(i.getInst().getMaster().getName().startswith("TIE") for i in drivers(net)
                                   if isinstance(i, odb.dbITerm))


def free_spares(block):
    spares = defaultdict(list)
    for inst in block.getInsts():
        if not inst.getName().startswith(SPARE_PREFIX) or "_tie_" in inst.getName():
            continue
        if any(not is_tie_net(i.getNet()) for i in input_iterms(inst)):
            continue
        if any(i.getNet() is not None for i in output_iterms(inst)):
            continue
        spares[inst.getMaster().getName()].append(inst)
    return spares


def cluster_of(inst):
    return int(plain(inst.getName()).split("_")[1])


# DATABASE SIMULATION
# The database's logic gets the same random words at its start points as the netlists do,
# so a net of the new netlist with the same word is taken as the same function. Every use
# of such a match is proven at the end.

def db_leaf(net, width):
    bterms = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
    if bterms:
        return random.Random(f"port {bterms[0].getName()}").getrandbits(width)
    found = [i for i in net.getITerms() if i.isOutputSignal()]
    if len(found) != 1:
        return None if found else random.Random(f"open {net.getName()}").getrandbits(width)
    inst = found[0].getInst()
    if inst.getMaster().isSequential() or inst.getMaster().getType() == "BLOCK":
        return random.Random(f"start {plain(inst.getName())} {found[0].getMTerm().getName()}").getrandbits(width)
    return None


def db_simulate(block, functions, roots, width):
    mask = (1 << width) - 1
    values = {}
    for root in roots:
        stack = [root]
        while stack:
            net = stack[-1]
            if net.getName() in values:
                stack.pop()
                continue
            value = db_leaf(net, width)
            if value is not None:
                values[net.getName()] = value
                stack.pop()
                continue
            driver = [i for i in net.getITerms() if i.isOutputSignal()]
            if len(driver) != 1:
                fail(f"net {net.getName()} has {len(driver)} drivers")
            inst = driver[0].getInst()
            cell = re.sub(r"_SL$", "_L", inst.getMaster().getName())
            if cell not in functions.functions or driver[0].getMTerm().getName() not in functions.functions[cell]:
                fail(f"no function for {cell}/{driver[0].getMTerm().getName()}")
            names, function = functions.functions[cell][driver[0].getMTerm().getName()]
            pins = {n: inst.findITerm(n).getNet() for n in names}
            pending = [p for p in pins.values() if p is not None and p.getName() not in values]
            if any(p is None for p in pins.values()):
                fail(f"{inst.getName()} has an unconnected input")
            if pending:
                stack.extend(pending)
                continue
            values[net.getName()] = function(*(values[pins[n].getName()] for n in names)) & mask
            stack.pop()
    return values


# MAPPING ONTO SPARE CELLS

def liberty_subset(text, cells, name):
    def group_end(start):
        depth = 0
        for position in range(text.index("{", start), len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    return position + 1
        fail("unbalanced braces in the Liberty file")

    first = re.search(r"^[ \t]*cell\s*\(", text, flags=re.M).start()
    header = re.sub(r"library\s*\(\s*\S+?\s*\)", f"library ({name})", text[:first], count=1)
    body = []
    for match in re.finditer(r"^[ \t]*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, flags=re.M):
        if match.group(1) in cells:
            body.append(text[match.start():group_end(match.start())] + "\n")
    if len(body) != len(cells):
        fail(f"found {len(body)} of {len(cells)} spare cells in the Liberty file")
    return header + "".join(body) + "}\n"


def read_mapped(path):
    cells = []
    aliases = {}
    current = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if current is not None:
            if line == ");":
                cells.append(current)
                current = None
                continue
            match = re.fullmatch(r"\.(\w+)\((.*)\),?", line)
            if not match:
                fail(f"unreadable line in {path}: {line!r}")
            current[2][match.group(1)] = match.group(2).strip()
            continue
        match = re.fullmatch(r"(\w+)\s+(\\?\S+)\s*\(", line)
        if match and match.group(1) not in ("module",):
            current = (match.group(1), match.group(2), {})
            continue
        match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", line)
        if match:
            aliases[match.group(1)] = match.group(2)
    return cells, aliases


def remap(work, kit, module_text, outputs):
    work.mkdir(parents=True, exist_ok=True)
    merged = Path(kit) / "asap7sc7p5t_LVT_SS.lib"
    spare_lib = work / "spare_cells.lib"
    spare_lib.write_text("/* Generated by eco/metal/patch.py: the spare cell types of the merged slow library. */\n"
                         + liberty_subset(merged.read_text(), SPARE_GATES, "spare_cells"))
    (work / "patch_cone.v").write_text(module_text)
    best = None
    for label, script in (("area", "strash; dch -f; map -a; topo"), ("delay", None)):
        mapped = work / f"patch_mapped_{label}.v"
        lines = [f"read_liberty -ignore_miss_func {merged}",
                 f"read_verilog {work / 'patch_cone.v'}",
                 "hierarchy -top patch", "flatten", "opt -purge",
                 f"abc -liberty {spare_lib}" + (f" -script +{script.replace(' ', ',')}" if script else ""),
                 "opt_clean -purge", f"write_verilog -noattr -noexpr {mapped}"]
        (work / f"remap_{label}.ys").write_text("\n".join(lines) + "\n")
        result = subprocess.run(["yosys", "-q", "-l", str(work / f"remap_{label}.log"), "-s", str(work / f"remap_{label}.ys")],
                                capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0:
            fail(f"yosys mapping ({label}) failed: {result.stderr[-400:]}")
        cells, aliases = read_mapped(mapped)
        if any(cell_type not in SPARE_GATES for cell_type, _, _ in cells):
            fail(f"mapping ({label}) used a cell type that has no spare")
        status(f"mapping ({label}): {len(cells)} cells")
        if best is None or len(cells) < len(best[1]):
            best = (label, cells, aliases)
    return best


# PROOF
# Gold is the new netlist's cones of the changed endpoints, gate the same endpoints traced
# back in the patched database. Spare flops that took a new register's job are named after
# it, so that both sides share their start points.

def gate_cones_renamed(block, endpoint_set, rename, new_flops):
    writer = ConeWriter("gate", [], [])
    starts = set()
    cells = []
    seen = set()

    def label(net):
        bterms = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if bterms:
            return start_label("port", bterms[0].getName())
        found = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(found) != 1:
            raise RuntimeError(f"net {net.getName()} has {len(found)} drivers")
        inst = found[0].getInst()
        if inst.getMaster().isSequential() or inst.getMaster().getType() == "BLOCK":
            name = plain(inst.getName())
            return start_label("reg", rename.get(name, name), found[0].getMTerm().getName())
        return None

    def visit(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            start = label(current)
            if start:
                starts.add(start)
                continue
            inst = [i for i in current.getITerms() if i.isOutputSignal()][0].getInst()
            cells.append(inst)
            for iterm in input_iterms(inst):
                if iterm.getNet() is None:
                    raise RuntimeError(f"{inst.getName()}/{iterm.getMTerm().getName()} is unconnected")
                stack.append(iterm.getNet())

    def name_of(net):
        return label(net) or writer.net(net.getName())

    for index, (name, pin) in enumerate(endpoint_set):
        if name == "port":
            net = block.findBTerm(pin).getNet()
        else:
            inst = new_flops.get(name) or block.findInst(escaped(name))
            net = inst.findITerm(pin).getNet()
            if net is None:
                raise RuntimeError(f"{name}/{pin} is unconnected")
        visit(net)
        output = f"e{index}"
        writer.outputs.append(output)
        writer.lines.append(f"  assign {output} = {name_of(net)};")
    for number, inst in enumerate(cells):
        connections = {iterm.getMTerm().getName(): name_of(iterm.getNet())
                       for iterm in inst.getITerms() if iterm.getNet() is not None
                       and iterm.getSigType() not in ("POWER", "GROUND")}
        writer.lines.append(cell_line(inst.getMaster().getName(), f"c{number}", connections))
    writer.inputs = sorted(starts)
    return writer, starts, cells


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO of release 2.2 on release 2.1's final database")
    parser.add_argument("input")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("chains_out")
    parser.add_argument("spares_out")
    parser.add_argument("nets_out")
    parser.add_argument("report")
    parser.add_argument("--work", help="folder for mapping and proofs, next to the output by default")
    parser.add_argument("--kit", default=os.environ.get("KIT", "build/kit"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--limit", type=int, default=16)
    args = parser.parse_args()
    if Path(args.output).resolve() == Path(args.input).resolve():
        fail("the output must not overwrite the input database")
    work = Path(args.work or str(Path(args.output).with_suffix("")) + "_work")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()
    library = Library(db)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old.connect(library.pin_directions)
    new.connect(library.pin_directions)
    status(f"read {args.input}, {len(old.cells)} and {len(new.cells)} netlist cells")

    before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
              for inst in block.getInsts()}

    # CHANGED ENDPOINTS
    added, different, removed, renamed = compare(old, new, library)
    if removed or renamed:
        fail(f"registers were removed or renamed: {removed[:8]} {list(renamed.items())[:8]}")
    functions = Functions(Path(args.kit) / "asap7sc7p5t_LVT_SS.lib")
    old_ends = endpoints(old, library)
    new_ends = endpoints(new, library)
    old_values = simulate(old, library, functions, [old_ends[e] for e in different], args.vectors)
    new_values = simulate(new, library, functions, [new_ends[e] for e in different], args.vectors)
    changed = [e for e in different if old_values[old_ends[e]] != new_values[new_ends[e]]]
    restructured = [e for e in different if e not in changed]
    endpoint_set = added + changed
    status(f"{len(added)} new and {len(changed)} changed endpoints, {len(restructured)} restructured only")
    if len(endpoint_set) > args.limit:
        fail(f"{len(endpoint_set)} changed endpoints, over the limit of {args.limit}")

    gold_old, _, gold_old_cells = netlist_cones(old, library, restructured, old_ends, "gold")
    gate_new, _, gate_new_cells = netlist_cones(new, library, restructured, new_ends, "gate")
    proof = {}
    worker = threading.Thread(target=lambda: proof.update(zip(("results", "log"), miter_proof(
        work, "restructured", gold_old, gate_new, [str(Path(args.kit) / "asap7sc7p5t_LVT_SS.lib")], False))))
    worker.start()

    edit = Edit(db, block, library)
    edit.port_buffers = {}
    edit.new_netlist = new
    spares = free_spares(block)
    used = {}

    # NEW REGISTERS ON SPARE FLOPS
    # Each takes the free spare flop nearest to the registers that feed it, and the clock
    # leaf and scan enable of the nearest register of its unit on the same clock.
    new_flops = sorted({name for name, pin in added if name != "port"})
    flop_insts = {}
    siblings = {}
    for name in new_flops:
        if not new.cells[name][0].startswith("DFFHQN"):
            fail(f"new register {name} is a {new.cells[name][0]}")
        clock_net = new.cells[name][1]["CLK"]
        unit = name.split(".")[0] + "."
        feeding = {new.driver[net][0] for net in cone(new, library, [new.cells[name][1]["D"]])[1] if net in new.driver}
        candidates = [other for other, (cell_type, pins) in new.cells.items()
                      if other not in new_flops and cell_type.startswith("DFF") and pins.get("CLK") == clock_net
                      and (other in feeding or other.startswith(unit))]
        siblings[name] = [block.findInst(escaped(other)) for other in sorted(candidates)]
        if not siblings[name] or None in siblings[name]:
            fail(f"no sibling register in the database for {name}")
        points = [centre(other) for other in siblings[name]]
        anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        free = [inst for inst in spares[SCAN_FLOP] if inst.getName() not in used]
        if not free:
            fail("no free spare flop")
        spare = min(free, key=lambda inst: math.dist(centre(inst), anchor))
        used[spare.getName()] = (name, "register")
        flop_insts[name] = spare
        nearest = min(siblings[name], key=lambda other: math.dist(centre(other), centre(spare)))
        edit.connect(spare, "CLK", nearest.findITerm("CLK").getNet())
        edit.connect(spare, "SE", nearest.findITerm("SE").getNet())
        edit.notes.append(f"{name} on {plain(spare.getName())}: clock {nearest.findITerm('CLK').getNet().getName()} "
                          f"and scan enable {nearest.findITerm('SE').getNet().getName()} from {plain(nearest.getName())}, "
                          f"{math.dist(centre(nearest), centre(spare)) / 1000:.1f} um away")
        edit.connect(spare, "QN", edit.new_net(metal_name(plain(new.cells[name][1]["QN"]))))
    edit.siblings = siblings
    rename = {plain(inst.getName()): name for name, inst in flop_insts.items()}

    # CUT POINTS
    # The cones are traced back from the endpoints in the new netlist and cut at the first net
    # whose function the database already has, directly or inverted.
    roots = []
    for inst in block.getInsts():
        if plain(inst.getName()).startswith("u_apb.") and inst.getMaster().isSequential():
            d = inst.findITerm("D")
            if d is not None and d.getNet() is not None:
                roots.append(d.getNet())
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT" and (bterm.getName().startswith("apb_") or bterm.getName() == "irq"):
            roots.append(bterm.getNet())
    db_values = db_simulate(block, functions, roots, args.vectors)
    mask = (1 << args.vectors) - 1
    # Port nets and the nets of the scan and clock trees are no candidates, so that no new
    # load hangs on a port or a tree. Inputs are taken after their port buffers.
    by_value = {}
    for name, value in sorted(db_values.items()):
        net = block.findNet(name)
        if value in (0, mask) or net.getBTerms():
            continue
        if net.getSigType() == "CLOCK" or net.isDoNotTouch():
            continue
        by_value.setdefault(value, name)
    status(f"{len(db_values)} database nets simulated in the APB cones")

    end_nets = [new_ends[e] for e in endpoint_set]
    new_cone_values = simulate(new, library, functions, end_nets, args.vectors)
    cut = {}
    inside = set()
    stack = list(end_nets)
    inputs = set(new.inputs)
    while stack:
        net = stack.pop()
        if net in cut or net in inside or net in ("0", "1"):
            continue
        if net in inputs:
            cut[net] = (port_net(edit, net), False)
            continue
        driver_name, driver_pin = new.driver[net]
        if driver_name in flop_insts:
            cut[net] = (flop_insts[driver_name].findITerm(driver_pin).getNet(), False)
            continue
        if library.is_start(new.cells[driver_name][0]):
            inst = block.findInst(escaped(driver_name))
            if inst is None or inst.findITerm(driver_pin).getNet() is None:
                fail(f"start point {driver_name}/{driver_pin} is not in the database")
            cut[net] = (inst.findITerm(driver_pin).getNet(), False)
            continue
        value = new_cone_values[net]
        if value in by_value:
            cut[net] = (block.findNet(by_value[value]), False)
            continue
        if (value ^ mask) in by_value:
            cut[net] = (block.findNet(by_value[value ^ mask]), True)
            continue
        inside.add(driver_name)
        cell_type, pins = new.cells[driver_name]
        directions = library.pin_directions(cell_type)
        stack.extend(n for p, n in pins.items() if directions.get(p) == "INPUT")
    status(f"cone of {len(inside)} netlist cells between {len(cut)} cut points and {len(endpoint_set)} endpoints")

    # CONE MODULE
    port_names = {}
    lines = []
    for net in sorted(cut):
        port_names[net] = f"c{len(port_names)}"
    inverted = {net for net, (_, flag) in cut.items() if flag}
    wire_names = {}

    def local(net):
        if net in ("0", "1"):
            return f"1'b{net}"
        if net in port_names:
            return f"{port_names[net]}_n" if net in inverted else port_names[net]
        if net not in wire_names:
            wire_names[net] = f"w{len(wire_names)}"
        return wire_names[net]

    for net in sorted(inverted):
        lines.append(f"  assign {port_names[net]}_n = ~{port_names[net]};")
    for name in sorted(inside):
        cell_type, pins = new.cells[name]
        directions = library.pin_directions(cell_type)
        connections = {pin: local(net) for pin, net in pins.items()
                       if net is not None and directions.get(pin) in ("INPUT", "OUTPUT")}
        lines.append(cell_line(cell_type, f"g{len(lines)}", connections))
    outputs = []
    for index, endpoint in enumerate(endpoint_set):
        outputs.append(f"e{index}")
        lines.append(f"  assign e{index} = {local(new_ends[endpoint])};")
    ports = [f"input {p}" for p in port_names.values()] + [f"output {p}" for p in outputs]
    wires = [f"  wire {w};" for w in wire_names.values()] + [f"  wire {port_names[n]}_n;" for n in sorted(inverted)]
    module_text = "module patch (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(wires + lines) + "\nendmodule\n"
    label, mapped, aliases = remap(work, args.kit, module_text, outputs)
    by_port = {v: k for k, v in port_names.items()}

    # SPARE GATES
    # Each mapped gate is first placed at the mean of the cells that it connects, and then
    # takes the nearest free spare of its type, the gates with the fewest choices first.
    drivers_of = {}
    for cell_type, name, pins in mapped:
        for pin, net in pins.items():
            if library.pin_directions(cell_type).get(pin) == "OUTPUT":
                drivers_of[net] = name
    fixed_points = defaultdict(list)
    for index, endpoint in enumerate(endpoint_set):
        name, pin = endpoint
        if name == "port":
            box = block.findBTerm(pin).getBBox()
            point = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        else:
            point = centre(flop_insts.get(name) or block.findInst(escaped(name)))
        fixed_points[f"e{index}"].append(point)
    for local_name, net in by_port.items():
        db_net = cut[net][0]
        for iterm in list(db_net.getITerms())[:12]:
            fixed_points[local_name].append(centre(iterm.getInst()))
    position = {}
    apb = [centre(inst) for inst in block.getInsts() if plain(inst.getName()).startswith("u_apb.")
           and inst.getMaster().isSequential()]
    default = (sum(p[0] for p in apb) / len(apb), sum(p[1] for p in apb) / len(apb))
    for _, name, _ in mapped:
        position[name] = default
    for _ in range(40):
        for cell_type, name, pins in mapped:
            points = []
            for pin, net in pins.items():
                resolved = aliases.get(net, net)
                points += fixed_points.get(resolved, [])
                points += [position[drivers_of[resolved]]] if resolved in drivers_of and drivers_of[resolved] != name else []
                points += [position[other] for _, other, other_pins in mapped
                           if other != name and resolved in other_pins.values()]
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    gate_insts = {}
    order = sorted(mapped, key=lambda item: len(spares[item[0]]))
    for cell_type, name, pins in order:
        free = [inst for inst in spares[cell_type] if inst.getName() not in used]
        if not free:
            fail(f"no free spare {cell_type}")
        spare = min(free, key=lambda inst: math.dist(centre(inst), position[name]))
        used[spare.getName()] = (name, cell_type)
        gate_insts[name] = spare

    # CONNECTIONS
    nets = {}

    def db_net(local_net):
        local_net = aliases.get(local_net, local_net)
        if local_net in ("1'b0", "1'b1"):
            fail(f"the mapped patch has a constant input {local_net}")
        if local_net in by_port:
            return cut[by_port[local_net]][0]
        if local_net not in nets:
            nets[local_net] = edit.new_net(metal_name(f"n{len(nets)}"))
        return nets[local_net]

    for cell_type, name, pins in mapped:
        spare = gate_insts[name]
        for pin, net in sorted(pins.items()):
            edit.connect(spare, pin, db_net(net))
        used[spare.getName()] = (", ".join(f"{p}={plain(spare.findITerm(p).getNet().getName())}"
                                          for p in sorted(pins)), cell_type)

    old_loads = []
    for index, endpoint in enumerate(endpoint_set):
        name, pin = endpoint
        target_net = db_net(f"e{index}")
        if name == "port":
            buffers = [d.getInst() for d in drivers(block.findBTerm(pin).getNet()) if isinstance(d, odb.dbITerm)]
            if len(buffers) != 1 or not is_buffer(buffers[0]):
                fail(f"port {pin} has no port buffer")
            previous = edit.connect(buffers[0], "A", target_net)
            old_loads.append((endpoint_label(endpoint), previous))
        else:
            inst = flop_insts.get(name) or block.findInst(escaped(name))
            previous = edit.connect(inst, pin, target_net)
            old_loads.append((endpoint_label(endpoint), previous))

    # SCAN CHAIN
    chains = json.loads(Path(args.chains).read_text())
    chain_notes = stitch(edit, chains, flop_insts, args)
    for chain in chains["chains"]:
        chain["flops"] = [plain(flop_insts[f].getName()) if f in flop_insts else f for f in chain["flops"]]

    # TOUCHED NETS
    # Every net that gained or lost a pin loses its wire and guides, and is routed again.
    unrouted = 0
    for name in sorted(edit.touched):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            unrouted += 1
        net.clearGuides()

    # NO CELL ADDED, REMOVED, RESIZED OR MOVED
    after = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
             for inst in block.getInsts()}
    if after != before:
        fail("the edit changed the cells of the database")

    for path in (args.output, args.chains_out, args.spares_out, args.nets_out, args.report):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(db, args.output)
    Path(args.chains_out).write_text(json.dumps(chains, indent=1) + "\n")
    Path(args.nets_out).write_text("".join(f"{name}\n" for name in sorted(edit.touched)))
    # The spare list of release 2.2: every spare cell, with the job of those in use
    with open(args.spares_out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um", "use"])
        everything = [inst for inst in block.getInsts() if inst.getName().startswith(SPARE_PREFIX)]
        for inst in sorted(everything, key=lambda i: (cluster_of(i), i.getName())):
            x, y = inst.getLocation()
            job = used[inst.getName()][0] if inst.getName() in used else ("tie" if "_tie_" in inst.getName() else "free")
            writer.writerow([plain(inst.getName()), inst.getMaster().getName(), f"{x / 1000:.3f}", f"{y / 1000:.3f}", job])

    # PROOFS
    worker.join()
    gold, gold_starts, gold_cells = netlist_cones(new, library, endpoint_set, new_ends)
    gate, gate_starts, gate_cells = gate_cones_renamed(block, endpoint_set, rename, flop_insts)
    extra = sorted(gate_starts - set(gold_starts.values()))
    missing = sorted(set(gold_starts.values()) - gate_starts)
    results, log = miter_proof(work, "patched", gold, gate, liberty_files(args.flow_home, args.kit), with_sat=True)
    patched_proven = results["yosys"] and results["sat"] and results["cec"] and not extra and not missing
    restructured_proven = bool(proof.get("results", {}).get("cec"))

    # REPORT
    report = Report()
    report.section("Inputs")
    for path in (args.input, args.old, args.new, args.chains):
        report.row(path, f"sha256 {hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]}")
    report.section("Changed endpoints")
    for endpoint in endpoint_set:
        kind = "new register" if endpoint in added else ("output port" if endpoint[0] == "port" else "register")
        report.row(kind, endpoint_label(endpoint))
    report.section("Cut points")
    report.line(f"The new netlist's cones were cut at {len(cut)} nets that the database already has "
                f"({len(inverted)} of them inverted), found by random simulation with {args.vectors} vectors, "
                f"leaving {len(inside)} netlist cells to rebuild.")
    for net in sorted(cut):
        db_net_, flag = cut[net]
        report.row(plain(net), "->", ("~" if flag else "") + plain(db_net_.getName()))
    report.section("Mapping onto spare cells")
    report.line(f"ABC mapped the rebuilt logic onto the spare cell types with the {label} script: "
                f"{len(mapped)} gates.")
    report.section("Spares used")
    for name in sorted(used, key=lambda n: (cluster_of(block.findInst(n)), n)):
        inst = block.findInst(name)
        x, y = inst.getLocation()
        report.row(plain(name), inst.getMaster().getName(), f"{x / 1000:.2f}", f"{y / 1000:.2f}", used[name][0])
    report.section("Registers")
    for line in edit.notes:
        report.line(line)
    report.section("Old loads of the endpoints")
    for endpoint, net in old_loads:
        report.row(endpoint, "was on", plain(net.getName()) if net is not None else "nothing")
    report.section("Scan chain")
    for line in chain_notes:
        report.line(line)
    report.section("Nets with changed connections")
    for name in sorted(edit.touched):
        report.row(plain(name), "; ".join(edit.touched[name]))
    report.section("Equivalence")
    report.line(f"Gold is the new netlist's cones of the changed endpoints ({len(gold_cells)} cells), gate the same "
                f"endpoints traced back in the patched database ({len(gate_cells)} cells).")
    report.line(f"Start points only in gate: {', '.join(extra) or 'none'}; only in gold: {', '.join(missing) or 'none'}.")
    report.row("Yosys sat -prove-asserts", "PROVEN" if results["sat"] else "NOT PROVEN")
    report.row("ABC &cec on the patched cones", "PROVEN" if results["cec"] else "NOT PROVEN")
    report.row(f"ABC &cec on {len(restructured)} restructured endpoints ({len(gold_old_cells)} and "
               f"{len(gate_new_cells)} cells)", "PROVEN" if restructured_proven else "NOT PROVEN")
    report.section("Summary")
    report.row("new registers", len(new_flops))
    report.row("spare gates used", len(mapped))
    report.row("spare flops used", len(flop_insts))
    report.row("nets created", len(edit.created_nets))
    report.row("nets touched", len(edit.touched))
    report.row("wires removed for rerouting", unrouted)
    report.row("cells added, removed, resized or moved", 0)
    report.write(args.report)
    status(f"wrote {args.output}: {len(mapped)} spare gates, {len(flop_insts)} spare flops, "
           f"{len(edit.touched)} nets touched")
    if not (patched_proven and restructured_proven):
        fail(f"equivalence not proven (patched {patched_proven}, restructured {restructured_proven}), see {args.report}")


if __name__ == "__main__":
    main()
