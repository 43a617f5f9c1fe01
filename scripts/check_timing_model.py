import bisect
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Model against the block's own timing, in ps. Setup and hold come out of the same arrivals in
# both, so they must agree closely. Clock-to-output in the model is built from the output
# driver's table rather than the path, which put it up to 28 ps off the path at SS.
TOLERANCE_PS = {"setup": 5.0, "hold": 5.0, "clock-to-output": 30.0}
TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TIMEOUT_S = 1800


# LIBERTY

def parse_liberty(path):
    # Arcs of every pin, with their related pin, type and tables
    text = Path(path).read_text()
    pins = {}
    stack = []
    pin = None
    arc = None
    table = None
    for number, raw in enumerate(text.splitlines(), start=1):
        line = raw.strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "pin":
                pin = name
                pins.setdefault(pin, [])
            elif kind == "timing" and pin:
                arc = {"related_pin": None, "timing_type": None, "tables": {}}
                pins[pin].append(arc)
            elif arc is not None and kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                table = arc["tables"].setdefault(kind, {"index": None, "values": None})
            continue
        if line == "}":
            if not stack:
                raise ValueError(f"line {number}: unbalanced brace")
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                arc = None
            elif table is not None and kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                table = None
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;$', line)
        if attribute and arc is not None and table is None:
            key, value = attribute.groups()
            if key in arc:
                arc[key] = value
        numbers = re.match(r'(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$', line)
        if numbers and table is not None:
            table["index" if numbers.group(1) == "index_1" else "values"] = [
                float(value) for value in numbers.group(2).split(",")]
    if stack:
        raise ValueError("unbalanced braces at the end of the file")
    return pins


def lookup(table, load):
    values = table["values"]
    index = table["index"]
    if index is None:
        if len(values) != 1:
            raise ValueError("table without index")
        return values[0]
    if not index[0] <= load <= index[-1]:
        raise ValueError(f"load {load} fF outside the table's {index[0]} to {index[-1]}")
    upper = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# BLOCK TIMING
# Every input gets a zero input delay against its model clock and every output a zero output
# delay, with the clock sources at zero as in the model. An input's setup constraint is then
# the capture time less its worst setup slack, its hold constraint the negated hold slack, and
# an output's clock-to-output its arrival.

STA_SCRIPT = r"""
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners {corner}
foreach vt {{LVT SLVT}} {{
  foreach family {{INVBUF SIMPLE AO OA SEQ}} {{
    read_liberty -corner {corner} [glob $platform/lib/NLDM/asap7sc7p5t_${{family}}_${{vt}}_{tag}_nldm_*]
  }}
}}
read_liberty -corner {corner} $::env(KIT)/fakeregfile_128x64.lib
read_liberty -corner {corner} $::env(KIT)/fakeram7_256x32.lib
read_verilog {release}/{top}.v
link_design {top}
read_spef -corner {corner} {release}/{top}_{corner}.spef
source {sdc}
set_clock_latency -source 0 [all_clocks]

proc report_inputs {{tag}} {{
  foreach {{port clock}} {{{inputs}}} {{
    set pin [get_ports $port]
    puts [list $tag $port [get_property $pin slack_max_rise] [get_property $pin slack_max_fall] \
      [get_property $pin slack_min_rise] [get_property $pin slack_min_fall]]
  }}
}}

proc arrival {{port edge delay}} {{
  set ends [find_timing_paths -${{edge}}_to [get_ports $port] -path_delay $delay]
  if {{[llength $ends] == 0}} {{
    return INF
  }}
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}}

proc report_outputs {{tag}} {{
  foreach {{port clock}} {{{outputs}}} {{
    puts [list $tag $port [arrival $port rise max] [arrival $port fall max] \
      [arrival $port rise min] [arrival $port fall min]]
  }}
}}

# INPUTS
foreach {{port clock}} {{{inputs}}} {{
  set_input_delay 0 -clock $clock [get_ports $port]
}}
report_inputs INPUT
source {margins}
report_inputs INPUT_SIGNOFF

# OUTPUTS
# Input delays go first, so that paths from inputs do not count as clock-to-output.
foreach {{port clock}} {{{inputs}}} {{
  unset_input_delay -clock $clock [get_ports $port]
}}
foreach {{port clock}} {{{outputs}}} {{
  set_output_delay 0 -clock $clock [get_ports $port]
}}
report_outputs OUTPUT_SIGNOFF
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
report_outputs OUTPUT
puts DONE
"""


def tcl_list(pairs):
    return " ".join("{%s} %s" % pair for pair in pairs)


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[2] not in TAGS:
        sys.exit("usage: check_timing_model.py RELEASE_FOLDER slow|typical|fast [TOP]")
    release = Path(sys.argv[1]).resolve()
    corner = sys.argv[2]
    top = sys.argv[3] if len(sys.argv) == 4 else "hge"
    model_path = release / f"{top}_{corner}.lib"
    failed = 0

    # MODEL
    try:
        model = parse_liberty(model_path)
        if not model:
            raise ValueError("no pins")
        sdc_text = (release / f"{top}_func.sdc").read_text()
    except (OSError, ValueError) as error:
        print(f"FAIL  {corner}: {error}")
        sys.exit(1)

    clocks = {port: (name, float(period)) for name, period, port in
              re.findall(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports \{?(\w+)\}?\]", sdc_text)}
    loads = {port: float(load) for load, port in
             re.findall(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", sdc_text)}
    if set(clocks) != {"clk", "pclk"}:
        print(f"FAIL  {corner}: clocks in {top}_func.sdc are {clocks}")
        sys.exit(1)

    inputs = {}
    outputs = {}
    for pin, arcs in model.items():
        for arc in arcs:
            kind = arc["timing_type"]
            if arc["related_pin"] not in clocks:
                continue
            if kind in ("setup_rising", "hold_rising"):
                inputs.setdefault(pin, {})[kind] = arc
            elif kind == "rising_edge":
                outputs.setdefault(pin, {})[kind] = arc
            else:
                print(f"FAIL  {corner}: {pin} has an arc of type {kind} from {arc['related_pin']}")
                failed += 1
    if not inputs or not outputs:
        print(f"FAIL  {corner}: the model has {len(inputs)} clocked inputs and {len(outputs)} clocked outputs")
        sys.exit(1)
    related = {pin: next(iter(arcs.values()))["related_pin"] for pin, arcs in {**inputs, **outputs}.items()}
    missing_loads = sorted(pin for pin in outputs if pin not in loads)
    if missing_loads:
        print(f"FAIL  {corner}: no set_load for {missing_loads[:5]}")
        sys.exit(1)

    # STA
    # The model carries neither the clock uncertainty nor the derates, so they are kept apart.
    kept = []
    margins = []
    for line in sdc_text.splitlines():
        if re.match(r"\s*(set_clock_uncertainty|set_timing_derate)\b", line):
            margins.append(line)
        elif not re.match(r"\s*(set_driving_cell|set_input_delay|set_output_delay|set_input_transition)\b", line):
            kept.append(line)
    with tempfile.TemporaryDirectory() as folder:
        sdc = Path(folder) / "block.sdc"
        sdc.write_text("\n".join(kept) + "\n")
        (Path(folder) / "margins.sdc").write_text("\n".join(margins) + "\n")
        script = Path(folder) / "block.tcl"
        script.write_text(STA_SCRIPT.format(
            corner=corner, tag=TAGS[corner], release=release, top=top, sdc=sdc, margins=Path(folder) / "margins.sdc",
            inputs=tcl_list((pin, clocks[related[pin]][0]) for pin in sorted(inputs)),
            outputs=tcl_list((pin, clocks[related[pin]][0]) for pin in sorted(outputs))))
        threads = os.environ.get("THREADS", "4")
        try:
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", threads, str(script)],
                                 capture_output=True, text=True, timeout=TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL  {corner}: OpenSTA did not finish: {error}")
            sys.exit(1)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "DONE" not in lines:
        print("\n".join((run.stdout + run.stderr).splitlines()[-20:]))
        print(f"FAIL  {corner}: OpenSTA exited with {run.returncode}")
        sys.exit(1)

    block = {}
    signoff = {}
    for line in lines:
        words = line.split()
        if words and words[0] in ("INPUT", "OUTPUT", "INPUT_SIGNOFF", "OUTPUT_SIGNOFF"):
            try:
                values = [float(value.replace("INF", "inf")) for value in words[2:6]]
                (signoff if words[0].endswith("SIGNOFF") else block)[words[1].strip("{}")] = values
            except ValueError:
                print(f"FAIL  {corner}: unparsed line {line!r}")
                failed += 1

    # COMPARISON
    # An input under set_max_delay -from the port (an asynchronous reset) has a bound that ignores
    # clock latency, which a setup arc to the clock pin cannot express. It is listed, not compared.
    joined = sdc_text.replace("\\\n", " ")
    bounded = sorted({port for command in re.findall(r"^set_max_delay[^\n]*", joined, re.M)
                      for port in re.findall(r"get_ports \{([^}]+)\}", command)})
    misses = []
    unconstrained = []
    worst = {}
    margin = {}

    def record(kind, pin, edge, model_value, block_value, signoff_value):
        difference = model_value - block_value
        if abs(difference) > abs(worst.get(kind, (0.0, None))[0]):
            worst[kind] = (difference, f"{pin} {edge}")
        if abs(difference) > TOLERANCE_PS[kind]:
            misses.append(f"{kind} {pin} {edge}: model {model_value:.1f}, block {block_value:.1f} ps")
        # How much the block's own margins add on top of the model
        extra = signoff_value - model_value
        if kind != "clock-to-output" and extra > margin.get(kind, (-math.inf, None))[0]:
            margin[kind] = (extra, f"{pin} {edge}")

    for pin, arcs in sorted(inputs.items()):
        if pin not in block or pin not in signoff:
            print(f"FAIL  {corner}: no timing for input {pin}")
            failed += 1
            continue
        period = clocks[related[pin]][1]
        for kind, position, convert in (("setup", 0, lambda slack: period - slack), ("hold", 2, lambda slack: -slack)):
            arc = arcs.get(f"{kind}_rising")
            if arc is None or (kind == "setup" and pin in bounded):
                continue
            for offset, edge, table in ((0, "rise", "rise_constraint"), (1, "fall", "fall_constraint")):
                slack = block[pin][position + offset]
                if not math.isfinite(slack):
                    unconstrained.append(f"{kind} {pin} {edge}")
                    continue
                record(kind, pin, edge, lookup(arc["tables"][table], 0.0), convert(slack),
                       convert(signoff[pin][position + offset]))

    for pin, arcs in sorted(outputs.items()):
        if pin not in block or pin not in signoff:
            print(f"FAIL  {corner}: no timing for output {pin}")
            failed += 1
            continue
        arc = arcs["rising_edge"]
        for offset, edge, table in ((0, "rise", "cell_rise"), (1, "fall", "cell_fall")):
            if not math.isfinite(signoff[pin][offset]):
                unconstrained.append(f"clock-to-output {pin} {edge}")
                continue
            record("clock-to-output", pin, edge, lookup(arc["tables"][table], loads[pin]), signoff[pin][offset],
                   signoff[pin][offset])

    # The model has one clock-to-output per edge, the latest. A hold check at the top against it
    # is optimistic by the distance to the earliest arrival, which is printed.
    spread = max(((lookup(arcs["rising_edge"]["tables"][table], loads[pin]) - signoff[pin][offset], f"{pin} {edge}")
                  for pin, arcs in outputs.items() if pin in signoff
                  for offset, edge, table in ((2, "rise", "cell_rise"), (3, "fall", "cell_fall"))
                  if math.isfinite(signoff[pin][offset])), default=(0.0, None))

    for miss in misses[:20]:
        print(f"      {miss}")
    if len(misses) > 20:
        print(f"      and {len(misses) - 20} more")
    for item in unconstrained[:20]:
        print(f"      untimed in the block: {item}")
    print(f"      not compared: setup of {', '.join(bounded) or 'none'} (set_max_delay from the port)")
    for kind, (difference, where) in sorted(worst.items()):
        print(f"      {corner} {kind}: largest difference {difference:+.1f} ps ({where})")
    for kind, (extra, where) in sorted(margin.items()):
        print(f"      {corner} {kind}: uncertainty and derates add up to {extra:+.1f} ps ({where})")
    print(f"      {corner} clock-to-output: earliest arrival up to {spread[0]:.1f} ps before the model ({spread[1]})")
    checked = sum(len(arcs) for arcs in inputs.values()) * 2 + 2 * len(outputs) - 2 * len(set(bounded) & set(inputs))
    problems = len(misses) + len(unconstrained) + failed
    print(f"{'FAIL' if problems else 'PASS'}  {corner}: {checked} arcs of {len(inputs)} inputs and {len(outputs)} outputs, "
          f"{len(misses)} beyond tolerance, {len(unconstrained)} untimed")
    sys.exit(1 if problems else 0)


try:
    main()
except (KeyError, TypeError, ValueError) as error:
    print(f"FAIL  timing model: {error!r}")
    sys.exit(1)
