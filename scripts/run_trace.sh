#!/usr/bin/env bash
# usage: scripts/run_trace.sh [+seed=N] [+cells=N] [+flows=N]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/trace
mkdir -p "$build"
cd "$root"

sources=(rtl/sch_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/sch_pkg.sv ] || sources+=("$file")
done
sources+=(tb/models/*.v tests/trace/sch_trace_tb.sv)

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
  -j 4 --top-module sch_trace_tb --Mdir "$build/obj" -o sch_trace_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/sch_trace_tb" +verilator+quiet "$@" > "$build/trace.log"
echo "trace: $build/trace.log ($(grep -c '^MATCH' "$build/trace.log" || true) matches)"

python3 scripts/compare_trace.py "$build/trace.log"
