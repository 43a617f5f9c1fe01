#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL  $*"
  echo "SCAN FAIL"
  exit 1
}

flow_home=${FLOW_HOME:-/opt/orfs/flow}
build_dir=${BUILD:-build/hge}
netlist=${1:-$build_dir/7_final.v}
chains=${2:-$build_dir/scan_chains.json}
work=${SCAN_WORK:-build/checks/scan}
top=${TOP:-hge}
mkdir -p "$work"

for file in "$netlist" "$chains" tb/cells/ICGx1_ASAP7_75t_L.sv tb/macros/fakeregfile_128x64.sv \
    tb/macros/fakeram7_256x32.sv tests/scan/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done

# CELL MODELS
# Modules come from the Liberty functions of both flavors. The clock gate has no
# function there, so the bench's own model is used under each flavor's name.
libs=$flow_home/platforms/asap7/lib/NLDM
script=$work/cells.ys
: > "$script"
for flavor in LVT SLVT; do
  for family in INVBUF SIMPLE AO OA SEQ; do
    for lib in "$libs"/asap7sc7p5t_${family}_${flavor}_SS_nldm_2*.lib*; do
      echo "read_liberty -ignore_miss_func $lib" >> "$script"
    done
  done
done
echo "write_verilog -noattr $work/cells.v" >> "$script"
TMPDIR=/tmp yosys -q -l "$work/cells.log" "$script" > /dev/null 2>&1 || fail "yosys could not read the Liberty files"

# CHAIN LIST
python3 - "$netlist" "$chains" "$work" 2>&1 <<'EOF' || fail "chain list"
import json
import re
import sys
from pathlib import Path

netlist, chains_file, work = sys.argv[1:4]
work = Path(work)

# Instances as cell type and name, with escaped names in the database's form
cells = {}
pinless = set()
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\))?", Path(netlist).read_text(), re.M):
    cell, name, empty = match.groups()
    if cell in ("module", "input", "output", "wire", "assign", "inout"):
        continue
    cells[name.lstrip("\\")] = cell
    if empty:
        pinless.add(cell)

defined = set(re.findall(r"^module (\w+)", (work / "cells.v").read_text(), re.M))
defined |= {"fakeregfile_128x64", "fakeram7_256x32"}
model = Path("tb/cells/ICGx1_ASAP7_75t_L.sv").read_text()
extra = []
for cell in sorted(set(cells.values()) - defined):
    if cell.startswith("ICGx1_ASAP7_75t_"):
        extra.append(model.replace("ICGx1_ASAP7_75t_L", cell))
    elif cell in pinless:
        extra.append(f"module {cell}();\nendmodule\n")
    else:
        sys.exit(f"no model for {cell}")
(work / "extra_cells.sv").write_text("\n".join(extra))

lines = []
for chain in json.loads(Path(chains_file).read_text())["chains"]:
    port = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
    if chain["scan_out"] != f"scan_out[{port}]":
        sys.exit(f"{chain['scan_in']} ends at {chain['scan_out']}")
    inversions = 0
    for flop in chain["flops"]:
        name = flop.replace("\\[", "[").replace("\\]", "]")
        if name not in cells:
            sys.exit(f"{flop} is not in {netlist}")
        # SDFH has only QN, so each one inverts the chain.
        inversions += cells[name].startswith("SDFH")
    lines.append(f"{port} {len(chain['flops'])} {inversions % 2} {int(chain['clock'] == 'apb_clk')}\n")
(work / "chains.txt").write_text("".join(lines))
print(f"scan: {len(lines)} chains, {len(cells)} instances")
EOF

# SIMULATION
timeout 600 iverilog -g2012 -DDUT="$top" -o "$work/scan.vvp" -s scan_shift_tb "$netlist" "$work/cells.v" "$work/extra_cells.sv" \
  tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_256x32.sv tests/scan/scan_shift_tb.sv \
  > "$work/compile.log" 2>&1 || { tail -5 "$work/compile.log"; fail "iverilog"; }

timeout 600 vvp -n "$work/scan.vvp" +chains="$work/chains.txt" > "$work/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|      )" "$work/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
last=$(grep "^SCAN" "$work/run.log" | tail -n 1)
echo "${last:-SCAN FAIL no verdict}"
[[ $last == "SCAN PASS"* ]]
