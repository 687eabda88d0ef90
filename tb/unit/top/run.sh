#!/bin/sh
# unit bench of the top under Verilator; run from the repository root
build=${BUILD:-build/rtl_top/unit}
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  -j 2 --x-assign unique --x-initial unique \
  --top-module sch_top_unit_tb -Mdir "$build/obj" -f tb/unit/top/files.f -o sch_top_unit_tb > "$build/build.log" || exit 1
status=0
for seed in ${SEEDS:-1 2 3}; do
  # registers start from random values
  "$build/obj/sch_top_unit_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/seed_$seed.log" 2>&1
  echo "seed $seed"
  grep -E '^(MISS|ready|BENCH|[0-9]+ checks)' "$build/seed_$seed.log"
  grep -q '^BENCH PASS' "$build/seed_$seed.log" || status=1
done
exit $status
