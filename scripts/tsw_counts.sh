#!/bin/bash
# cell counts of the tile and the arbiter at each timestamp width, from a
# copy of the checkout with the package's TS_W changed
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${TSW_WORK:-/var/cache/nuptse-tsw}
widths=${TSW_WIDTHS:-"8 9 10 11 12"}
threads=${THREADS:-2}

for width in $widths; do
  copy=$work/ts$width
  mkdir -p "$copy/build"
  rsync -a --delete --exclude build --exclude .git "$root/" "$copy/"
  sed -i "s/localparam int TS_W = [0-9]*;/localparam int TS_W = $width;/" "$copy/rtl/sch_pkg.sv"
  grep -q "localparam int TS_W = $width;" "$copy/rtl/sch_pkg.sv"
  (cd "$copy" && make -s THREADS=$threads sch_tile_w-synth sch_arb-synth > "$copy/make.log" 2>&1) &
done
wait

printf '%-6s %-10s %-10s\n' TS_W sch_tile sch_arb
for width in $widths; do
  copy=$work/ts$width
  tile=$(grep -m1 -i "cells" "$copy/build/sch_tile_w/synth/results.txt" | grep -o '[0-9]\+' | head -1)
  arb=$(grep -m1 -i "cells" "$copy/build/sch_arb/synth/results.txt" | grep -o '[0-9]\+' | head -1)
  printf '%-6s %-10s %-10s\n' "$width" "$tile" "$arb"
done
