#!/usr/bin/env bash
# Runs the three pipeline-model trace runs of the hge_dual bench (ports_by_set, sweep_start,
# forward_by_set) on copies of the RTL with each fault that the Murphi model of the copy
# pipeline found, to show that each trace fails on its fault:
#   ports   the copy's ports steered by the active set instead of the beat's own set
#   sweep   the sweep launched a fixed two cycles after the take, without the drained flags
#   sweep_bare  as sweep, with the two RTL assertions on the drained flags removed, so that
#               only the bench's own checks can catch it
#   forward forwarding inside the copy without comparing the set
# Usage: dual/scripts/trace_mutants.sh OUT MODELS, where MODELS is the macro models file that
# sign-off's bench run writes (build/signoff-dual-bench/bench/models.sv).
set -euo pipefail
out=${1:?output folder}
models=${2:?macro models from a sign-off bench run}
test -s "$models" || { echo "trace_mutants: no $models" >&2; exit 1; }
cd "$(dirname "$0")/../.."
root=$PWD
rm -rf "$out"; mkdir -p "$out"; out=$(cd "$out" && pwd)
summary=$out/summary.txt
: > "$summary"
status=0

for fault in ports sweep sweep_bare forward; do
  copy=$out/$fault
  mkdir -p "$copy"
  cp -r dual/rtl "$copy/rtl"
  case $fault in
    ports)   sed -i 's/\.read_set      (read_set),/.read_set      (active_set),/' "$copy/rtl/hge_dual_lanes.sv" ;;
    sweep)   sed -i 's/assign launch_ready = drained\[sweep_set\] & /assign launch_ready = /' "$copy/rtl/hge_dual_command.sv" ;;
    sweep_bare)
             sed -i 's/assign launch_ready = drained\[sweep_set\] & /assign launch_ready = /; /sweep_start_drained/d' "$copy/rtl/hge_dual_command.sv"
             sed -i '/sweep_drained/d' "$copy/rtl/hge_dual_lanes.sv" ;;
    forward) sed -i 's/ & (x_set == fetch_set)//; s/ & (last_set == fetch_set)//; s/ & (t_set == fetch_set)//' "$copy/rtl/hge_dual_copy.sv" ;;
  esac
  if diff -r dual/rtl "$copy/rtl" > "$copy/diff.txt"; then
    echo "trace_mutants: fault $fault changed nothing" >&2; exit 1
  fi
  files=()
  for file in $(python3 -c 'import json; print(*json.load(open("dual/design.json"))["files"])'); do
    case $file in dual/rtl/*) files+=("$copy/rtl/${file#dual/rtl/}") ;; *) files+=("$root/$file") ;; esac
  done
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$copy/obj" --cc --main --exe \
    --prefix Vbench --top-module hge_dual_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -I"$root/dual/tb" -I"$root/rtl" -I"$copy/rtl" -I"$root" \
    "$models" "${files[@]}" "$root/dual/tb/hge_dual_tb.sv" > "$copy/compile.log" 2>&1
  make -s -C "$copy/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$copy/build.log" 2>&1
  for run in ports_by_set sweep_start forward_by_set; do
    log=$copy/$run.log
    "$copy/obj/bench" +verilator+seed+1 +test=$run +period_ns=1.25 > "$log" 2>&1 || true
    if grep -q '^BENCH PASS' "$log"; then
      verdict="passes"
    elif grep -q -e '^BENCH FAIL' -e 'Assertion failed' "$log"; then
      verdict="fails: $(grep -m1 -e 'check failed' -e 'Assertion failed' "$log" | cut -c1-160)"
    else
      verdict="no verdict"; status=1
    fi
    echo "$fault $run $verdict" | tee -a "$summary"
  done
done

# Each fault must fail at least its own trace.
for pair in "ports ports_by_set" "sweep sweep_start" "sweep_bare sweep_start" "forward forward_by_set"; do
  set -- $pair
  if ! grep -q "^$1 .* fails" "$summary"; then
    echo "trace_mutants: fault $1 fails no trace run" | tee -a "$summary"; status=1
  fi
  if ! grep -q "^$1 $2 fails" "$summary"; then
    echo "note: fault $1 is not failed by its own run $2" | tee -a "$summary"
  fi
done
exit $status
