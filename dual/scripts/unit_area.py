#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict, deque

# UNITS
# Yosys names each flop after one of the wires it drives, and that is often a port or a
# wire of another instance. The P2 registers of conflict detection carry the names of the
# tree inputs, the merge stream registers those of the copy inputs, and a lane's last merge
# register can be named after the next lane's partial_in. The rules below follow those
# aliases back to the RTL unit. The second value marks an adder output register.
def register_rules(lanes):
    half = lanes // 2

    def previous(lane):
        return lane - 1 if lane < half else lane + 1

    def row_start(lane):
        return lane in (0, lanes - 1)

    def fixed(unit):
        return lambda match: (unit, False)

    def partial(lane):
        # A row start hands on its merge operand, every other lane its merge adder's result.
        return (f"merge {lane}", not row_start(lane))

    rules = [
        (r"u_lanes\.(u_ingress\.|a_(valid|bin|weight|op|set|format)\b)", fixed("ingress")),
        (r"u_lanes\.(u_conflict\.|p1_|p2_|lane_slice\[\d+\]\.(member|u_tree\.(addend|in_bin|in_valid|in_set|in_format))\b)",
         fixed("conflict detection")),
        (r"u_lanes\.lane_slice\[(\d+)\]\.(u_tree\.level_node\[|leader_sum\b)",
         lambda match: (f"tree {match[1]}", True)),
        (r"u_lanes\.lane_slice\[(\d+)\]\.(u_tree\.|read_(bin|valid|set|format)\b)",
         lambda match: (f"tree {match[1]}", False)),
        (r"u_lanes\.lane_slice\[\d+\]\.u_copy\.merge_(bin|read)\b", fixed("merge and join")),
        (r"u_lanes\.lane_slice\[(\d+)\]\.partial_in\b", lambda match: partial(previous(int(match[1])))),
        (r"u_lanes\.lane_slice\[(\d+)\]\.u_copy\.partial\b", lambda match: partial(int(match[1]))),
        (r"u_lanes\.partial\[(\d+)\]", lambda match: partial(int(match[1]))),
        (r"u_lanes\.lane_slice\[(\d+)\]\.u_copy\.row_link\.merge_x_result\b", lambda match: (f"merge {match[1]}", True)),
        (r"u_lanes\.lane_slice\[(\d+)\]\.u_copy\.(merge_|row_link\.|row_start\.|u_merge_)",
         lambda match: (f"merge {match[1]}", False)),
        (r"u_lanes\.lane_slice\[(\d+)\]\.u_copy\.x_result\b", lambda match: (f"copy {match[1]}", True)),
        (r"u_lanes\.lane_slice\[(\d+)\]\.(u_copy\.|update_)", lambda match: (f"copy {match[1]}", False)),
        (r"u_lanes\.(partial_valid|partial_bin)\[(\d+)\]", lambda match: (f"merge {match[2]}", False)),
        (r"u_lanes\.(update_write|update_bin)\[(\d+)\]", lambda match: (f"copy {match[2]}", False)),
        (r"(u_lanes\.)?(stream|join_|merge_|u_join\.|u_join_gate\.|u_output_gate\.|clear_|sweep_busy\b)",
         fixed("merge and join")),
        (r"(u_readout\.|res_|bank_full\b|fill_bank_empty\b|u_apb\.u_sync_bank_full_\d\.d\b)",
         fixed("readout")),
        (r"(u_apb\.|u_command\.|u_core_reset\.|u_apb_reset\.|apb_|irq\b|req_ready\b|command_|core_|"
         r"active_(format|set)\b|beat_format\b|sweep_(start|merge|set|format|both)\b|ended_beats\b|drained\b|"
         r"scan_out\b)", fixed("APB and command")),
        (r"(u_lanes\.)?(beat_stage|pipe_empty|drained)\b", fixed("APB and command")),
    ]
    return [(re.compile(pattern), handler) for pattern, handler in rules]


def classify(name, rules):
    for pattern, handler in rules:
        match = pattern.match(name)
        if match:
            return handler(match)
    return None


UNIT_ORDER = ["ingress", "conflict detection", "tree", "copy", "merge", "merge and join", "readout",
              "APB and command", "clock gates", "macros", "other"]

FRACTIONAL = re.compile(r"xp\d|x\d+p\d")
FAMILY = re.compile(r"^(.+?)x(?:p?\d)")


def fail(message):
    print(f"unit_area: {message}", file=sys.stderr)
    sys.exit(1)


def unit_key(unit):
    base, _, index = unit.partition(" ")
    if base in ("tree", "copy", "merge") and index.isdigit():
        return (UNIT_ORDER.index(base), int(index))
    return (UNIT_ORDER.index(unit), 0)


# LIBERTY
# Every keyword gets its own search of the whole file, and the hits are walked in file order.
# A single alternation of them all takes about five times as long on the 46 MB cell library.
LIBERTY_KEYS = [
    ("cell", re.compile(r"cell\s*\(\s*\"?([^)\"\s]+)\"?\s*\)\s*\{")),
    ("pin", re.compile(r"pin\s*\(\s*\"?([^)\"\s]+)\"?\s*\)\s*\{")),
    ("pin", re.compile(r"bus\s*\(\s*\"?([^)\"\s]+)\"?\s*\)\s*\{")),
    ("area", re.compile(r"area\s*:\s*([-+0-9.eE]+)")),
    ("direction", re.compile(r"direction\s*:\s*\"?(\w+)")),
    ("clock", re.compile(r"clock\s*:\s*\"?(true)")),
    ("flop", re.compile(r"(ff)\s*\(")),
    ("flop", re.compile(r"(latch)\s*\(")),
    ("flop", re.compile(r"(statetable)\s*\(")),
    ("macro", re.compile(r"(memory)\s*\(")),
    ("gate", re.compile(r"(clock_gating_integrated_cell)\b")),
]


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")

        hits = []
        for key, pattern in LIBERTY_KEYS:
            for match in pattern.finditer(text):
                start = match.start()
                if start and (text[start - 1].isalnum() or text[start - 1] == "_"):
                    continue
                hits.append((start, key, match.group(1)))
        hits.sort()

        found = 0
        cell = None
        for _, key, value in hits:
            if key == "cell":
                cell = {"area": None, "kind": "logic", "pins": {}}
                cells[value] = cell
                pin = None
                found += 1
            elif cell is None:
                continue
            elif key == "area" and cell["area"] is None:
                cell["area"] = float(value)
            elif key == "pin":
                pin = [None, False]
                cell["pins"][value] = pin
            elif key == "direction" and pin is not None and pin[0] is None:
                pin[0] = value
            elif key == "clock" and pin is not None:
                pin[1] = True
            elif key in ("flop", "gate", "macro") and cell["kind"] != "macro":
                if key != "flop" or cell["kind"] == "logic":
                    cell["kind"] = key
        if not found:
            fail(f"{path} holds no cell")

    library = {}
    for name, cell in cells.items():
        if cell["area"] is None:
            fail(f"cell {name} has no area")
        for pin, (direction, _) in cell["pins"].items():
            if direction is None:
                fail(f"pin {name}/{pin} has no direction")
        kind = "macro" if name.startswith("fake") else cell["kind"]
        library[name] = (cell["area"], kind, {pin: tuple(value) for pin, value in cell["pins"].items()})
    return library


# NETLIST
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"(input|output|inout|wire|reg)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                         + IDENTIFIER + r"\s*;$")
INSTANCE = re.compile(IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\($")
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\((.*)\)\s*,?$")
MODULE = re.compile(r"module\s+" + IDENTIFIER + r"\s*\(([^()]*)(\);)?$")
PORT_LIST = re.compile(r"[^();]*(\);)?$")
ASSIGN = re.compile(r"assign\s+(.*);$")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+)'[bB]([01]+)|"
                   r"\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]|([{},=]))")


class Netlist:
    def __init__(self):
        self.wires = {}  # name: (left, right) or None for a scalar
        self.ports = {}  # name: direction
        self.bits = {}   # (name, index): bit number
        self.expressions = {}
        self.instances = []  # (type, name, [(pin, [bits])])
        self.assigns = []

    def bit(self, name, index):
        key = (name, index)
        number = self.bits.get(key)
        if number is None:
            number = self.bits[key] = len(self.bits)
        return number

    def wire_bits(self, name):
        if name not in self.wires:
            raise ValueError(f"undeclared wire {name}")
        span = self.wires[name]
        if span is None:
            return [self.bit(name, None)]
        left, right = span
        step = -1 if left >= right else 1
        return [self.bit(name, index) for index in range(left, right + step, step)]

    def expression(self, text):
        text = text.strip()
        bits = self.expressions.get(text)
        if bits is None:
            bits = self.expressions[text] = self.parse(text)
        return bits

    def parse(self, text):
        tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                raise ValueError(f"bad expression near '{text[position:position + 40]}'")
            tokens.append(match)
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1

        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            escaped, plain, width, value, high, low, symbol = token.groups()
            index += 1
            if symbol:
                if symbol in "{},":
                    continue
                raise ValueError(f"unexpected '{symbol}'")
            if width:
                if len(value) != int(width):
                    raise ValueError(f"constant {width}'b{value} of the wrong width")
                bits.extend(self.bit("'", digit) for digit in value)
                continue
            if high is not None:
                raise ValueError("select without a wire")
            name = escaped[1:] if escaped else plain
            select = tokens[index] if index < len(tokens) else None
            if select is not None and select.group(5) is not None:
                index += 1
                if name not in self.wires or self.wires[name] is None:
                    raise ValueError(f"select of scalar or undeclared wire {name}")
                first = int(select.group(5))
                last = int(select.group(6)) if select.group(6) is not None else first
                left, right = self.wires[name]
                if not (min(left, right) <= first <= max(left, right)
                        and min(left, right) <= last <= max(left, right)):
                    raise ValueError(f"select {name}[{first}:{last}] out of range")
                step = -1 if first >= last else 1
                bits.extend(self.bit(name, bit) for bit in range(first, last + step, step))
            else:
                bits.extend(self.wire_bits(name))
        return bits


def read_netlist(path):
    netlist = Netlist()
    modules = 0
    instance = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    with handle:
        in_comment = False
        header = False
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if in_comment:
                if "*/" in line:
                    in_comment = False
                continue
            if not line or line.startswith("//"):
                continue
            if line.startswith("/*"):
                in_comment = "*/" not in line
                continue
            try:
                if instance is not None:
                    if line == ");":
                        netlist.instances.append(instance)
                        instance = None
                        continue
                    match = CONNECTION.match(line)
                    if not match:
                        raise ValueError("expected a pin connection")
                    instance[2].append((match.group(1), netlist.expression(match.group(2))))
                    continue
                if header:
                    if not PORT_LIST.match(line):
                        raise ValueError("expected the port list")
                    header = not line.endswith(";")
                    continue
                if line.startswith("module "):
                    if not MODULE.match(line):
                        raise ValueError("expected a module header")
                    modules += 1
                    if modules > 1:
                        raise ValueError("second module, the netlist is not flat")
                    header = not line.endswith(";")
                    continue
                if line == "endmodule":
                    continue
                match = DECLARATION.match(line)
                if match:
                    kind, left, right, name = match.groups()
                    name = name.lstrip("\\")
                    span = (int(left), int(right)) if left is not None else None
                    if name in netlist.wires and netlist.wires[name] != span:
                        raise ValueError(f"{name} declared with two widths")
                    netlist.wires[name] = span
                    if kind in ("input", "output", "inout"):
                        netlist.ports[name] = kind
                    continue
                match = ASSIGN.match(line)
                if match:
                    parts = match.group(1).split(" = ")
                    if len(parts) != 2:
                        raise ValueError("assignment without exactly one ' = '")
                    target = netlist.expression(parts[0])
                    source = netlist.expression(parts[1])
                    if len(target) != len(source):
                        raise ValueError("assignment of different widths")
                    netlist.assigns.append((target, source))
                    continue
                match = INSTANCE.match(line)
                if match:
                    instance = (match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), [])
                    continue
                raise ValueError("unknown statement")
            except ValueError as error:
                fail(f"{path}:{number}: {error}: {line[:120]}")

    if instance is not None:
        fail(f"{path}: instance {instance[1]} is not closed")
    if modules != 1:
        fail(f"{path}: expected one module, found {modules}")
    for name in netlist.ports:
        netlist.wire_bits(name)
    return netlist


# CONNECTIVITY
def resolve(netlist):
    parent = list(range(len(netlist.bits)))

    def find(bit):
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for target, source in netlist.assigns:
        for left, right in zip(target, source):
            left, right = find(left), find(right)
            if left != right:
                parent[left] = right
    return find


def main():
    if len(sys.argv) < 3:
        fail("usage: unit_area.py NETLIST LIBERTY [LIBERTY ...]")
    library = read_liberty(sys.argv[2:])
    netlist = read_netlist(sys.argv[1])
    find = resolve(netlist)
    lanes = 1 + max((int(lane) for _, name, _ in netlist.instances
                     for lane in re.findall(r"lane_slice\[(\d+)\]", name)), default=-1)
    rules = register_rules(lanes)

    # INSTANCES
    count = len(netlist.instances)
    kinds = [None] * count
    areas = [0.0] * count
    inputs = [None] * count
    driver = {}
    for index, (cell, name, pins) in enumerate(netlist.instances):
        if cell not in library:
            fail(f"cell {cell} of {name} is in none of the Liberty files")
        area, kind, directions = library[cell]
        kinds[index] = kind
        areas[index] = area
        loads = []
        for pin, bits in pins:
            if pin not in directions:
                fail(f"{name}: {cell} has no pin {pin}")
            direction, _ = directions[pin]
            if direction == "output":
                for bit in bits:
                    root = find(bit)
                    if root in driver:
                        other = netlist.instances[driver[root]][1]
                        fail(f"{name}/{pin} drives a net that {other} drives too")
                    driver[root] = index
            elif direction == "input":
                loads.extend(find(bit) for bit in bits)
            else:
                fail(f"{name}/{pin}: {direction} pins are not handled")
        inputs[index] = loads

    for name, direction in netlist.ports.items():
        if direction == "inout":
            fail(f"inout port {name} is not handled")
        if direction == "input":
            for bit in netlist.wire_bits(name):
                if find(bit) in driver:
                    fail(f"input port {name} is driven inside the netlist")

    # SINK OWNERS
    units = {}
    unmatched = Counter()

    def unit_bit(unit):
        if unit not in units:
            units[unit] = len(units)
        return units[unit]

    def owner(name):
        found = classify(name, rules)
        if found is None:
            unmatched[re.sub(r"(\[\d+\])*(\$_[A-Z0-9_]+_)?$", "", name)] += 1
            return "other", False
        return found

    for unit in ("clock gates", "macros"):
        unit_bit(unit)

    owners = [None] * count
    sink_masks = [0] * count
    adder_offset = 256  # adder bits sit above every unit bit
    for index, (cell, name, _) in enumerate(netlist.instances):
        if kinds[index] == "logic":
            continue
        unit, adder = owner(name)
        owners[index] = unit
        mask = 1 << unit_bit(unit)
        if adder and kinds[index] == "flop":
            mask |= 1 << (adder_offset + units[unit])
        sink_masks[index] = mask

    # BACKWARD CONES
    # Masks are pushed from the sinks to the drivers in reverse topological order, so every
    # combinational cell is visited once however many cones it is in.
    masks = [0] * count
    pending = [0] * count
    for index in range(count):
        logic_sink = kinds[index] == "logic"
        for bit in inputs[index]:
            source = driver.get(bit)
            if source is None or kinds[source] != "logic":
                continue
            if logic_sink:
                pending[source] += 1
            else:
                masks[source] |= sink_masks[index]

    for name, direction in netlist.ports.items():
        if direction != "output":
            continue
        mask = 1 << unit_bit(owner(name)[0])
        for bit in netlist.wire_bits(name):
            source = driver.get(find(bit))
            if source is not None and kinds[source] == "logic":
                masks[source] |= mask

    ready = deque(index for index in range(count) if kinds[index] == "logic" and pending[index] == 0)
    visited = 0
    while ready:
        index = ready.popleft()
        visited += 1
        mask = masks[index]
        for bit in inputs[index]:
            source = driver.get(bit)
            if source is None or kinds[source] != "logic":
                continue
            masks[source] |= mask
            pending[source] -= 1
            if pending[source] == 0:
                ready.append(source)
    logic_count = kinds.count("logic")
    if visited != logic_count:
        fail(f"{logic_count - visited} combinational cells sit on a combinational loop")

    # TOTALS BY UNIT
    cells = defaultdict(float)
    area = defaultdict(float)
    flops = Counter()
    adder_cells = defaultdict(float)
    adder_area = defaultdict(float)
    shared_cells = 0
    shared_area = 0.0
    unreached = 0
    names = {bit: unit for unit, bit in units.items()}
    decoded = {}

    for index in range(count):
        kind = kinds[index]
        if kind == "gate":
            cells["clock gates"] += 1
            area["clock gates"] += areas[index]
            continue
        if kind == "macro":
            cells["macros"] += 1
            area["macros"] += areas[index]
            continue
        if kind == "flop":
            cells[owners[index]] += 1
            area[owners[index]] += areas[index]
            flops[owners[index]] += 1
            continue

        mask = masks[index]
        if mask == 0:
            unreached += 1
            cells["other"] += 1
            area["other"] += areas[index]
            continue
        if mask not in decoded:
            members = [names[bit] for bit in range(len(units)) if mask >> bit & 1]
            adders = [names[bit] for bit in range(len(units)) if mask >> (adder_offset + bit) & 1]
            decoded[mask] = (members, adders)
        members, adders = decoded[mask]
        share = 1.0 / len(members)
        for unit in members:
            cells[unit] += share
            area[unit] += areas[index] * share
        for unit in adders:
            adder_cells[unit] += share
            adder_area[unit] += areas[index] * share
        if len(members) > 1:
            shared_cells += 1
            shared_area += areas[index]

    if unmatched:
        print("unit_area: registers and ports of no unit, by name prefix:", file=sys.stderr)
        for prefix, number in sorted(unmatched.items()):
            print(f"  {number:6d}  {prefix}", file=sys.stderr)
    if unreached:
        print(f"unit_area: {unreached} combinational cells reach no sink and are counted as other",
              file=sys.stderr)

    # CHECK
    total_cells = count
    total_area = sum(areas)
    total_flops = kinds.count("flop")
    if abs(sum(cells.values()) - total_cells) > 0.01:
        fail(f"unit rows hold {sum(cells.values()):.3f} cells, the netlist {total_cells}")
    if abs(sum(area.values()) - total_area) > 0.01:
        fail(f"unit rows hold {sum(area.values()):.3f} um2, the netlist {total_area:.3f}")
    if sum(flops.values()) != total_flops:
        fail(f"unit rows hold {sum(flops.values())} flops, the netlist {total_flops}")

    # UNIT TABLE
    rows = []
    for unit in sorted(set(cells) | {"other"}, key=unit_key):
        adder = ("", "")
        if unit.startswith(("tree ", "copy ", "merge ")):
            adder = (f"{adder_cells[unit]:,.0f}", f"{adder_area[unit]:,.1f}")
        rows.append([unit, f"{cells[unit]:,.0f}", f"{area[unit]:,.1f}", f"{flops[unit]:,}",
                     f"{100.0 * area[unit] / total_area:.1f}", *adder])
    adder_total = sum(adder_area.values())
    rows.append(["total", f"{total_cells:,}", f"{total_area:,.1f}", f"{total_flops:,}", "100.0",
                 f"{sum(adder_cells.values()):,.0f}", f"{adder_total:,.1f}"])
    print_table("Cells and area by unit",
                ["Unit", "Cells", "Cell area (um2)", "Flops", "Share of total area (%)",
                 "Adder-cone cells", "Adder-cone area (um2)"], rows)

    macro_area = area["macros"]
    print(f"Combinational cells reached from more than one unit are split equally among those "
          f"units. {shared_cells:,} cells ({shared_area:,.1f} um2) were shared.")
    print(f"The area share is of the whole block, {total_area - macro_area:,.1f} um2 of standard "
          f"cells and {macro_area:,.1f} um2 of macros.")
    print("The adder cone is the unit's share of the combinational cells reached backward from its "
          "adder output registers alone (the tree value_q, copy x_result and merge_x_result registers), "
          "without the registers themselves.")
    print()

    # FAMILIES
    family_cells = Counter()
    family_area = defaultdict(float)
    fractional_cells = 0
    fractional_area = 0.0
    standard_cells = 0
    standard_area = 0.0
    for index, (cell, _, _) in enumerate(netlist.instances):
        if kinds[index] == "macro":
            continue
        match = FAMILY.match(cell)
        family = match.group(1) if match else cell.split("_")[0]
        family_cells[family] += 1
        family_area[family] += areas[index]
        standard_cells += 1
        standard_area += areas[index]
        if FRACTIONAL.search(cell.split("_")[0]):
            fractional_cells += 1
            fractional_area += areas[index]

    rows = []
    for family in sorted(family_area, key=lambda name: -family_area[name])[:15]:
        rows.append([family, f"{family_cells[family]:,}", f"{family_area[family]:,.1f}",
                     f"{100.0 * family_area[family] / standard_area:.1f}"])
    print_table("Standard-cell families by area, top 15",
                ["Family", "Cells", "Area (um2)", "Share of standard-cell area (%)"], rows)
    print(f"Cells of fractional drive (xp33, x1p5 and the like): {fractional_cells:,} of "
          f"{standard_cells:,} standard cells ({100.0 * fractional_cells / max(standard_cells, 1):.1f}%), "
          f"{fractional_area:,.1f} um2 ({100.0 * fractional_area / max(standard_area, 1e-9):.1f}% of "
          f"standard-cell area).")


def print_table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        for column, value in enumerate(row):
            marker = "*" if column == 0 else " "
            print(f"   {marker} - {value}".rstrip())
    print()


main()
