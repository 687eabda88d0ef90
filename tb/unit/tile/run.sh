#!/bin/sh
# unit bench of sch_tile under Verilator; run from the repository root
build=${BUILD:-build/rtl_tile/unit}
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j 2 --unroll-count 4 --unroll-stmts 100 -CFLAGS -O1 --x-assign unique --x-initial unique \
  --top-module tile_tb -Mdir "$build/obj" -f tb/unit/tile/files.f -o tile_tb > "$build/build.log" || exit 1
status=0
for seed in ${SEEDS:-1 2 3}; do
  # registers and memories start from random values
  "$build/obj/tile_tb" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "$build/seed_$seed.log" 2>&1
  echo "seed $seed"
  grep -E '^(cases|iteration|aged|ERROR|BENCH)' "$build/seed_$seed.log"
  grep -q '^BENCH PASS' "$build/seed_$seed.log" || status=1
done
exit $status
