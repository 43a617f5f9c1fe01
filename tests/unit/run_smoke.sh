#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/rtl_b
mkdir -p "$build"

mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

control_files=(rtl/hge_sync.sv rtl/hge_reset_sync.sv rtl/hge_apb.sv rtl/hge_command.sv
  rtl/hge_bank.sv rtl/hge_readout.sv rtl/hge.sv)

# Stand-ins for the datapath files can be given as arguments
if [ $# -gt 0 ]; then
  rtl_files=("$@" "${control_files[@]}")
else
  rtl_files=("${design_files[@]}")
fi

sources=("${rtl_files[@]}"
  tb/macros/fakeregfile_128x64.sv
  tb/macros/fakeram7_256x32.sv
  tb/cells/ICGx1_ASAP7_75t_L.sv
  tests/unit/hge_smoke_tb.sv)

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module hge_smoke_tb -Mdir "$build/smoke_obj" \
  "${sources[@]}" > "$build/smoke_build.log" 2>&1 \
  || { tail -20 "$build/smoke_build.log"; echo "SMOKE FAIL build"; exit 1; }

timeout 300 "$build/smoke_obj/Vhge_smoke_tb" +verilator+seed+1 +verilator+rand+reset+2 \
  | tee "$build/smoke.log"

if grep -q "SMOKE FAIL" "$build/smoke.log"; then exit 1; fi
test "$(grep "^SMOKE" "$build/smoke.log" | tail -n 1)" = "SMOKE PASS"

# Icarus runs the same bench in four states, with the macros starting at X.
# It has no concurrent assertions, which Verilator has already checked.
iverilog -g2012 -gsupported-assertions -o "$build/smoke.vvp" "${sources[@]}" \
  > "$build/smoke_icarus_build.log" 2>&1 \
  || { tail -20 "$build/smoke_icarus_build.log"; echo "SMOKE FAIL icarus build"; exit 1; }

timeout 600 vvp -n "$build/smoke.vvp" | tee "$build/smoke_icarus.log"

if grep -q "SMOKE FAIL" "$build/smoke_icarus.log"; then exit 1; fi
test "$(grep "^SMOKE" "$build/smoke_icarus.log" | tail -n 1)" = "SMOKE PASS"
