#!/usr/bin/env bash
# usage: scripts/run_trace.sh [--head] [+seed=N] [+cells=N] [+flows=N]
# --head builds the RTL of the last commit instead of the work tree
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/trace
mkdir -p "$build"
cd "$root"

source_root=$root
if [ "${1:-}" = "--head" ]; then
  shift
  source_root=$build/head
  rm -rf "$source_root"
  mkdir -p "$source_root"
  git archive HEAD rtl tb/models | tar -x -C "$source_root"
  echo "RTL of commit $(git rev-parse --short HEAD)"
fi

sources=("$source_root/rtl/sch_pkg.sv")
for file in "$source_root"/rtl/*.sv; do
  [ "$file" = "$source_root/rtl/sch_pkg.sv" ] || sources+=("$file")
done
sources+=("$source_root"/tb/models/*.v tests/trace/sch_trace_tb.sv)

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
  -j 4 --top-module sch_trace_tb --Mdir "$build/obj" -o sch_trace_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/sch_trace_tb" +verilator+quiet "$@" > "$build/trace.log"
echo "trace: $build/trace.log ($(grep -c '^MATCH' "$build/trace.log" || true) matches)"

python3 scripts/compare_trace.py --package "$source_root/rtl/sch_pkg.sv" "$build/trace.log"
