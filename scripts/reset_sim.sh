#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL  $*"
  echo "RESET FAIL"
  exit 1
}

flow_home=${FLOW_HOME:-/opt/orfs/flow}
build_dir=${BUILD:-build/hge}
netlist=${1:-$build_dir/7_final.v}
work=${RESET_WORK:-build/checks/reset}
top=${TOP:-hge}
mkdir -p "$work"

for file in "$netlist" tb/cells/ICGx1_ASAP7_75t_L.sv tb/macros/fakeregfile_128x64.sv \
    tb/macros/fakeram7_256x32.sv tests/reset/reset_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done
version=$(iverilog -V 2>&1 | head -n 1 || true)
[[ $version == *"version 13."* ]] || fail "Icarus 13 is needed, found: $version"

# CELL MODELS
# Modules come from the Liberty functions of both flavors, and their registers have
# no initial value, so every flop starts at X. The clock gate has no function there,
# so the bench's own model is used under each flavor's name.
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

python3 - "$netlist" "$work" 2>&1 <<'EOF' || fail "cell models"
import re
import sys
from pathlib import Path

netlist, work = sys.argv[1], Path(sys.argv[2])
used = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\))?", Path(netlist).read_text(), re.M):
    cell, _, empty = match.groups()
    if cell not in ("module", "input", "output", "wire", "assign", "inout"):
        used[cell] = used.get(cell, True) and bool(empty)

defined = set(re.findall(r"^module (\w+)", (work / "cells.v").read_text(), re.M))
defined |= {"fakeregfile_128x64", "fakeram7_256x32"}
model = Path("tb/cells/ICGx1_ASAP7_75t_L.sv").read_text()
extra = []
for cell in sorted(set(used) - defined):
    if cell.startswith("ICGx1_ASAP7_75t_"):
        extra.append(model.replace("ICGx1_ASAP7_75t_L", cell))
    elif used[cell]:
        extra.append(f"module {cell}();\nendmodule\n")
    else:
        sys.exit(f"no model for {cell}")
(work / "extra_cells.sv").write_text("\n".join(extra))
print(f"reset: {len(used)} cell types in {netlist}")
EOF

# SIMULATION
timeout 600 iverilog -g2012 -DDUT="$top" -o "$work/reset.vvp" -s reset_tb "$netlist" "$work/cells.v" "$work/extra_cells.sv" \
  tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_256x32.sv tests/reset/reset_tb.sv \
  > "$work/compile.log" 2>&1 || { tail -5 "$work/compile.log"; fail "iverilog"; }

# RESET_REGISTERS words from address 0 are read back after each phase.
registers=${RESET_REGISTERS:-0}
[[ $registers =~ ^[0-9]+$ ]] || fail "RESET_REGISTERS is $registers, not a count"
timeout 300 vvp -n "$work/reset.vvp" +registers="$registers" > "$work/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|      )" "$work/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
last=$(grep "^RESET" "$work/run.log" | tail -n 1)
echo "${last:-RESET FAIL no verdict}"
[ "$last" = "RESET PASS" ]
