#!/usr/bin/env bash
# usage: scripts/run_trace.sh [--head] [--revision A|B] [+seed=N] [+cells=N] [+flows=N]
# --head builds the RTL of the last commit instead of the work tree
# --revision B builds the patched copy of make eco-src (BUILD/eco/src)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build_root=$(mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd)

head=0
revision=A
while [ $# -gt 0 ]; do
  case "$1" in
    --head) head=1; shift ;;
    --revision) revision=${2:-}; shift 2 || { echo "--revision needs A or B"; exit 1; } ;;
    --revision=*) revision=${1#--revision=}; shift ;;
    *) break ;;
  esac
done

build=$build_root/trace
source_root=$root
case "$revision" in
  A) ;;
  B)
    [ "$head" = 0 ] || { echo "--head takes revision A only"; exit 1; }
    build=$build_root/trace-eco
    source_root=$build_root/eco/src
    [ -f "$build_root/eco/src.done" ] || { echo "no patched copy in $source_root: run make eco-src"; exit 1; }
    ;;
  *) echo "unknown revision '$revision'"; exit 1 ;;
esac
mkdir -p "$build"

if [ "$head" = 1 ]; then
  source_root=$build/head
  rm -rf "$source_root"
  mkdir -p "$source_root"
  git archive HEAD rtl tb/models | tar -x -C "$source_root"
  echo "RTL of commit $(git rev-parse --short HEAD)"
fi

harness=tests/trace/sch_trace_tb.sv
[ "$revision" = A ] || harness=$source_root/tests/trace/sch_trace_tb.sv

sources=("$source_root/rtl/sch_pkg.sv")
for file in "$source_root"/rtl/*.sv; do
  [ "$file" = "$source_root/rtl/sch_pkg.sv" ] || sources+=("$file")
done
sources+=("$source_root"/tb/models/*.v "$harness")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
  -j 4 --top-module sch_trace_tb --Mdir "$build/obj" -o sch_trace_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/sch_trace_tb" +verilator+quiet "$@" > "$build/trace.log"
echo "trace: $build/trace.log ($(grep -c '^MATCH' "$build/trace.log" || true) matches)"

python3 scripts/compare_trace.py --revision "$revision" --package "$source_root/rtl/sch_pkg.sv" "$build/trace.log"
